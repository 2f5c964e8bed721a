import argparse
import pathlib
import re

from netlist import ClockView, Netlist, read_cells, reference, instance_reference

DOMAIN_CODE = {"dsp_clk": "DSP", "tone_clk": "TONE", "cfg_clk": "CFG"}

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
cells = read_cells(args.cells)
netlist = Netlist(args.netlist, cells)

# PHYSICAL CELLS
# Cells without a model, such as taps, connect nothing, so an empty module serves.
physical = sorted({i.cell for i in netlist.instances.values() if i.cell not in cells})
with open(out / "physical_cells.v", "w") as handle:
    for name in physical:
        handle.write(f"module {name} ();\nendmodule\n")

# CLOCKS AND REGISTERS
view = ClockView(netlist)
clock_source = view.source
flops = view.flops
macros = view.macros
clock_pins = view.clock_pins
gates = view.gates
flop_domain = view.flop_domain
monitored = sorted(set(clock_pins) | {netlist.net(g, "GCLK") for g in gates})
monitored = [net for net in monitored if clock_source(net)[1] != "controller"]
controller_pins = sum(count for net, count in clock_pins.items() if clock_source(net)[1] == "controller")
dsp_flops = [(i, n) for i, n in flops if flop_domain[i.name][0] == "dsp_clk" and flop_domain[i.name][1] == "branch"]

# Synchronizer inputs fed from the tone domain, found from the cones rather than from names.
tone_fed = view.crossing_flops("dsp_clk", "tone_clk")

# TESTBENCH TABLES
sizes = []
sizes.append(f"localparam int CLOCK_NETS = {len(monitored)};")
lines = []
lines.append("initial begin")
for index, net in enumerate(monitored):
    lines.append(f"  net_domain[{index}] = {DOMAIN_CODE[clock_source(net)[0]]};")
    lines.append(f"  net_registers[{index}] = {clock_pins.get(net, 0)};")
lines.append("end")
lines.append("task automatic print_net(input integer index);")
lines.append("  case (index)")
for index, net in enumerate(monitored):
    lines.append(f'    {index}: $write("%s", "{net}");')
lines.append("  endcase")
lines.append("endtask")
for index, net in enumerate(monitored):
    lines.append(f"always @(dut.{reference(net)}) clock_net_edge({index}, dut.{reference(net)});")
(out / "clock_nets.svh").write_text("\n".join(lines) + "\n")

# STATE TABLES
# Saved and restored bits are the flops' own state registers, so the polarity of each flop
# against its RTL register does not matter.
saved = [(i, r) for i, _ in flops if flop_domain[i.name][1] != "controller" for r in cells[i.cell].state.values()]
dsp_bits = [(i, r) for i, _ in dsp_flops for r in cells[i.cell].state.values()]
dsp_macros = [m for m in macros if clock_source(netlist.net(m, "rclk"))[0] == "dsp_clk"]
read_registers = [(i, r) for i, r in dsp_bits if re.match(r"tone_word\[\d+\]", i.name)]
tone_macros = [m for m in macros if clock_source(netlist.net(m, "wclk"))[0] == "tone_clk"]

lines = []
sizes.append(f"localparam int SAVED_BITS = {len(saved)};")
sizes.append(f"localparam int DSP_BITS = {len(dsp_bits) + 64 * len(dsp_macros)};")
sizes.append(f"localparam int READ_REGISTER_BITS = {max(len(read_registers), 1)};")
sizes.append(f"localparam int READ_REGISTERS_FOUND = {len(read_registers)};")
sizes.append(f"localparam int MACROS = {len(macros)};")
sizes.append(f"localparam int TONE_FED = {max(len(tone_fed), 1)};")
sizes.append(f"localparam int TONE_FED_FOUND = {len(tone_fed)};")
sizes.append("reg [SAVED_BITS-1:0] saved_state;")
sizes.append("reg [63:0] saved_memory [MACROS][128];")
sizes.append("reg [63:0] saved_read_data [MACROS];")

lines.append("task automatic save_state;")
for bit, (instance, register) in enumerate(saved):
    lines.append(f"  saved_state[{bit}] = dut.{instance_reference(instance.name)}.{register};")
for index, macro in enumerate(macros):
    path = f"dut.{instance_reference(macro.name)}"
    lines.append(f"  for (int i = 0; i < 128; i++) saved_memory[{index}][i] = {path}.memory[i];")
    lines.append(f"  saved_read_data[{index}] = {path}.rdata_out;")
lines.append("endtask")

lines.append("task automatic restore_state;")
for bit, (instance, register) in enumerate(saved):
    lines.append(f"  dut.{instance_reference(instance.name)}.{register} = saved_state[{bit}];")
for index, macro in enumerate(macros):
    path = f"dut.{instance_reference(macro.name)}"
    lines.append(f"  for (int i = 0; i < 128; i++) {path}.memory[i] = saved_memory[{index}][i];")
    lines.append(f"  {path}.rdata_out = saved_read_data[{index}];")
lines.append("endtask")

lines.append("task automatic read_dsp_state(output reg [DSP_BITS-1:0] state);")
for bit, (instance, register) in enumerate(dsp_bits):
    lines.append(f"  state[{bit}] = dut.{instance_reference(instance.name)}.{register};")
for index, macro in enumerate(dsp_macros):
    base = len(dsp_bits) + 64 * index
    lines.append(f"  state[{base + 63}:{base}] = dut.{instance_reference(macro.name)}.rdata_out;")
lines.append("endtask")

lines.append("task automatic print_dsp_bit(input integer bit_index);")
lines.append("  case (bit_index)")
for bit, (instance, register) in enumerate(dsp_bits):
    lines.append(f'    {bit}: $write("%s", "{instance.name}");')
lines.append("    default: begin")
for index, macro in enumerate(dsp_macros):
    base = len(dsp_bits) + 64 * index
    lines.append(f'      if (bit_index >= {base} && bit_index < {base + 64}) $write("%s.rdata_out[%0d]", "{macro.name}", bit_index - {base});')
lines.append("    end")
lines.append("  endcase")
lines.append("endtask")

lines.append("task automatic read_read_registers(output reg [READ_REGISTER_BITS-1:0] state);")
lines.append("  state = '0;")
for bit, (instance, register) in enumerate(read_registers):
    lines.append(f"  state[{bit}] = dut.{instance_reference(instance.name)}.{register};")
lines.append("endtask")

lines.append("task automatic read_tone_fed(output reg [TONE_FED-1:0] state);")
lines.append("  state = '0;")
for bit, instance in enumerate(tone_fed):
    register = list(cells[instance.cell].state.values())[0]
    lines.append(f"  state[{bit}] = dut.{instance_reference(instance.name)}.{register};")
lines.append("endtask")
lines.append("task automatic print_tone_fed(input integer index);")
lines.append("  case (index)")
for bit, instance in enumerate(tone_fed):
    lines.append(f'    {bit}: $write("%s", "{instance.name}");')
lines.append("  endcase")
lines.append("endtask")

# TONE RING PORTS
tone_banks = []
for macro in tone_macros:
    match = re.search(r"bank\[(\d)\]", macro.name)
    if not match:
        raise SystemExit(f"bank of tone macro {macro.name} not found in its name")
    tone_banks.append((macro, int(match.group(1))))
sizes.append(f"localparam int TONE_MACROS = {len(tone_banks)};")
lines.append("task automatic tone_read_port(input integer index, output logic enable, output logic [8:0] address);")
lines.append("  case (index)")
for index, (macro, bank) in enumerate(tone_banks):
    path = f"dut.{instance_reference(macro.name)}"
    lines.append(f"    {index}: begin enable = {path}.ren_in; address = {{2'd{bank}, {path}.raddr_in}}; end")
lines.append("  endcase")
lines.append("endtask")
lines.append("task automatic tone_write_port(input integer index, output logic enable, output logic [8:0] address, output logic [63:0] data, output logic [63:0] word);")
lines.append("  case (index)")
for index, (macro, bank) in enumerate(tone_banks):
    path = f"dut.{instance_reference(macro.name)}"
    lines.append(f"    {index}: begin enable = {path}.wen_in; address = {{2'd{bank}, {path}.waddr_in}}; data = {path}.wdata_in; word = {path}.memory[{path}.waddr_in]; end")
lines.append("  endcase")
lines.append("endtask")
lines.append("task automatic invert_tone_word(input logic [8:0] address);")
for index, (macro, bank) in enumerate(tone_banks):
    path = f"dut.{instance_reference(macro.name)}"
    lines.append(f"  if (address[8:7] == 2'd{bank}) {path}.memory[address[6:0]] = ~{path}.memory[address[6:0]];")
lines.append("endtask")
if not tone_banks:
    raise SystemExit("no tone ring macro found")

# TONE WRITE POINTER
# The testbench learns each flop's polarity against the pointer from the write ports in
# functional mode, where the bank enables show the upper bits.
pointer = []
for bit in range(9):
    found = [i for i in netlist.instances.values() if re.match(rf"tone_write_pointer\[{bit}\](\$|$)", i.name)]
    if len(found) == 1 and netlist.kind(found[0]) == "flop":
        flop = found[0]
        pointer.append((flop, list(cells[flop.cell].state.values())[0]))
sizes.append(f"localparam int POINTER_FOUND = {1 if len(pointer) == 9 else 0};")
lines.append("task automatic read_pointer_flops(output logic [8:0] raw);")
lines.append("  raw = 'x;")
for bit, (flop, register) in enumerate(pointer):
    lines.append(f"  raw[{bit}] = dut.{instance_reference(flop.name)}.{register};")
lines.append("endtask")
lines.append("task automatic deposit_pointer_flops(input logic [8:0] raw);")
for bit, (flop, register) in enumerate(pointer):
    lines.append(f"  dut.{instance_reference(flop.name)}.{register} = raw[{bit}];")
lines.append("endtask")
(out / "state.svh").write_text("\n".join(lines) + "\n")
(out / "sizes.svh").write_text("\n".join(sizes) + "\n")

# SUMMARY
with open(out / "tables.txt", "w") as handle:
    handle.write(f"netlist {args.netlist}\n")
    handle.write(f"flops {len(flops)}, macros {len(macros)}, clock gates {len(gates)}\n")
    handle.write(f"physical cells without a model: {', '.join(physical) or 'none'}\n")
    handle.write(f"register clock pins on the fast clocks directly (controller flops): {controller_pins}\n")
    for net in monitored:
        domain, kind, gate = clock_source(net)
        gate_name = gate.name if gate else "-"
        handle.write(f"clock net {net}: {domain} {kind} gate {gate_name}, {clock_pins.get(net, 0)} register clock pins\n")
    handle.write(f"dsp-domain flops {len(dsp_flops)}, dsp-read macros {len(dsp_macros)}, saved flop bits {len(saved)}\n")
    handle.write(f"ring read registers (tone_word) {len(read_registers)}\n")
    for instance in tone_fed:
        handle.write(f"dsp flop fed from the tone domain: {instance.name}\n")
    handle.write(f"tone write pointer flops found: {len(pointer)}\n")
print((out / "tables.txt").read_text(), end="")
