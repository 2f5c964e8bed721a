import argparse
import concurrent.futures
import gzip
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WRAPPER = ROOT / "tests" / "power" / "power_bench.sv"
SESSION = ROOT / "scripts" / "idle_power.tcl"

# Bench, macro model and cases, in the project or in a patched copy of it
BENCH = Path("tb") / "shrx_tb.sv"
MACRO_MODEL = Path("model") / "fakeregfile_128x64.sv"
CASES = Path("tests") / "cases"
PERIOD_NS = 1.0
EDGE_OFFSET_NS = 0.25  # window ends sit a quarter period ahead of a dsp edge
BUILD_TIMEOUT_S = 3600
RUN_TIMEOUT_S = 1200
SESSION_TIMEOUT_S = 1800

# The kit's clock gates have a state table that Yosys does not model: a latch that follows the enable
# while the clock is low.
CLOCK_GATE_MODEL = """module {name} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class Unmeasured(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Idle power of a port-down run against the sustained workload.")
    parser.add_argument("--netlist", type=Path, help="netlist to simulate; written from --odb when left out")
    parser.add_argument("--odb", type=Path, help="database for the power analysis; the netlist alone when left out")
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--liberty", required=True, help="space-separated Liberty files of the typical corner, macros included")
    parser.add_argument("--model-liberty", required=True, help="space-separated standard-cell Liberty files for the cell models")
    parser.add_argument("--sources", type=Path, default=ROOT,
                        help="folder that holds the bench, the macro model and the cases: the project or a patched copy")
    parser.add_argument("--workload-case", default="workload")
    parser.add_argument("--idle-case", default="port_down")
    parser.add_argument("--workload-cycles", type=int, default=1000, help="length of the full-load window")
    parser.add_argument("--settle-cycles", type=int, default=400, help="cycles from the ports going down to the idle window")
    parser.add_argument("--scope", default="power_bench/bench/dut", help="the block's instance in the dump")
    parser.add_argument("--corner", default="TT",
                        help="corner of the standard-cell Liberty files: the typical one, as for the sign-off's power")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "power" / "idle")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "power" / "bench",
                        help="folder of the cell models and the compiled bench, kept between runs")
    parser.add_argument("--jobs", type=int, default=2)
    return parser.parse_args()


def run(command, log, timeout, environment=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Unmeasured(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
    except FileNotFoundError:
        raise Unmeasured(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise Unmeasured(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return log.read_text(errors="replace")


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


# NETLIST
def write_netlist(odb, folder):
    netlist = folder / "netlist.v"
    script = folder / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", str(script)], folder / "write_netlist.log", SESSION_TIMEOUT_S)
    if not netlist.is_file():
        raise Unmeasured(f"openroad wrote no netlist from {odb}")
    return netlist


# CELL MODELS
def cell_models(liberty_files, netlist, folder):
    cells = folder / "cells.v"
    gates = folder / "clock_gates.v"
    script = folder / "cells.ys"
    lines = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files]
    lines.append(f"write_verilog -noattr {cells}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], folder / "cells.log", RUN_TIMEOUT_S)

    names = set()
    for path in liberty_files:
        with open_text(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(ICG\w+)", line)
                if found:
                    names.add(found.group(1))
    if not names:
        raise Unmeasured("no clock gate cell found in the Liberty files")
    if re.search(r"^module\s+ICG", cells.read_text(), re.MULTILINE):
        raise Unmeasured("Yosys wrote its own clock gate model")
    gates.write_text("\n".join(CLOCK_GATE_MODEL.format(name=name) for name in sorted(names)))

    # Tap, fill and decap cells have no signal pins and no function: they are empty modules.
    defined = set(re.findall(r"^module\s+([\w$]+)", cells.read_text(), re.MULTILINE)) | names
    physical = set(re.findall(r"^\s*([\w$]+)\s+(?:\\\S+|[\w$]+)\s*\(\s*\)\s*;", netlist.read_text(), re.MULTILINE))
    stubs = folder / "physical_cells.v"
    stubs.write_text("".join(f"module {name} ();\nendmodule\n" for name in sorted(physical - defined)))
    return [cells, gates, stubs]


# SIMULATION
def build_bench(netlist, models, folder, design):
    sources = models + [design / MACRO_MODEL, netlist, design / BENCH, WRAPPER]

    # The cell models' own signals begin with an underscore. Without them in the dump the simulator
    # leaves out the scopes of most cells, and the timer, which annotates pins, sees only nets.
    options = ["--binary", "--timing", "--trace", "--trace-underscore", "-j", "2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "power_bench"]

    # One compiled bench is kept for each set of sources and options, so that going back to a netlist
    # costs no build.
    digest = hashlib.sha256(" ".join(options).encode())
    for source in sources:
        digest.update(source.read_bytes())
    objects = folder / digest.hexdigest()[:16]
    binary = objects / "power_bench"
    if binary.is_file():
        return binary
    command = ["verilator"] + options + ["--Mdir", str(objects), "-o", "power_bench"]
    run(command + [str(source) for source in sources], folder / "build.log", BUILD_TIMEOUT_S)
    if not binary.is_file():
        raise Unmeasured(f"the bench was not built, see {folder / 'build.log'}")
    return binary


def bench_run(binary, case, folder, cases_argument, window=None):
    command = [str(binary), f"+test={case}"] + cases_argument
    if window:
        first, last = window
        dump = folder / f"{case}.vcd"
        command += [f"+dump_file={dump}",
                    f"+dump_from_ns={first * PERIOD_NS - EDGE_OFFSET_NS:.3f}",
                    f"+dump_to_ns={(last + 1) * PERIOD_NS - EDGE_OFFSET_NS:.3f}"]
        text = run(command, folder / f"{case}_dump.log", RUN_TIMEOUT_S)
        if "power_bench: activity window" not in text or not dump.is_file():
            raise Unmeasured(f"the {case} run did not reach the end of its window")
        return dump
    text = run(command, folder / f"{case}_bench.log", RUN_TIMEOUT_S)
    verdict = re.findall(r"^BENCH (PASS|FAIL)", text, re.MULTILINE)
    if not verdict:
        raise Unmeasured(f"the {case} run gave no verdict, see {folder / (case + '_bench.log')}")
    figure = re.search(r"^FIGURE words_per_cycle ([0-9.]+)", text, re.MULTILINE)
    return verdict[-1], float(figure.group(1)) if figure else None


# WINDOWS
def read_hex(path):
    # The generator's first line is a comment, as $readmemh allows.
    return [int(word, 16) for line in path.read_text().splitlines() if not line.lstrip().startswith("//")
            for word in line.split()]


def workload_window(cases, case, cycles):
    params = read_hex(cases / case / "params.hex")
    first, last = params[5], params[6]
    if first == 0 or last - first + 1 < cycles:
        raise Unmeasured(f"the case {case} has no throughput window of {cycles} cycles")
    return last - cycles + 1, last


# Line c of a stream file is sampled at edge c + 1, so a run of lines [a, b) with both valid bits low
# and both resets released keeps the ports down from edge a + 1 to edge b.
def idle_window(cases, case, settle):
    dsp = read_hex(cases / case / "dsp.hex")
    tone = read_hex(cases / case / "tone.hex")
    down = [not (d >> 128 & 1) and not (t >> 128 & 1) and (d >> 129 & 1) and (t >> 129 & 1)
            for d, t in zip(dsp, tone)]
    best = (0, 0)
    start = None
    for line, is_down in enumerate(down + [False]):
        if is_down and start is None:
            start = line
        elif not is_down and start is not None:
            if line - start > best[1] - best[0]:
                best = (start, line)
            start = None
    begin, end = best
    if end - begin <= settle:
        raise Unmeasured(f"the case {case} keeps both ports down for {end - begin} cycles, not past the settling time of {settle}")
    return (begin + 1, end), (begin + 1 + settle, end)


# DUMP
# The timer's dump reader stops at real values, which the macro model and the bench hold, so they are
# left out of the copy that it reads. The rising edges at each branch gate's output are counted on the
# way.
def clean_dump(dump, target):
    gates = {}
    scopes = []
    with open(dump) as source, open(target, "w") as output:
        for line in source:
            output.write(line)
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var" and words[4] == "GCLK" and scopes and scopes[-1].endswith("u_icg"):
                gates.setdefault(words[3], []).append(scopes[-1])
            elif words[0] == "$enddefinitions":
                break

        # Values before the second time mark are the window's starting values, not edges.
        rises = {code: 0 for code in gates}
        marks = 0
        for line in source:
            first = line[0]
            if first == "r":
                continue
            output.write(line)
            if first == "#":
                marks += 1
            elif first == "1" and marks > 1:
                code = line[1:].rstrip("\n")
                if code in rises:
                    rises[code] += 1
    if not gates:
        raise Unmeasured(f"no branch gate output found in {dump}")
    return {gate: count for code, count in rises.items() for gate in gates[code]}


# POWER
def power_session(options, dump, name):
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBERTY": options.liberty,
        "POWER_ODB": str(options.odb) if options.odb else "",
        "POWER_NETLIST": str(options.netlist_used),
        "POWER_SPEF": str(options.spef) if options.spef else "",
        "POWER_SCOPE": options.scope,
        "POWER_VCD": str(dump),
    })
    tool = "openroad" if options.odb else "sta"
    text = run([tool, "-exit", "-no_init", "-no_splash", "-threads", "1", str(SESSION)],
               options.out / f"{name}_power.log", SESSION_TIMEOUT_S, environment)
    if "POWER done" not in text:
        raise Unmeasured(f"the {name} power session did not finish")
    parasitics = re.search(r"^POWER parasitics (.+)$", text, re.MULTILINE)
    unannotated = re.search(r"^ANNOTATION unannotated (\d+) floating (\d+)", text, re.MULTILINE)
    annotation = dict((kind, int(count)) for kind, count in
                      re.findall(r"^(vcd|saif|unannotated|user|constant|clock|input|propagated)\s+(\d+)\s*$", text, re.MULTILINE))
    groups = {}
    for group, internal, switching, leakage, total in re.findall(
            r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.MULTILINE):
        groups[group] = [float(internal), float(switching), float(leakage), float(total)]
    if parasitics is None or not annotation or "Total" not in groups or "Macro" not in groups:
        raise Unmeasured(f"the {name} power report could not be read, see {options.out / (name + '_power.log')}")
    annotated = annotation.get("vcd", 0)
    pins = sum(annotation.values())
    if annotated == 0:
        raise Unmeasured(f"no pin activity of the {name} run was annotated")
    gates = {gate: float(density) for gate, density in re.findall(r"^POWER gate (\S+) \S+ (\S+) ", text, re.MULTILINE)}
    cells = [total - macro - pad for total, macro, pad in
             zip(groups["Total"], groups["Macro"], groups.get("Pad", [0.0] * 4))]
    source = parasitics.group(1)
    if unannotated:
        source += (f", {unannotated.group(1)} drivers with loads and no parasitics, {unannotated.group(2)} without"
                   " loads")
    return {"parasitics": source, "unannotated": int(unannotated.group(1)) if unannotated else None,
            "annotated": annotated, "pins": pins,
            "cells": cells, "macro": groups["Macro"][3], "gates": gates,
            "groups": {group: groups[group][3] for group in ("Sequential", "Combinational", "Clock") if group in groups}}


def number(value):
    return "-" if value is None else f"{value:.3f}"


# RECORD
# The corner is named from the kit's Liberty file names; a macro view without a corner in its name is listed apart.
def liberty_corner(liberty):
    tags = {}
    for name in liberty:
        found = re.search(r"_(TT|SS|FF)_", Path(name).name)
        tags.setdefault(found.group(1) if found else None, []).append(Path(name).name)
    named = sorted(tag for tag in tags if tag)
    corner = named[0] if len(named) == 1 else "not one corner (" + ", ".join(named or ["none named"]) + ")"
    return corner, tags.get(None, [])


def write_record(options, lines):
    record = options.out / "idle_power_record.txt"
    record.write_text("\n".join(lines) + "\n")
    print(f"Record written to {record}")


def main():
    options = arguments()
    options.out.mkdir(parents=True, exist_ok=True)
    liberty = options.liberty.split()
    model_liberty = options.model_liberty.split()
    for path in [options.netlist, options.odb, options.spef] + [Path(name) for name in liberty + model_liberty]:
        if path is not None and not path.is_file():
            print(f"idle_power: FAIL: cannot read {path}")
            return 1
    if options.netlist is None and options.odb is None:
        print("idle_power: FAIL: give a netlist, a database or both")
        return 1
    corner, untagged = liberty_corner(liberty)
    if corner != options.corner:
        print(f"idle_power: FAIL: the standard-cell Liberty files are of corner {corner}, not {options.corner}")
        return 1

    # A copy's bench reads its own cases only when told with +cases; without it, it reads the project's.
    design = options.sources.resolve()
    cases = design / CASES
    for path in (design / BENCH, design / MACRO_MODEL, cases):
        if not path.exists():
            print(f"idle_power: FAIL: cannot read {path}")
            return 1
    cases_argument = []
    if design != ROOT:
        if '"cases=%s"' not in (design / BENCH).read_text():
            print(f"idle_power: FAIL: the bench {design / BENCH} takes no +cases, so it would read {ROOT / CASES}")
            return 1
        cases_argument = [f"+cases={cases}"]

    try:
        # Windows, from the case files
        workload = workload_window(cases, options.workload_case, options.workload_cycles)
        ports_down, idle = idle_window(cases, options.idle_case, options.settle_cycles)

        # Netlist simulation
        options.build.mkdir(parents=True, exist_ok=True)
        options.netlist_used = options.netlist or write_netlist(options.odb, options.build)
        models = cell_models(model_liberty, options.netlist_used, options.build)
        binary = build_bench(options.netlist_used, models, options.build, design)
        verdicts = {}
        dumps = {}
        pulses = {}
        for case, window in ((options.workload_case, workload), (options.idle_case, idle)):
            verdicts[case] = bench_run(binary, case, options.out, cases_argument)
            raw = bench_run(binary, case, options.out, cases_argument, window)
            dumps[case] = options.out / f"{case}_clean.vcd"
            pulses[case] = clean_dump(raw, dumps[case])
            raw.unlink()

        # Power from each dump
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            power = {case: pool.submit(power_session, options, dump, case) for case, dump in dumps.items()}
            power = {case: future.result() for case, future in power.items()}
    except Unmeasured as problem:
        print(f"idle_power: not measured: {problem}")
        print("IDLE POWER FAIL")
        write_record(options, ["Idle power ratio", f"netlist: {options.netlist or '-'}", f"database: {options.odb or '-'}",
                               f"not measured: {problem}", "IDLE POWER FAIL"])
        return 1

    # REPORT
    problems = []
    print(f"Netlist simulated: {options.netlist_used}")
    print(f"Bench {design / BENCH}, cases {cases}")
    for case in power:
        unannotated = power[case]["unannotated"]
        if options.spef and unannotated is None:
            problems.append(f"{case}: the power session gave no parasitic annotation report")
        elif options.spef and unannotated:
            problems.append(f"{case}: the SPEF leaves {unannotated} drivers without parasitics, "
                            "so it is not the extraction of this netlist")
    print(f"Power analysis on: {options.odb or options.netlist_used}, corner {corner}"
          f"{', ' + ', '.join(untagged) + ' without a corner in its name' if untagged else ''}, "
          f"parasitics: {power[options.workload_case]['parasitics']}")
    activity = {case: f"{dumps[case]} (dsp cycles {window[0]} to {window[1]}, case {case}, bench {verdicts[case][0]})"
                for case, window in ((options.workload_case, workload), (options.idle_case, idle))}
    for case in activity:
        print(f"Activity of {case}: {activity[case]}")
    if options.spef is None and options.odb is None:
        print("Note: no parasitics, so switching power counts pin capacitance alone.")
    print()
    print(f"{'run':10} {'dsp cycles':>13} {'length':>7} {'bench':>6} {'annotated pins':>20} "
          f"{'cells mW':>9} {'int mW':>8} {'sw mW':>8} {'leak mW':>8} {'macros mW':>10}")
    for case, window in ((options.workload_case, workload), (options.idle_case, idle)):
        figures = power[case]
        verdict, _ = verdicts[case]
        internal, switching, leakage, total = figures["cells"]
        share = 100.0 * figures["annotated"] / figures["pins"] if figures["pins"] else 0.0
        print(f"{case:10} {window[0]:>6}-{window[1]:<6} {window[1] - window[0] + 1:>7} {verdict:>6} "
              f"{figures['annotated']:>7}/{figures['pins']:<7} {share:4.1f}% "
              f"{total * 1e3:9.3f} {internal * 1e3:8.3f} {switching * 1e3:8.3f} {leakage * 1e3:8.4f} "
              f"{figures['macro'] * 1e3:10.3f}")
        if verdict != "PASS":
            problems.append(f"the bench fails the {case} case on this netlist")
        if share < options.min_annotated_pct:
            problems.append(f"{case}: {share:.1f}% of pins annotated, under {options.min_annotated_pct:.0f}%")
    for case, window in ((options.workload_case, workload), (options.idle_case, idle)):
        split = ", ".join(f"{group.lower()} {value * 1e3:.3f} mW" for group, value in power[case]["groups"].items())
        print(f"{case}: dumped from {window[0] * PERIOD_NS - EDGE_OFFSET_NS:.2f} ns to "
              f"{(window[1] + 1) * PERIOD_NS - EDGE_OFFSET_NS:.2f} ns; {split}")
    words = verdicts[options.workload_case][1]
    print(f"Workload throughput on the netlist: {'none printed' if words is None else f'{words:.4f} words per cycle'}")
    print(f"Both ports down from dsp cycle {ports_down[0]} to {ports_down[1]}; the idle window starts "
          f"{options.settle_cycles} cycles later.")
    if words is None or words < 0.999:
        problems.append("the workload run does not sustain one word per cycle")

    # Every gate must run on every edge of the workload window. Over the idle window a gate either runs on
    # every edge or stays closed, and at least one stays closed. The timer's own figure at each gate output
    # is shown beside the dump's, in the same unit.
    print()
    print(f"{'branch gate, pulses per cycle':52} {'workload':>9} {'timer':>7} {'idle':>9} {'timer':>7}")
    stopped = 0
    timer_differs = False
    for gate in sorted(pulses[options.workload_case]):
        busy = pulses[options.workload_case][gate] / (workload[1] - workload[0] + 1)
        quiet = pulses[options.idle_case].get(gate, -1) / (idle[1] - idle[0] + 1)
        timer = [power[case]["gates"].get(gate) for case in (options.workload_case, options.idle_case)]
        timer = [None if value is None else value * PERIOD_NS * 1e-9 / 2.0 for value in timer]
        print(f"{gate:52} {busy:9.3f} {number(timer[0]):>7} {quiet:9.3f} {number(timer[1]):>7}")
        for dumped, timed in ((busy, timer[0]), (quiet, timer[1])):
            if timed is None or abs(timed - dumped) > 0.02:
                timer_differs = True
        if abs(busy - 1.0) > 1e-9:
            problems.append(f"{gate} does not pulse on every edge of the workload window")
        if quiet == 0.0:
            stopped += 1
        elif abs(quiet - 1.0) > 1e-9:
            problems.append(f"{gate} opens or closes inside the idle window")
    if not stopped:
        problems.append("no branch gate stays closed over the idle window, so idle gating has not acted")
    if timer_differs:
        print("Note: the timer's clock activity at some gate outputs differs from the dump's.")

    full = power[options.workload_case]["cells"][3]
    quiet = power[options.idle_case]["cells"][3]
    ratio = None
    print()
    if full <= 0.0:
        problems.append("the workload's standard-cell power is not positive")
    else:
        ratio = 100.0 * quiet / full
        print(f"Standard-cell power: workload {full * 1e3:.3f} mW, port down {quiet * 1e3:.3f} mW")
        print(f"FIGURE idle_power_ratio_pct {ratio:.2f}")
        if ratio > options.limit_pct:
            problems.append(f"idle ratio {ratio:.2f}% over {options.limit_pct:.0f}%")

    for problem in problems:
        print(f"idle_power: {problem}")
    verdict = "IDLE POWER FAIL" if problems else "IDLE POWER PASS"
    print(verdict)
    write_record(options, [
        "Idle power ratio",
        f"netlist simulated: {options.netlist_used}",
        f"bench: {design / BENCH}, cases: {cases}",
        f"power analysis on: {options.odb or options.netlist_used}, parasitics: {power[options.workload_case]['parasitics']}",
        f"corner: {corner} (standard-cell Liberty files)" + (f", with {', '.join(untagged)}" if untagged else ""),
        f"activity, full load: {activity[options.workload_case]}",
        f"activity, port down: {activity[options.idle_case]}",
        f"standard-cell power, full load: {full * 1e3:.3f} mW",
        f"standard-cell power, port down: {quiet * 1e3:.3f} mW",
        f"idle ratio: {'-' if ratio is None else f'{ratio:.2f}%'} (limit {options.limit_pct:g}%)",
    ] + [f"problem: {problem}" for problem in problems] + [verdict])
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
