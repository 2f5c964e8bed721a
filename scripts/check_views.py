import argparse
import ast
import concurrent.futures
import fnmatch
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOORPLAN = ROOT / "flow" / "floorplan.py"
SESSION_TIMEOUT_S = 1800
CORNERS = ["slow", "fast"]
MODES = ["func", "shift", "capture"]
KINDS = ["gds", "lef", "liberty", "sdc"]
VIEW_FILES = (["shrx.gds", "shrx.lef", "shrx.v", "README"] + [f"shrx_{c}.lib" for c in CORNERS]
              + [f"shrx_{c}.spef" for c in CORNERS] + [f"shrx_{m}.sdc" for m in MODES])
ROUTING_LAYERS = [f"M{n}" for n in range(1, 10)]

GDS_SCRIPT = """
import json, sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
empty = {}
for cell in layout.each_cell():
    if cell.is_empty():
        empty[cell.name] = 0
for cell in layout.each_cell():
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in empty:
            empty[name] += instance.size()
box = layout.top_cells()[0].dbbox() if tops else None
print("GDS " + json.dumps({
    "tops": tops, "cells": layout.cells(), "dbu": layout.dbu,
    "layers": sorted(f"{info.layer}/{info.datatype}" for info in layout.layer_infos()),
    "box": [box.left, box.bottom, box.right, box.top] if box else None, "empty": empty}))
"""

LEF_SESSION = """
read_lef {tech}
read_lef {lef}
set master [[ord::get_db] findMaster shrx]
if {{$master eq "NULL"}} {{
  puts "CHECK error no macro shrx in the LEF"
  exit
}}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "CHECK size [expr {{[$master getWidth] / double($dbu)}}] [expr {{[$master getHeight] / double($dbu)}}] [$master getType]"
foreach mterm [$master getMTerms] {{
  foreach mpin [$mterm getMPins] {{
    foreach box [$mpin getGeometry] {{
      set layer [$box getTechLayer]
      if {{$layer eq "NULL"}} continue
      puts "CHECK pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [$layer getName]\\
        [expr {{[$box xMin] / double($dbu)}}] [expr {{[$box yMin] / double($dbu)}}]\\
        [expr {{[$box xMax] / double($dbu)}}] [expr {{[$box yMax] / double($dbu)}}]"
    }}
  }}
}}
foreach box [$master getObstructions] {{
  set layer [$box getTechLayer]
  if {{$layer eq "NULL"}} continue
  puts "CHECK obs [$layer getName] [expr {{[$box xMin] / double($dbu)}}] [expr {{[$box yMin] / double($dbu)}}]\\
    [expr {{[$box xMax] / double($dbu)}}] [expr {{[$box yMax] / double($dbu)}}]"
}}
puts "CHECK done"
"""

# The wrapper instantiates the block as the chip would, so that linking binds it to the LEF macro and the
# Liberty cell, and a path through each interface shows that the model has arcs there.
LIBERTY_SESSION = """
read_lef {tech}
read_lef {lef}
read_liberty {lib}
read_verilog {wrapper}
link_design shrx_wrapper
set instance [[ord::get_db_block] findInst u_shrx]
puts "CHECK master [[$instance getMaster] getName] [[$instance getMaster] getType]"
set cell [get_lib_cells */shrx]
puts "CHECK library [get_name [get_property $cell library]]"
foreach pin [get_pins u_shrx/*] {{
  puts "CHECK port [get_property $pin lib_pin_name] [get_property $pin direction]"
}}
create_clock -name dsp_clk -period 1000 [get_ports dsp_clk]
create_clock -name tone_clk -period 1000 [get_ports tone_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_input_delay 0 -clock dsp_clk [get_ports {{data_valid data_in[*]}}]
set_input_delay 0 -clock tone_clk [get_ports {{tone_valid tone_in[*]}}]
set_input_delay 0 -clock cfg_clk [get_ports {{ring_in[*] ring_shift ring_update}}]
set_output_delay 0 -clock dsp_clk [get_ports {{fec_valid fec_data[*]}}]
set_output_delay 0 -clock cfg_clk [get_ports {{ring_out[*]}}]
foreach {{name side ports}} {{
  data from {{data_valid data_in[*]}}
  tone from {{tone_valid tone_in[*]}}
  ring_in from {{ring_in[*] ring_shift ring_update}}
  fec to {{fec_valid fec_data[*]}}
  ring_out to {{ring_out[*]}}
}} {{
  foreach delay {{max min}} {{
    set paths [find_timing_paths -$side [get_ports $ports] -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    set slacks [lmap path $paths {{get_property $path slack}}]
    set worst [expr {{[llength $slacks] ? [tcl::mathfunc::min {{*}}$slacks] : "none"}}]
    puts "CHECK arc $name $delay [llength $paths] $worst"
  }}
}}
puts "CHECK done"
"""

SDC_SESSION = """
define_corners slow fast
foreach file {{{slow_libs}}} {{
  read_liberty -corner slow $file
}}
foreach file {{{fast_libs}}} {{
  read_liberty -corner fast $file
}}
read_verilog {netlist}
link_design shrx
read_spef -corner slow {slow_spef}
read_spef -corner fast {fast_spef}
source {annotation_script}
report_annotation_gaps
puts "CHECK sdc start"
read_sdc {sdc}
puts "CHECK sdc read"
foreach corner {{slow fast}} {{
  foreach delay {{max min}} {{
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    set slacks [lmap path $paths {{get_property $path slack}}]
    puts "CHECK slack $corner $delay [expr {{[llength $slacks] ? [tcl::mathfunc::min {{*}}$slacks] : "none"}}]"
  }}
}}
report_checks -path_delay min_max -scenes slow
puts "CHECK done"
"""


def arguments():
    parser = argparse.ArgumentParser(description="Loads every hand-off view in a fresh tool session.")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--slow-liberty", required=True, help="space-separated kit Liberty files, macros included")
    parser.add_argument("--fast-liberty", required=True)
    parser.add_argument("--only", default=",".join(KINDS), help="comma-separated kinds to load: " + ",".join(KINDS))
    parser.add_argument("--edge-band-um", type=float, default=2.0,
                        help="band along the die edge that the obstructions may leave open (the die margin)")
    parser.add_argument("--jobs", type=int, default=2)
    return parser.parse_args()


class Result:
    def __init__(self, view):
        self.view = view
        self.loaded = []
        self.problems = []

    def line(self):
        if self.problems:
            return f"{self.view:16} NOT LOADED: " + "; ".join(self.problems)
        return f"{self.view:16} loaded: " + "; ".join(self.loaded)


def run(command, log, script_text=None, script=None):
    if script_text is not None:
        script.write_text(script_text)
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return None, f"{Path(command[0]).name} ran past {SESSION_TIMEOUT_S} s, see {log}"
    except FileNotFoundError:
        return None, f"{command[0]} is not installed"
    return log.read_text(errors="replace"), None if status == 0 else f"{Path(command[0]).name} exited with {status}"


def tool_errors(text):
    return [line.strip() for line in text.splitlines()
            if re.match(r"\[ERROR|Error|ERROR|.*\bError:", line)][:3]


# NETLIST PORTS
def netlist_ports(path):
    ports = {}
    header = []
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*(wire|assign|[A-Za-z]\w*\s+\\?\S+\s*\()", line) and header:
                if not re.match(r"\s*(input|output|inout)\b", line):
                    break
            header.append(line)
    text = "".join(header)
    if not re.search(r"\bmodule\s+shrx\b", text):
        raise ValueError("no module shrx at the head of the netlist")
    for direction, msb, lsb, names in re.findall(r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def write_wrapper(ports, path):
    buses = {}
    for name, direction in ports.items():
        base, _, bit = name.partition("[")
        buses.setdefault(base, [direction, []])[1].append(int(bit[:-1]) if bit else None)
    lines = [f"module shrx_wrapper ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits[0] is not None else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append("  shrx u_shrx (" + ", ".join(f".{base}({base})" for base in buses) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# PIN SIDES FROM THE FLOORPLAN SCRIPT
def floorplan_sides():
    values = {}
    for node in ast.parse(FLOORPLAN.read_text()).body:
        if isinstance(node, ast.Assign) and isinstance(node.targets[0], ast.Name):
            try:
                values[node.targets[0].id] = ast.literal_eval(node.value)
            except ValueError:
                pass
    side_layers = {"left": values["PIN_LAYER_EAST_WEST"], "right": values["PIN_LAYER_EAST_WEST"],
                   "top": values["PIN_LAYER_NORTH_SOUTH"], "bottom": values["PIN_LAYER_NORTH_SOUTH"]}
    edges = {"WEST": "left", "EAST": "right", "NORTH": "top", "SOUTH": "bottom"}
    sides = [(edges[name.split("_")[0]], patterns) for name, patterns in values.items()
             if name.split("_")[0] in edges and isinstance(patterns, list)]
    return sides, side_layers


def expected_side(name, sides):
    for side, patterns in sides:
        if any(fnmatch.fnmatchcase(name, p.replace("[", "[[]")) for p in patterns):
            return side
    return None


# GDS
def check_gds(options, result, lef_size):
    python = os.environ.get("PYTHON_EXE")
    if not python:
        result.problems.append("PYTHON_EXE is not set, so KLayout cannot be run")
        return
    script = options.out / "gds.py"
    text, problem = run([python, str(script), str(options.views / "shrx.gds")], options.out / "gds.log", GDS_SCRIPT,
                        script)
    found = re.search(r"^GDS (.*)$", text or "", re.MULTILINE)
    if problem or not found:
        result.problems.append(problem or f"KLayout did not read the layout, see {options.out / 'gds.log'}")
        return
    gds = json.loads(found.group(1))
    if gds["tops"] != ["shrx"]:
        result.problems.append(f"top cells {gds['tops']}, expected shrx alone")
        return
    width, height = gds["box"][2] - gds["box"][0], gds["box"][3] - gds["box"][1]
    result.loaded.append(f"top cell shrx, {gds['cells']} cells, {len(gds['layers'])} layers, "
                         f"extent {width:.3f} x {height:.3f} um")
    if lef_size and (abs(width - lef_size[0]) > 0.001 or abs(height - lef_size[1]) > 0.001):
        result.problems.append(f"extent {width:.3f} x {height:.3f} um differs from the LEF size "
                               f"{lef_size[0]:.3f} x {lef_size[1]:.3f} um")
    empty = ", ".join(f"{name} ({count} instances)" for name, count in sorted(gds["empty"].items()))
    result.loaded.append(f"empty cells: {empty or 'none'}")


# LEF
def check_lef(options, ports, result):
    script = options.out / "lef.tcl"
    text, problem = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)],
                        options.out / "lef.log",
                        LEF_SESSION.format(tech=options.tech_lef, lef=options.views / "shrx.lef"), script)
    if problem or "CHECK done" not in (text or "") or "CHECK error" in (text or ""):
        errors = tool_errors(text or "") + re.findall(r"CHECK error (.*)", text or "")
        result.problems.append(problem or (errors[0] if errors else f"the session did not finish, see {options.out / 'lef.log'}"))
        return None
    size = re.search(r"^CHECK size (\S+) (\S+) (\S+)", text, re.MULTILINE)
    width, height, kind = float(size.group(1)), float(size.group(2)), size.group(3)
    pins = {}
    for name, signal, direction, layer, *box in re.findall(r"^CHECK pin (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)",
                                                           text, re.MULTILINE):
        pins.setdefault(name, []).append((signal, direction, layer, [float(v) for v in box]))
    obstructions = {}
    for layer, *box in re.findall(r"^CHECK obs (\S+) (\S+) (\S+) (\S+) (\S+)", text, re.MULTILINE):
        obstructions.setdefault(layer, []).append([float(v) for v in box])

    if kind != "BLOCK":
        result.problems.append(f"macro class {kind}, expected BLOCK")
    signal_pins = {name for name, shapes in pins.items() if shapes[0][0] == "SIGNAL"}
    missing = sorted(set(ports) - signal_pins)
    extra = sorted(signal_pins - set(ports))
    if missing or extra:
        result.problems.append(f"pins differ from the netlist's ports: {len(missing)} missing {missing[:4]}, "
                               f"{len(extra)} extra {extra[:4]}")

    # Pin sides and layers
    sides, side_layers = floorplan_sides()
    counts = {}
    wrong = []
    for name in sorted(signal_pins & set(ports)):
        side = expected_side(name, sides)
        shapes = pins[name]
        direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(shapes[0][1])
        touching = all({"left": box[0] <= 0.0, "right": box[2] >= width, "top": box[3] >= height,
                        "bottom": box[1] <= 0.0}.get(side, False)
                       and layer == side_layers.get(side) for _, _, layer, box in shapes)
        if side is None or not touching or direction != ports[name]:
            wrong.append(name)
        else:
            counts[side] = counts.get(side, 0) + 1
    if wrong:
        result.problems.append(f"{len(wrong)} pins off their edge, layer or direction, first {wrong[:4]}")

    # Supply pins
    supplies = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = pins.get(name, [])
        layers = sorted({layer for _, _, layer, _ in shapes})
        if not shapes or shapes[0][0] != use:
            result.problems.append(f"no {use.lower()} pin {name}")
        else:
            supplies.append(f"{name} {len(shapes)} shapes on {','.join(layers)}")

    # Obstructions over the core
    band = options.edge_band_um
    inner = [band, band, width - band, height - band]
    open_layers = [layer for layer in ROUTING_LAYERS
                   if not any(box[0] <= inner[0] and box[1] <= inner[1] and box[2] >= inner[2] and box[3] >= inner[3]
                              for box in obstructions.get(layer, []))]
    if open_layers:
        result.problems.append(f"obstructions leave the core open on {','.join(open_layers)}")

    result.loaded.append(f"size {width:.3f} x {height:.3f} um, {len(signal_pins)} signal pins")
    result.loaded.append("on their edges as flow/floorplan.py places them: "
                         + ", ".join(f"{counts[side]} {side} on {side_layers[side]}" for side in ("left", "right", "top", "bottom")
                                    if side in counts))
    result.loaded.append(", ".join(supplies))
    result.loaded.append(f"obstructions on M1 to M9 over the die less {band} um at each edge")
    return width, height


# LIBERTY
def check_liberty(options, corner, ports, wrapper, result):
    script = options.out / f"liberty_{corner}.tcl"
    lib = options.views / f"shrx_{corner}.lib"
    text, problem = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)],
                        options.out / f"liberty_{corner}.log",
                        LIBERTY_SESSION.format(tech=options.tech_lef, lef=options.views / "shrx.lef", lib=lib,
                                               wrapper=wrapper), script)
    if problem or "CHECK done" not in (text or ""):
        errors = tool_errors(text or "")
        result.problems.append(problem or (errors[0] if errors else
                                           f"the session did not finish, see {options.out / f'liberty_{corner}.log'}"))
        return
    master = re.search(r"^CHECK master (\S+) (\S+)", text, re.MULTILINE)
    library = re.search(r"^CHECK library (\S+)", text, re.MULTILINE)
    model = dict(re.findall(r"^CHECK port (\S+) (\S+)", text, re.MULTILINE))
    if not master or master.groups() != ("shrx", "BLOCK"):
        result.problems.append("the instance did not link to the LEF macro shrx")
    if model != ports:
        differ = sorted(set(model.items()) ^ set(ports.items()))
        result.problems.append(f"{len(differ)} pins differ from the netlist's ports, first {differ[:3]}")
    header = lib.read_text(errors="replace")[:4000]
    comment = re.search(r'comment\s*:\s*"([^"]*)"', header)
    if not comment or "Estimate" not in comment.group(1):
        result.problems.append("no estimate note in the Liberty header")
    operating = re.findall(r"nom_(voltage|temperature)\s*:\s*(\S+);", header)
    arcs = []
    for name, delay, count, worst in re.findall(r"^CHECK arc (\S+) (\S+) (\d+) (\S+)", text, re.MULTILINE):
        if int(count) == 0:
            result.problems.append(f"no {delay} path through the {name} pins")
        else:
            arcs.append(f"{name} {delay} {int(count)}")
    result.loaded.append(f"cell shrx of library {library.group(1) if library else '?'} linked in a wrapper with "
                         f"shrx.lef, {len(model)} pins match the netlist's ports")
    result.loaded.append(" ".join(f"{key} {value}" for key, value in operating))
    result.loaded.append("paths found (type, count): " + ", ".join(arcs))
    result.loaded.append("header marks it an estimate" if comment and "Estimate" in comment.group(1) else "no estimate note")


# SDC WITH THE NETLIST AND SPEF
def check_sdc(options, mode, kit_libs, results):
    sdc = results[f"shrx_{mode}.sdc"]
    script = options.out / f"sdc_{mode}.tcl"
    text, problem = run(["sta", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)],
                        options.out / f"sdc_{mode}.log",
                        SDC_SESSION.format(slow_libs=kit_libs["slow"], fast_libs=kit_libs["fast"],
                                           netlist=options.views / "shrx.v",
                                           slow_spef=options.views / "shrx_slow.spef",
                                           fast_spef=options.views / "shrx_fast.spef",
                                           sdc=options.views / f"shrx_{mode}.sdc",
                                           annotation_script=ROOT / "scripts" / "parasitic_annotation.tcl"), script)
    text = text or ""
    kit_paths = [Path(path) for corner in CORNERS for path in kit_libs[corner].split()]
    kit_marks = {str(path.parent) for path in kit_paths} | {"cell " + path.name.split("_")[0] + "_" for path in kit_paths}

    # Warnings about the kit's own Liberty files and cells (a timing group that one corner's file lacks)
    # are the kit's; every other warning fails the load.
    warnings = [line.strip() for line in text.splitlines() if re.search(r"warning", line, re.IGNORECASE)
                and not any(mark in line for mark in kit_marks)]
    before_sdc, _, after_sdc = text.partition("CHECK sdc start")
    if problem or "CHECK done" not in text:
        errors = tool_errors(text)
        sdc.problems.append(problem or (errors[0] if errors else
                                        f"the session did not finish, see {options.out / f'sdc_{mode}.log'}"))
    sdc_warnings = [w for w in warnings if w in after_sdc]
    link_warnings = [w for w in warnings if w not in after_sdc]
    if sdc_warnings:
        sdc.problems.append(f"{len(sdc_warnings)} warnings while reading or timing, first: {sdc_warnings[0]}")
    slacks = re.findall(r"^CHECK slack (\S+) (\S+) (\S+)", text, re.MULTILINE)
    if len(slacks) != 4 or any(value == "none" for _, _, value in slacks):
        sdc.problems.append("report_checks found no path in some corner")
    if "Startpoint" not in after_sdc:
        sdc.problems.append("report_checks printed no path")
    if not sdc.problems:
        sdc.loaded.append(f"read with shrx.v and both SPEF files in sta ({mode}), no unmatched query")
        sdc.loaded.append("worst slack " + ", ".join(
            f"{'setup' if delay == 'max' else 'hold'} {corner} {float(value):+.1f} ps" for corner, delay, value in slacks))

    # The parasitics are judged from the same session.
    for corner in CORNERS:
        spef = results[f"shrx_{corner}.spef"]
        annotation = re.search(r"^ANNOTATION unannotated (\d+) floating (\d+) partial (\d+)", before_sdc, re.MULTILINE)
        partial = re.search(r"partial (\d+)", annotation.group(0)) if annotation else None
        if "CHECK sdc start" not in text:
            spef.problems.append(f"the netlist or the SPEF did not load in the {mode} session")
        elif link_warnings:
            spef.problems.append(f"{len(link_warnings)} warnings while linking or reading parasitics, first: {link_warnings[0]}")
        elif annotation is None:
            spef.problems.append("no annotation report")
        elif int(annotation.group(1)) or (partial and int(partial.group(1))):
            spef.problems.append(f"{annotation.group(1)} drivers without parasitics"
                                 + (f", {partial.group(1)} partly without" if partial else ""))
        elif not spef.loaded:
            spef.loaded.append(f"read with shrx.v in sta, every driver with loads annotated, {annotation.group(2)} open "
                               f"outputs without parasitics ({mode} session)")
        if not spef.problems:
            netlist = results["shrx.v"]
            if not netlist.loaded:
                netlist.loaded.append("linked in sta with the kit's Liberty files and the macro's view, no warning")


def main():
    options = arguments()
    options.out.mkdir(parents=True, exist_ok=True)
    kinds = options.only.split(",")
    if set(kinds) - set(KINDS):
        print(f"check_views: unknown kind in --only {options.only}")
        return 1
    results = {name: Result(name) for name in VIEW_FILES}

    # Presence
    for name, result in results.items():
        path = options.views / name
        if not path.is_file() or path.stat().st_size == 0:
            result.problems.append(f"missing or empty: {path}")
    present = lambda *names: all(not results[n].problems for n in names)

    ports = {}
    if present("shrx.v"):
        try:
            ports = netlist_ports(options.views / "shrx.v")
            results["shrx.v"].loaded.append(f"module shrx with {len(ports)} port bits")
        except ValueError as problem:
            results["shrx.v"].problems.append(str(problem))
    wrapper = options.out / "shrx_wrapper.v"
    if ports:
        write_wrapper(ports, wrapper)

    readme = options.views / "README"
    if present("README"):
        if "Estimate" in readme.read_text():
            results["README"].loaded.append("names every view and marks the estimates")
        else:
            results["README"].problems.append("no estimate line")

    # Sessions
    lef_size = None
    if "lef" in kinds and present("shrx.lef", "shrx.v") and ports:
        lef_size = check_lef(options, ports, results["shrx.lef"])
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        if "gds" in kinds and present("shrx.gds"):
            jobs.append(pool.submit(check_gds, options, results["shrx.gds"], lef_size))
        for corner in CORNERS:
            lib = f"shrx_{corner}.lib"
            if "liberty" in kinds and present(lib, "shrx.lef", "shrx.v") and ports:
                jobs.append(pool.submit(check_liberty, options, corner, ports, wrapper, results[lib]))
        kit_libs = {"slow": options.slow_liberty, "fast": options.fast_liberty}
        for mode in MODES:
            if "sdc" in kinds and present(f"shrx_{mode}.sdc", "shrx.v", "shrx_slow.spef", "shrx_fast.spef"):
                jobs.append(pool.submit(check_sdc, options, mode, kit_libs, results))
        for job in jobs:
            job.result()

    # Summary
    lines = [f"views {options.views}, kinds loaded: {', '.join(kinds)}"]
    failed = False
    for name, result in results.items():
        kind = {"gds": "gds", "lef": "lef", "lib": "liberty", "spef": "sdc", "sdc": "sdc", "v": None}.get(name.rsplit(".", 1)[-1])
        if result.problems:
            failed = True
            lines.append(result.line())
        elif result.loaded and (kind is None or kind in kinds):
            lines.append(result.line())
        elif kind in kinds:
            failed = True
            lines.append(f"{name:16} NOT LOADED: no session judged it")
        else:
            lines.append(f"{name:16} present, not loaded (left out by --only)")
    lines.append("VIEWS CHECK FAIL" if failed else "VIEWS CHECK PASS")
    (options.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
