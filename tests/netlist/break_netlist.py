import argparse
import re

from netlist import ClockView, Netlist, read_cells

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--fault", required=True,
                    choices=["gate_enable_cut", "select_without_sequence", "tone_write_in_test", "pointer_in_test"])
parser.add_argument("--out", required=True)
args = parser.parse_args()

netlist = Netlist(args.netlist, read_cells(args.cells))
view = ClockView(netlist)
text = netlist.text
edits = []


def connect(instance, pin, net):
    """Reconnects one pin of an instance in the netlist text."""
    edits.append((instance, pin, net))


def test_mode_nets():
    """Nets that carry test_mode or its inverse through buffers and inverters."""
    found = {"test_mode": False}
    pending = ["test_mode"]
    while pending:
        net = pending.pop()
        for instance, pin in netlist.loads.get(net, []):
            kind = netlist.kind(instance)
            if kind in ("buffer", "inverter"):
                output = [p for p in instance.connections if netlist.cells[instance.cell].pins[p] == "output"][0]
                target = netlist.net(instance, output)
                if target not in found:
                    found[target] = found[net] ^ (kind == "inverter")
                    pending.append(target)
    return found


def ignore_test_mode(net):
    """Ties the test_mode inputs of the logic that drives a net to their functional value."""
    carriers = test_mode_nets()
    net, _ = netlist.through_buffers(net)
    driver = netlist.driver.get(net)
    if not driver or driver[0] == "port":
        raise SystemExit(f"net {net} has no logic driver")
    instance = driver[0]
    tied = 0
    for pin in netlist.input_pins(instance):
        source = netlist.net(instance, pin)
        if source in carriers:
            connect(instance, pin, "1'b1" if carriers[source] else "1'b0")
            tied += 1
    if tied == 0:
        raise SystemExit(f"{instance.name} that drives {net} has no test_mode input")


dsp_gates = sorted((g for g in view.gates if view.source(netlist.net(g, "GCLK"))[0] == "dsp_clk"), key=lambda g: g.name)
if not dsp_gates:
    raise SystemExit("no dsp branch gate found")

# FAULTS
if args.fault == "gate_enable_cut":
    connect(dsp_gates[-1], "ENA", "1'b0")

if args.fault == "select_without_sequence":
    # The select follows scan_en directly, without the controller's handover sequence.
    select = view.select_of(dsp_gates[0])
    for data_pin in netlist.input_pins(select):
        ports = view.ports_behind(netlist.net(select, data_pin))
        if ports & {"dsp_clk", "scan_clk"}:
            select_pin = re.sub(r"1$", "2", data_pin)
            if select_pin == data_pin or select_pin not in select.connections:
                raise SystemExit(f"select {select.name} is not an AND-OR of pin pairs")
            connect(select, select_pin, "select_without_sequence_n" if "dsp_clk" in ports else "scan_en")
    header = text.index(";", text.index("module")) + 1
    end = text.rindex("endmodule")
    text = (text[:header] + "\n  wire select_without_sequence_n;" + text[header:end]
            + "  INVx1_ASAP7_75t_R select_without_sequence (.A(scan_en), .Y(select_without_sequence_n));\n"
            + text[end:])

if args.fault == "tone_write_in_test":
    tone_macros = [m for m in view.macros if view.source(netlist.net(m, "wclk"))[0] == "tone_clk"]
    for macro in tone_macros:
        ignore_test_mode(netlist.net(macro, "wen_in"))

if args.fault == "pointer_in_test":
    for flop in view.crossing_flops("dsp_clk", "tone_clk"):
        ignore_test_mode(netlist.net(flop, "D"))

# EDIT
grouped = {}
for instance, pin, net in edits:
    grouped.setdefault(instance.name, (instance, {}))[1][pin] = net
for instance, pins in grouped.values():
    statement = netlist.statement(instance).group(0)
    changed = statement
    for pin, net in pins.items():
        changed, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({net})", changed)
        if count != 1:
            raise SystemExit(f"pin {pin} of {instance.name} not found")
        print(f"{args.fault}: {instance.name}.{pin} now {net}")
    start = text.index(statement)
    text = text[:start] + changed + text[start + len(statement):]

with open(args.out, "w") as handle:
    handle.write(text)
