import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "clock_tree_latency.tcl"
SESSION_TIMEOUT_S = 1800


class Unmeasured(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew of the fast domains.")
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--spef", type=Path, help="parasitics of a routed database; placement estimate without")
    parser.add_argument("--slow-liberty", required=True, help="space-separated Liberty files of the slow corner")
    parser.add_argument("--fast-liberty", required=True, help="space-separated Liberty files of the fast corner")
    parser.add_argument("--modes", nargs="+", default=["func", "capture"])
    parser.add_argument("--clocks", nargs="+", default=["dsp_clk", "tone_clk"])
    parser.add_argument("--skew-limit-ps", type=float, default=80.0)
    parser.add_argument("--insertion-limit-ps", type=float, default=350.0)
    parser.add_argument("--wire-layer", default="M5", help="layer of the clock wires in a placement estimate")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "power" / "clock_tree")
    parser.add_argument("--jobs", type=int, default=2)
    return parser.parse_args()


# SESSIONS
def run_session(options, mode, corner, liberty):
    name = f"{mode}_{corner}"
    table = options.out / f"{name}.tsv"
    log = options.out / f"{name}.log"
    table.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "CLOCK_TREE_ODB": str(options.odb),
        "CLOCK_TREE_SPEF": str(options.spef) if options.spef else "",
        "CLOCK_TREE_LIBERTY": liberty,
        "CLOCK_TREE_MODE": mode,
        "CLOCK_TREE_CLOCKS": " ".join(options.clocks),
        "CLOCK_TREE_OUT": str(table),
        "CLOCK_TREE_WIRE_LAYER": options.wire_layer,
    })
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(SESSION)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Unmeasured(f"{name}: openroad ran past {SESSION_TIMEOUT_S} s, see {log}")
    except FileNotFoundError:
        raise Unmeasured(f"{name}: openroad is not installed")
    text = log.read_text()
    errors = [line.strip() for line in text.splitlines() if line.startswith("CLOCK_TREE ERROR")]
    if result.returncode != 0 or errors or not table.exists():
        detail = errors[0] if errors else f"openroad exited with {result.returncode}"
        raise Unmeasured(f"{name}: {detail}, see {log}")
    unannotated = re.search(r"^ANNOTATION unannotated (\d+) floating (\d+)", text, re.MULTILINE)
    return mode, corner, table, unannotated.groups() if unannotated else None


def read_table(path):
    parasitics = None
    stages = []
    sinks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "# parasitics":
            parasitics = fields[1]
        elif fields[0] == "stage" and len(fields) == 7:
            stages.append(fields[1:])
        elif fields[0] == "sink" and len(fields) == 8:
            clock, branch, gate, kind, pin, late, early = fields[1:]
            sinks.append((clock, branch, gate, kind, pin, float(late), float(early)))
        else:
            raise Unmeasured(f"{path} line {number} is not understood: {line}")
    if parasitics is None:
        raise Unmeasured(f"{path} does not say where its parasitics came from")
    return parasitics, stages, sinks


# FIGURES
# Latencies are the late arrivals at the sinks' rising clock edges, with the constraints' 5% derate. The
# controller's own flops sit ahead of the select and clock only the gate enables, so they count for the
# insertion delay but not for the skew between the branches.
def domain_figures(clock, stages, sinks):
    rows = []
    domain = [sink for sink in sinks if sink[0] == clock]
    if not domain:
        raise Unmeasured(f"no register or macro clock pin found for {clock}")
    gate_arrival = {stage[2]: float(stage[3]) for stage in stages if stage[0] == clock and stage[1] == "gate"}
    gate_buffers = {stage[2]: int(stage[5]) for stage in stages if stage[0] == clock and stage[1] == "gate"}
    branches = sorted({(sink[1], sink[2]) for sink in domain}, key=lambda entry: (entry[0] != "controller", entry[1]))
    for branch, gate in branches:
        members = [sink for sink in domain if sink[1] == branch]
        latencies = [sink[5] for sink in members]
        rows.append({
            "branch": branch,
            "registers": sum(1 for sink in members if sink[3] == "register"),
            "macros": sum(1 for sink in members if sink[3] == "macro"),
            "gate_ps": gate_arrival.get(gate),
            "buffers": gate_buffers.get(gate),
            "min_ps": min(latencies),
            "max_ps": max(latencies),
        })
    branch_latencies = [sink[5] for sink in domain if sink[1] != "controller"]
    if not branch_latencies:
        raise Unmeasured(f"no sink found behind the branch gates of {clock}")
    select = [float(stage[3]) for stage in stages if stage[0] == clock and stage[1] == "select"]
    latest = max(domain, key=lambda sink: sink[5])
    earliest = min((sink for sink in domain if sink[1] != "controller"), key=lambda sink: sink[5])
    skew = max(branch_latencies) - min(branch_latencies)
    return rows, select[0] if select else None, latest, earliest, skew


def number(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    options = arguments()
    options.out.mkdir(parents=True, exist_ok=True)
    if not options.odb.is_file():
        print(f"clock_tree_report: FAIL: cannot read the database {options.odb}")
        return 1
    if options.spef and not options.spef.is_file():
        print(f"clock_tree_report: FAIL: cannot read the SPEF {options.spef}")
        return 1
    corners = {"slow": options.slow_liberty, "fast": options.fast_liberty}
    for corner, liberty in corners.items():
        if not liberty.split():
            print(f"clock_tree_report: FAIL: no Liberty files for the {corner} corner")
            return 1

    # One session for each mode and corner, so that only one corner's Liberty is loaded at a time
    sessions = [(mode, corner) for mode in options.modes for corner in corners]
    results = {}
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_session, options, mode, corner, corners[corner]) for mode, corner in sessions]
        for future in futures:
            try:
                mode, corner, table, unannotated = future.result()
                results[(mode, corner)] = (table, unannotated)
            except Unmeasured as problem:
                problems.append(str(problem))

    print(f"Database {options.odb}")
    print(f"Limits: skew {options.skew_limit_ps:.0f} ps, insertion delay {options.insertion_limit_ps:.0f} ps")
    print("Latencies are late rising arrivals from the clock port, with the constraints' derates. Skew counts the")
    print("sinks behind the branch gates, and insertion delay every sink, the controller's own flops included.")
    misses = []
    for mode, corner in sessions:
        if (mode, corner) not in results:
            continue
        try:
            table, unannotated = results[(mode, corner)]
            parasitics, stages, sinks = read_table(table)
            if unannotated is not None:
                parasitics += (f", {unannotated[0]} drivers with loads and no parasitics, {unannotated[1]} without"
                               " loads")
        except Unmeasured as problem:
            problems.append(str(problem))
            continue
        print()
        print(f"Mode {mode}, {corner} corner, parasitics from {parasitics}")
        print(f"  {'clock':9} {'branch':56} {'regs':>5} {'macros':>6} {'bufs':>5} {'gate ps':>8} {'min ps':>8} {'max ps':>8}")
        for clock in options.clocks:
            try:
                rows, select, latest, earliest, skew = domain_figures(clock, stages, sinks)
                insertion = latest[5]
            except Unmeasured as problem:
                problems.append(f"{mode}_{corner}: {problem}")
                continue
            for row in rows:
                print(f"  {clock:9} {row['branch']:56} {row['registers']:5d} {row['macros']:6d} "
                      f"{number(row['buffers'], 0):>5} {number(row['gate_ps']):>8} "
                      f"{number(row['min_ps']):>8} {number(row['max_ps']):>8}")
            verdict_insertion = "ok" if insertion <= options.insertion_limit_ps else "OVER"
            verdict_skew = "ok" if skew <= options.skew_limit_ps else "OVER"
            print(f"  {clock:9} select output {number(select)} ps, insertion {insertion:.1f} ps {verdict_insertion}, "
                  f"skew {skew:.1f} ps {verdict_skew}")
            print(f"  {'':9} latest {latest[4]} ({latest[5]:.1f} ps), earliest behind a gate {earliest[4]} ({earliest[5]:.1f} ps)")
            if verdict_insertion != "ok":
                misses.append(f"{mode} {corner} {clock}: insertion {insertion:.1f} ps over {options.insertion_limit_ps:.0f} ps")
            if verdict_skew != "ok":
                misses.append(f"{mode} {corner} {clock}: skew {skew:.1f} ps over {options.skew_limit_ps:.0f} ps")

    print()
    for problem in problems:
        print(f"clock_tree_report: not measured: {problem}")
    for miss in misses:
        print(f"clock_tree_report: limit missed: {miss}")
    if problems or misses:
        print("CLOCK TREE FAIL")
        return 1
    print("CLOCK TREE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
