import argparse
import re
import sys
from collections import defaultdict

import odb

# TARGETS
UTILIZATION = 0.53
# The placed design sits about 2.5 points below the routed one (run r04: 10,435 um2 of cells placed, 11,191
# routed), so both are held within 3 points of the plan, on either side.
UTILIZATION_TOLERANCE = 0.03
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
MACRO_MASTER = "fakeregfile_128x64"
MACRO_COUNT = 16
TONE_RINGS = ("a", "b")
DATA_RINGS = ("x", "y")
MACRO_WEST_FRACTION = 2.0 / 3.0
CHANNEL_UM = (9.0, 11.0)
UPRIGHT = {"R0", "MX", "MY", "R180"}
PINS_EAST = {"MY", "R180"}  # the macro's pins lie on its west side before a flip in x
CLOCK_PIN_DISTANCE_UM = 5.0  # from the middle of the west edge, and of the north edge for scan_clk
FUNCTIONAL_CLOCKS = {"dsp_clk", "tone_clk", "cfg_clk"}
SIGNAL_TOP_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
CHAINS = ["dsp_clk"] * 6 + ["tone_clk", "cfg_clk"]  # clock of each chain, in port order
EXCLUDED_FLOPS = re.compile(r"_clock_control\.")
SIDES = [
    ("west, lower half", r"dsp_rst_n|data_valid|data_in\[\d+\]"),
    ("west, middle", r"dsp_clk|tone_clk"),
    ("west, upper half", r"tone_rst_n|tone_valid|tone_in\[\d+\]"),
    ("east", r"fec_valid|fec_data\[\d+\]"),
    ("north, east of the tone row",
     r"cfg_clk|cfg_rst_n|ring_shift|ring_update|ring_in\[\d+\]|ring_out\[\d+\]|scan_en|test_mode|"
     r"scan_in\[\d+\]|scan_out\[\d+\]"),
    ("north, middle", r"scan_clk"),
]

failures = []


def check(condition, message):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if key not in settings:
            raise SystemExit(f"{path} does not set {key}")
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise SystemExit(f"unknown layer {name}")
    return int(match.group(1))


def master_kind(inst):
    return inst.getMaster().getName().split("_ASAP7")[0]


def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def input_nets(inst, names=None):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and (names is None or iterm.getMTerm().getName() in names):
            if iterm.getNet() is not None:
                yield iterm.getNet()


def is_sequential(inst):
    return any(iterm.getMTerm().getName() in ("CLK", "rclk", "wclk") for iterm in inst.getITerms())


# The ports that reach a net through buffers, inverters, clock gates and clock selects.
source_cache = {}


def port_sources(net):
    if net.getId() in source_cache:
        return source_cache[net.getId()]
    source_cache[net.getId()] = set()
    source = driver(net)
    found = set()
    if isinstance(source, odb.dbBTerm):
        found = {source.getName()}
    elif source is not None:
        inst = source.getInst()
        kind = master_kind(inst)
        if kind.startswith("ICG"):
            nets = input_nets(inst, {"CLK"})
        elif kind.startswith(("BUF", "INV", "CKINV", "AO22")):
            nets = input_nets(inst)
        else:
            nets = []
        for upstream in nets:
            found |= port_sources(upstream)
    source_cache[net.getId()] = found
    return found


# A macro's read data is launched by its read clock.
def domain(inst):
    clock_pin = inst.findITerm("rclk" if inst.getMaster().isBlock() else "CLK")
    sources = port_sources(clock_pin.getNet()) & FUNCTIONAL_CLOCKS if clock_pin and clock_pin.getNet() else set()
    return sources.pop() if len(sources) == 1 else None


def cone_registers(inst, pin):
    registers = set()
    seen = set()
    pending = [inst.findITerm(pin).getNet()]
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        source = driver(net)
        if isinstance(source, odb.dbITerm):
            if is_sequential(source.getInst()):
                registers.add(source.getInst())
            else:
                pending.extend(input_nets(source.getInst()))
    return registers


def scan_loads(net):
    loads = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                loads.append(inst)
            # After the tree, the shift hold repair puts delay cells into the chains
            elif master_kind(inst).startswith(("BUF", "HB")):
                pending.extend(o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                loads.append(bterm)
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()

    # OUTLINE AND UTILIZATION
    width = core.dx() / dbu
    height = core.dy() / dbu
    check(abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
          f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f} against {ASPECT}")
    cells = [i for i in block.getInsts() if not i.getMaster().isBlock()]
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    logic = [i for i in cells if not i.getMaster().isFiller() and i.getMaster().getType() != "CORE_WELLTAP"]
    area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in logic)
    macro_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in macros)
    utilization = (area + macro_area) / (core.dx() * core.dy())
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization {utilization:.1%} of {len(logic)} cells and {len(macros)} macros, "
          f"within {UTILIZATION_TOLERANCE:.0%} of {UTILIZATION:.0%}")
    unplaced = [i.getName() for i in block.getInsts() if not i.isPlaced()]
    check(not unplaced, f"{len(unplaced)} instances unplaced")

    # MACROS
    check(len(macros) == MACRO_COUNT and all(m.getMaster().getName() == MACRO_MASTER for m in macros),
          f"{len(macros)} macros, all {MACRO_MASTER}")
    rows = defaultdict(list)
    for macro in macros:
        name = macro.getName()
        ring = re.search(r"u_ring_([a-z])\b", name)
        ring = ring.group(1) if ring else "?"
        orient = macro.getOrient()
        box = macro.getBBox()
        check(orient in UPRIGHT and box.yMax() - box.yMin() > box.xMax() - box.xMin(), f"{name} upright ({orient})")
        check(macro.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER"), f"{name} fixed in place")
        check(box.xMax() <= core.xMin() + core.dx() * MACRO_WEST_FRACTION + 1,
              f"{name} in the western two thirds")
        if ring in TONE_RINGS:
            track_pitch = block.getTech().findLayer("M4").getPitch()
            check(0 <= core.yMax() - box.yMax() < track_pitch, f"{name} flush with the north edge of the core")
            rows["north"].append(macro)
        elif ring in DATA_RINGS:
            check(box.yMin() == core.yMin(), f"{name} flush with the south edge of the core")
            rows["south"].append(macro)
        else:
            check(False, f"{name} belongs to a known ring")
    for side, members in rows.items():
        members.sort(key=lambda m: m.getBBox().xMin())
        for index in range(len(members) - 1):
            left, right = members[index], members[index + 1]
            gap = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
            if index % 2 == 0:
                check(left.getOrient() in PINS_EAST and right.getOrient() not in PINS_EAST
                      and CHANNEL_UM[0] <= gap <= CHANNEL_UM[1],
                      f"{side} row: {left.getName()} and {right.getName()} face each other across {gap:.2f} um")
            else:
                check(gap == 0 and left.getOrient() not in PINS_EAST and right.getOrient() in PINS_EAST,
                      f"{side} row: {left.getName()} and {right.getName()} stand back to back")
    tone_row_end = max((m.getBBox().xMax() for m in rows["north"]), default=core.xMax())

    # KEEP-OUTS
    halo_x = float(settings["MACRO_ROWS_HALO_X"]) * dbu
    halo_y = float(settings["MACRO_ROWS_HALO_Y"]) * dbu
    intruders = 0
    for macro in macros:
        box = macro.getBBox()
        for inst in cells:
            cell = inst.getBBox()
            if (cell.xMax() > box.xMin() - halo_x and cell.xMin() < box.xMax() + halo_x
                    and cell.yMax() > box.yMin() - halo_y and cell.yMin() < box.yMax() + halo_y):
                intruders += 1
    check(intruders == 0, f"{intruders} cells inside the macro halos of {halo_x / dbu} x {halo_y / dbu} um")

    # PINS
    top = layer_number(settings["MAX_ROUTING_LAYER"])
    check(settings["MAX_ROUTING_LAYER"] == SIGNAL_TOP_LAYER,
          f"signals routed up to {settings['MAX_ROUTING_LAYER']}, planned {SIGNAL_TOP_LAYER}")
    middle = (die.yMin() + die.yMax()) / 2
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            check(boxes and all(b.getTechLayer().getName() == SUPPLY_PIN_LAYER for b in boxes),
                  f"supply pin {name} on {SUPPLY_PIN_LAYER}")
            continue
        side = next((s for s, pattern in SIDES if re.fullmatch(pattern, name)), None)
        if not boxes or side is None:
            check(False, f"port {name} has a pin and a planned side")
            continue
        box = boxes[0]
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        layer = box.getTechLayer().getName()
        placed = {
            "west, lower half": box.xMin() == die.xMin() and y < middle,
            "west, middle": box.xMin() == die.xMin() and abs(y - middle) <= CLOCK_PIN_DISTANCE_UM * dbu,
            "west, upper half": box.xMin() == die.xMin() and y > middle,
            "east": box.xMax() == die.xMax(),
            "north, east of the tone row": box.yMax() == die.yMax() and x > tone_row_end,
            "north, middle": box.yMax() == die.yMax() and abs(x - (die.xMin() + die.xMax()) / 2)
            <= CLOCK_PIN_DISTANCE_UM * dbu,
        }[side]
        check(placed and layer_number(layer) <= top, f"port {name} {side} on {layer}")

    # WIRES
    high = sum(1 for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")
               for swire in net.getSWires() for wire in swire.getWires()
               if wire.getTechLayer() and layer_number(wire.getTechLayer().getName()) > top)
    check(high == 0, f"{high} signal shapes above {SIGNAL_TOP_LAYER}")

    # SCAN CHAINS
    scan_flops = {i.getName(): i for i in block.getInsts() if master_kind(i).startswith("SDFH")}
    plain = [i.getName() for i in block.getInsts()
             if master_kind(i).startswith("DFFHQN") and not EXCLUDED_FLOPS.search(i.getName())]
    check(not plain, f"{len(plain)} flops outside the controllers left without scan")
    excluded = [n for n in scan_flops if EXCLUDED_FLOPS.search(n)]
    check(not excluded, f"{len(excluded)} controller flops scanned")
    enabled = [i for i in scan_flops.values()
               if i.findITerm("SE").getNet() and port_sources(i.findITerm("SE").getNet()) == {"scan_en"}]
    check(len(enabled) == len(scan_flops), f"{len(enabled)} of {len(scan_flops)} scan enables on scan_en")

    chained = set()
    lengths = defaultdict(list)
    for index, clock in enumerate(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        chain = []
        end = None
        while net is not None:
            loads = scan_loads(net)
            if len(loads) != 1:
                break
            if isinstance(loads[0], odb.dbBTerm):
                end = loads[0].getName()
                break
            flop = loads[0]
            if flop.getName() in chained:
                break
            chained.add(flop.getName())
            chain.append(flop)
            net = flop.findITerm("QN").getNet()
        check(end == f"scan_out[{index}]", f"chain {index} runs from scan_in[{index}] to {end}")
        domains = {domain(f) for f in chain}
        check(domains == {clock}, f"chain {index}: {len(chain)} flops on {sorted(map(str, domains))}, planned {clock}")
        lengths[clock].append(len(chain))
        if chain:
            foreign = {domain(r) for r in cone_registers(chain[-1], "D")} - {clock}
            check(not foreign, f"chain {index} ends on {chain[-1].getName()}, fed only from {clock}")
    for clock, counts in lengths.items():
        check(max(counts) - min(counts) <= 1, f"chains on {clock} balanced: {counts}")
    check(chained == set(scan_flops), f"{len(chained)} of {len(scan_flops)} scan flops in a chain")

    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    sys.exit(1 if failures else 0)


main()
