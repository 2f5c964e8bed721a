import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_logic  # noqa: E402

WIDTH = 1024
SEED = "eco1"
PREFIX = "eco1_"


def arguments():
    parser = argparse.ArgumentParser(description="Changed registers and the patch of release 1.1")
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released routed database")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def instance_of(endpoint):
    return endpoint.rsplit("/", 1)[0] if "/" in endpoint else endpoint


# EQUIVALENCE BY ABC
# Both sides are written as combinational networks over the same cut points, one output per pair, and ABC's
# cec proves them, a group of pairs at a time. ABC names some failing outputs of a failed run, which are
# taken out before the group runs again. A run that ends in anything but a proof or named failures stops
# the script.
def prove(pairs, left, right, folder, label, group_of):
    os.makedirs(folder, exist_ok=True)
    groups = {}
    for name in pairs:
        groups.setdefault(group_of(name), []).append(name)
    failed = []
    runs = 0
    for group in sorted(groups):
        pending = sorted(groups[group])
        while pending:
            runs += 1
            if runs > 5000:
                raise SystemExit(f"eco1-cones: {label} needs more than 5000 runs of ABC")
            outputs_left = [(n, pairs[n][0]) for n in pending]
            outputs_right = [(n, pairs[n][1]) for n in pending]
            inputs = left.support([net for _, net in outputs_left]) | right.support([net for _, net in outputs_right])
            left_file = os.path.join(folder, f"{label}_left.blif")
            right_file = os.path.join(folder, f"{label}_right.blif")
            netlist_logic.write_blif(left_file, left, outputs_left, inputs)
            netlist_logic.write_blif(right_file, right, outputs_right, inputs)
            result = subprocess.run(["yosys-abc", "-c", f"cec -T 3000 -C 1000000 {left_file} {right_file}"],
                                    capture_output=True, text=True)
            text = result.stdout + result.stderr
            with open(os.path.join(folder, f"{label}_abc.log"), "a") as log:
                log.write(f"group {group}, {len(pending)} pairs\n")
                log.write("\n".join(line[:300] for line in text.splitlines()) + "\n")
            if "Networks are equivalent" in text:
                break
            match = re.search(r"Verification failed for at least \d+ outputs:(.*)", text)
            by_blif_name = {netlist_logic._blif_name(n): n for n in pending}
            named = [by_blif_name[n] for n in (match.group(1).split() if match else []) if n in by_blif_name]
            if "NOT EQUIVALENT" not in text or not named:
                raise SystemExit(f"eco1-cones: ABC did not decide {label} group {group}, see {folder}")
            failed.extend(named)
            pending = [n for n in pending if n not in named]
    return failed, runs


def instances(logic, gates):
    return {logic.gates[gate][0].name for gate in gates}


# REGISTER CORRESPONDENCE
# Synthesis can name a register otherwise when the RTL around it changes: a register array is mapped as
# words of another width (u_mimo_update.step[1][0] of one netlist is another entry than in the other), and
# the cell type in the name follows the logic in front of it ($_SDFF_ or $_SDFFE_). Registers are therefore
# paired by the logic at their inputs, with the same random words on equally named cut points:
#  - a patched register whose input logic matches no register of its own name takes the name of a released
#    register whose input gives the same words, until no more pair so;
#  - the rest, whose logic has changed, pair with the released register of the same signal (the name without
#    indices and cell type) whose words differ least, if they differ in less than a quarter of them.
# ABC later proves the input of every register that pairs by equal words, which proves those pairs too.
def signal_of(register):
    return re.sub(r"\[\d+\]", "[*]", register.split("$")[0])


def correspond(released, released_values, netlist, cells):
    mask = (1 << WIDTH) - 1
    released_inputs = {}
    for name, net in released.endpoints.items():
        register = instance_of(name)
        instance = released.netlist.instances.get(register)
        if name.endswith("/D") and instance is not None and cells[instance.master].sequential:
            released_inputs[register] = released_values.get(net, 0)
    by_value = {}
    for register, value in released_inputs.items():
        if value not in (0, mask):
            by_value.setdefault(value, []).append(register)
    original = {name: name for name in netlist.instances}
    renamed = {}
    for round_number in range(40):
        logic = netlist_logic.Logic(netlist, cells)
        values = logic.simulate(WIDTH, SEED)
        current = {}
        for name, instance in netlist.instances.items():
            if cells.get(instance.master) is not None and cells[instance.master].sequential and \
                    f"{name}/D" in logic.endpoints:
                current[name] = values.get(logic.endpoints[f"{name}/D"], 0)
        settled = {name for name, value in current.items() if released_inputs.get(name) == value}
        moves = {}
        claimed = set(settled)
        for name in sorted(set(current) - settled):
            options = [other for other in by_value.get(current[name], []) if other not in claimed]
            if options:
                moves[name] = options[0]
                claimed.add(options[0])
        if not moves:
            free = sorted(set(released_inputs) - claimed)
            distances = {}
            pairs = []
            for name in sorted(set(current) - settled):
                for other in free:
                    if signal_of(other) == signal_of(name):
                        distance = bin(current[name] ^ released_inputs[other]).count("1")
                        if distance < WIDTH // 4:
                            pairs.append((distance, other != name, name, other))
            taken = set()
            for distance, differs, name, other in sorted(pairs):
                if name in taken or other in claimed:
                    continue
                taken.add(name)
                claimed.add(other)
                others = [d for d, _, n, o in pairs if n == name and o != other]
                distances[other] = (original[name], distance, min(others) if others else None)
                if differs:
                    moves[name] = other
            if not moves:
                return logic, renamed, distances
        targets = set(moves.values())
        instances = {}
        new_original = {}
        for name, instance in netlist.instances.items():
            if name in moves:
                new_name = moves[name]
                renamed[original[name]] = new_name
            elif name in targets:
                new_name = PREFIX + "unmatched_" + original[name]
            else:
                new_name = name
            if new_name in instances:
                raise SystemExit(f"eco1-cones: two patched registers take the name {new_name}")
            instance.name = new_name
            new_original[new_name] = original[name]
            instances[new_name] = instance
        netlist.instances = instances
        original = new_original
    raise SystemExit("eco1-cones: the register correspondence does not settle in 40 rounds")


def main():
    args = arguments()
    os.makedirs(args.out, exist_ok=True)
    cells = netlist_logic.read_liberty(args.liberty)
    released = netlist_logic.Logic(netlist_logic.Netlist(args.released), cells)
    patched_netlist = netlist_logic.Netlist(args.patched)
    layout = netlist_logic.Logic(netlist_logic.Netlist(args.layout), cells)
    released_values = released.simulate(WIDTH, SEED)
    patched, renamed, distances = correspond(released, released_values, patched_netlist, cells)

    # ENDPOINTS OF THE TWO SYNTHESES
    # Random words on equally named cut points tell most endpoints apart; an endpoint whose words agree is
    # equal when its logic has the same structure (gate names, sizes and Vt aside), and is proved by ABC
    # otherwise.
    patched_values = patched.simulate(WIDTH, SEED)
    released_shape = released.structure()
    patched_shape = patched.structure()

    status = {}
    undecided = {}
    for name in sorted(set(released.endpoints) | set(patched.endpoints)):
        if name not in patched.endpoints:
            status[name] = "removed"
            continue
        if name not in released.endpoints:
            status[name] = "added"
            continue
        old, new = released.endpoints[name], patched.endpoints[name]
        if released_values.get(old, 0) != patched_values.get(new, 0):
            status[name] = "changed"
        elif released_shape.get(old) == patched_shape.get(new):
            status[name] = "same structure"
        else:
            undecided[name] = (old, new)
    refuted, endpoint_runs = prove(undecided, released, patched, os.path.join(args.out, "abc"), "endpoints",
                                   lambda name: re.sub(r"\[\d+\]", "[*]", name))
    for name in refuted:
        status[name] = "changed (proved by ABC)"
    for name in undecided:
        status.setdefault(name, "proved equal by ABC")

    changed = sorted(n for n, s in status.items() if s.startswith("changed"))
    added = sorted(n for n, s in status.items() if s == "added")
    removed = sorted(n for n, s in status.items() if s == "removed")
    unchanged = sorted(n for n, s in status.items() if s in ("same structure", "proved equal by ABC"))
    if removed:
        raise SystemExit(f"eco1-cones: endpoints of the released netlist missing in the patched one: {removed[:10]}")
    for name in changed + added:
        instance = patched.netlist.instances.get(instance_of(name))
        if instance is None or not cells[instance.master].sequential:
            raise SystemExit(f"eco1-cones: {name} changed but is not a register input; only registers may change")
        if name in changed and not name.endswith("/D"):
            raise SystemExit(f"eco1-cones: {name} changed; only the data inputs of registers may change")
    added_inputs = [name for name in added if name.endswith("/D")]

    # CONES
    old_cone = released.cone([released.endpoints[n] for n in changed])
    old_kept = old_cone & released.cone([released.endpoints[n] for n in unchanged])
    new_cone = patched.cone([patched.endpoints[n] for n in changed + added_inputs])
    new_shared = new_cone & patched.cone([patched.endpoints[n] for n in unchanged])

    # PATCH AGAINST THE LAYOUT
    # Every net of the new cones is looked up among the layout's nets by its random words; a candidate that
    # ABC proves equal is used as it stands, so the patch holds only logic that the layout lacks. Constant
    # words are not looked up, as a tie cell far away would be a poor driver.
    layout_values = layout.simulate(WIDTH, SEED)
    mask = (1 << WIDTH) - 1
    by_value = {}
    for net, (kind, data) in sorted(layout.driver.items()):
        if kind in ("gate", "cut") and layout_values.get(net) not in (None, 0, mask):
            by_value.setdefault(layout_values[net], []).append(net)

    added_registers = sorted({instance_of(n) for n in added})
    new_register_nets = {}
    for register in added_registers:
        for pin, net in patched.netlist.instances[register].pins.items():
            if pin in cells[patched.netlist.instances[register].master].outputs:
                new_register_nets[patched.resolve(net)] = register

    # Old-cone drivers are the last choice, so that a match keeps as little of the old logic as it can.
    layout_changed_nets = [layout.endpoints[n] for n in changed if n in layout.endpoints]
    missing = [n for n in changed if n not in layout.endpoints]
    if missing:
        raise SystemExit(f"eco1-cones: changed endpoints missing in the layout: {missing[:10]}")
    layout_old_cone = layout.cone(layout_changed_nets)

    def preference(net):
        kind, data = layout.driver[net]
        buffer = kind == "gate" and len(layout.gates[data][4]) == 1 and \
            layout.gates[data][3].strip() == list(layout.gates[data][4])[0]
        return (kind == "gate" and data in layout_old_cone, buffer, net)

    candidates = {}
    for gate in sorted(new_cone):
        net = patched.gates[gate][2]
        if net in new_register_nets:
            continue
        options = by_value.get(patched_values.get(net))
        if options:
            candidates[net] = sorted(options, key=preference)[0]
    pairs = {f"pair{index}": (layout_net, net) for index, (net, layout_net) in enumerate(sorted(candidates.items()))}
    not_equal, match_runs = prove(pairs, layout, patched, os.path.join(args.out, "abc"), "matches",
                                  lambda name: int(name[4:]) // 200)
    matched = {pairs[k][1]: pairs[k][0] for k in pairs if k not in not_equal}

    # Needed patch gates, from each changed register input back to cut points and matched nets
    patch_gates = set()
    references = {}
    stack = [patched.endpoints[n] for n in changed + added_inputs]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        kind, data = patched.driver.get(net, ("const", 0))
        if net in new_register_nets:
            references[net] = {"new": PREFIX + "q_" + new_register_nets[net]}
        elif kind == "cut":
            if data not in layout.cut_nets:
                raise SystemExit(f"eco1-cones: cut point {data} of the new logic is not in the layout")
            references[net] = layout_reference(layout, layout.cut_nets[data])
        elif net in matched:
            references[net] = layout_reference(layout, matched[net])
        elif kind == "const" or net.startswith("1'b"):
            value = 1 if net == "1'b1" else 0 if net == "1'b0" else data
            references[net] = {"constant": value}
        else:
            patch_gates.add(data)
            references[net] = {"new": PREFIX + net}
            stack.extend(patched.gates[data][4].values())

    patch_instances = sorted(instances(patched, patch_gates))
    patch_cells = []
    for name in patch_instances:
        instance = patched.netlist.instances[name]
        pins = {}
        for pin, net in sorted(instance.pins.items()):
            net = patched.resolve(net)
            if net not in references:
                # an output of a multi-output cell that no needed net reads stays open
                continue
            pins[pin] = references[net]
        patch_cells.append({"name": PREFIX + name, "master": instance.master, "pins": pins})

    # The new registers take the clock and the chain place of the register whose input logic they share
    # most, which is the step register of their own entry.
    register_cones = {}
    for name in unchanged:
        register = instance_of(name)
        if name.endswith("/D") and cells[patched.netlist.instances[register].master].sequential:
            register_cones[register] = instances(patched, patched.cone([patched.endpoints[name]]))
    new_registers = []
    for register in added_registers:
        instance = patched.netlist.instances[register]
        cone = instances(patched, patched.cone([patched.endpoints[f"{register}/D"]]))
        best = max(sorted(register_cones), key=lambda other: len(cone & register_cones[other]))
        if not cone & register_cones[best]:
            raise SystemExit(f"eco1-cones: no register shares input logic with {register}")
        if patched.endpoints[f"{register}/CLK"] != patched.endpoints[f"{best}/CLK"]:
            raise SystemExit(f"eco1-cones: {register} and {best} have different clocks in the patched netlist")
        output = next(pin for pin in instance.pins if pin in cells[instance.master].outputs)
        new_registers.append({
            "name": register,
            "master": instance.master,
            "d": references[patched.endpoints[f"{register}/D"]],
            "output": output,
            "q": PREFIX + "q_" + register,
            "reference": best,
            "shared_cells": len(cone & register_cones[best]),
        })

    changed_inputs = [{"instance": instance_of(n), "pin": n.rsplit("/", 1)[1],
                       "net": references[patched.endpoints[n]]} for n in changed]

    # LAYOUT CELLS TO REMOVE
    # Cells of the layout's old cones that no unchanged endpoint and no matched net reads.
    keep_nets = [net for name, net in layout.endpoints.items() if name not in set(changed)]
    keep_nets += [matched[net] for net in matched if references.get(net, {}).get("layout") is not None]
    layout_kept = layout.cone(keep_nets)
    layout_removed_gates = layout_old_cone - layout_kept
    removed_instances = instances(layout, layout_removed_gates)
    changed_set = {(instance_of(n), n.rsplit("/", 1)[1]) for n in changed}
    for gate in layout_removed_gates:
        for load, pin in layout.loads.get(layout.gates[gate][2], []):
            if pin is None and "/" in load:
                continue
            if load not in removed_instances and (load, pin) not in changed_set:
                raise SystemExit(f"eco1-cones: removed {gate} drives {load}/{pin}, which stays")
    for name in removed_instances:
        for pin, net in layout.netlist.instances[name].pins.items():
            base = pin.split("[")[0]
            if base in cells[layout.netlist.instances[name].master].outputs and \
                    layout.gates.get(f"{name}/{pin}") is None:
                raise SystemExit(f"eco1-cones: removed {name} has an output {pin} outside the logic graph")

    # REPORTS
    counts = {
        "registers renamed by synthesis, paired by equal input logic": len(set(renamed.values()) - set(distances)),
        "changed registers paired by nearest input logic": len(distances),
        "of these, under another name": len(set(renamed.values()) & set(distances)),
        "most words that differ in such a pair, of 1024": max((d for _, d, _ in distances.values()), default=0),
        "fewest words that differ from the next nearest": min((r for _, _, r in distances.values() if r is not None),
                                                               default="none"),
        "endpoints compared": len(status),
        "endpoints equal by structure": sum(1 for s in status.values() if s == "same structure"),
        "endpoints proved equal by ABC": sum(1 for s in status.values() if s == "proved equal by ABC"),
        "changed register inputs": len(changed),
        "changed registers": len({instance_of(n) for n in changed}),
        "added registers": len(added_registers),
        "old cone cells (released synthesis)": len(instances(released, old_cone)),
        "old cone cells also read by unchanged endpoints": len(instances(released, old_kept)),
        "new cone cells (patched synthesis)": len(instances(patched, new_cone)),
        "new cone cells also read by unchanged endpoints": len(instances(patched, new_shared)),
        "new cone nets matched to layout nets": len(matched),
        "candidate matches that ABC refuted": len(not_equal),
        "ABC runs (endpoints, matches)": f"{endpoint_runs}, {match_runs}",
        "patch cells inserted": len(patch_cells),
        "layout cells in the old cones": len(instances(layout, layout_old_cone)),
        "layout cells removed": len(removed_instances),
    }
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        for key, value in counts.items():
            summary.write(f"{key:52s} {value}\n")
        summary.write("\nchanged registers by group\n")
        groups = {}
        for name in changed:
            group = re.sub(r"\[\d+\]", "[*]", instance_of(name))
            groups[group] = groups.get(group, 0) + 1
        for group, count in sorted(groups.items()):
            summary.write(f"  {group:60s} {count}\n")
        summary.write("\nadded registers and the register whose clock and chain place they take\n")
        for register in new_registers:
            summary.write(f"  {register['name']}  {register['reference']}  ({register['shared_cells']} shared cells)\n")
    with open(os.path.join(args.out, "renamed.tsv"), "w") as table:
        table.write("patched register\treleased register\twords that differ\tnext nearest\n")
        for released_name, (patched_name, distance, runner_up) in sorted(distances.items()):
            table.write(f"{patched_name}\t{released_name}\t{distance}\t{runner_up}\n")
        for patched_name, released_name in sorted(renamed.items()):
            if released_name not in distances:
                table.write(f"{patched_name}\t{released_name}\t0\t\n")
    with open(os.path.join(args.out, "endpoints.tsv"), "w") as table:
        for name, value in sorted(status.items()):
            table.write(f"{name}\t{value}\n")
    write_patch(os.path.join(args.out, "patch.txt"), patch_cells, new_registers, changed_inputs,
                sorted(removed_instances))
    for key, value in counts.items():
        print(f"{key:52s} {value}")
    print("ECO1 CONES written")


# PATCH FILE
# One Tcl list a line, read by the edit step:
#   remove INSTANCE
#   net NAME
#   cell NAME MASTER
#   register NAME MASTER OUTPUT_PIN OUTPUT_NET REFERENCE_REGISTER
#   connect INSTANCE PIN new NET | instance INSTANCE PIN | port NAME | constant 0|1
#   input INSTANCE PIN ...       (an input of a kept register, with the same references)
# Instance and net names are the netlists' names; the edit step escapes them for the database.
def tcl_word(text):
    if any(character in text for character in "{}\\"):
        raise SystemExit(f"eco1-cones: name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def reference_words(reference):
    if "new" in reference:
        return ["new", reference["new"]]
    if "constant" in reference:
        return ["constant", str(reference["constant"])]
    if "port" in reference:
        return ["port", reference["port"]]
    return ["instance", reference["instance"], reference["pin"]]


def write_patch(path, cells, registers, inputs, removed):
    new_nets = set()
    lines = []
    for name in removed:
        lines.append(["remove", name])
    for cell in cells:
        lines.append(["cell", cell["name"], cell["master"]])
    for register in registers:
        lines.append(["register", register["name"], register["master"], register["output"], register["q"],
                      register["reference"]])
    for cell in cells:
        for pin, reference in cell["pins"].items():
            lines.append(["connect", cell["name"], pin] + reference_words(reference))
            if "new" in reference:
                new_nets.add(reference["new"])
    for register in registers:
        lines.append(["connect", register["name"], "D"] + reference_words(register["d"]))
        if "new" in register["d"]:
            new_nets.add(register["d"]["new"])
        new_nets.add(register["q"])
    for change in inputs:
        lines.append(["input", change["instance"], change["pin"]] + reference_words(change["net"]))
        if "new" in change["net"]:
            new_nets.add(change["net"]["new"])
    lines = [["net", net] for net in sorted(new_nets)] + lines
    with open(path, "w") as handle:
        for words in lines:
            handle.write(" ".join(tcl_word(word) for word in words) + "\n")


def layout_reference(layout, net):
    kind, data = layout.driver[net]
    if kind == "cut" and "/" not in data:
        return {"layout": net, "port": data}
    instance, pin = data.rsplit("/", 1)
    return {"layout": net, "instance": instance, "pin": pin}


if __name__ == "__main__":
    main()
