import argparse
import re

# The frozen check of signoff/shrx_eco1.toml compares the ECO's final database with the released one, and
# its exceptions are cell names of the released database, which a rebuild of release 1.0 can change. This
# script writes them from the stage's own lists into a TOML file that the configuration includes: the cells
# that the edit removed (the placement item sees them as removed) and the registers that it added (the
# clock_tree item sees them as new sinks). Released cells that the stage buffered or resized keep their
# places and are not excepted; the check fails on an exception that matches no change.

KNOWN_RELEASED = {
    "buffered": re.compile(r"^\S+ \S+ buffered: "),
    "resized": re.compile(r"^\S+ \S+ resized to \S+ in place by the repair: "),
}


# One Tcl list a line, as the edit step reads it: braced words or bare ones.
def tcl_words(line):
    words = re.findall(r"\{([^{}]*)\}|(\S+)", line)
    return [braced or bare for braced, bare in words]


def read_patch(path):
    removed = []
    registers = []
    with open(path) as patch:
        for number, line in enumerate(patch, 1):
            words = tcl_words(line)
            if not words:
                continue
            if words[0] == "remove":
                if len(words) != 2:
                    raise SystemExit(f"eco1-frozen: {path}:{number}: a remove line names one cell")
                removed.append(words[1])
            elif words[0] == "register":
                if len(words) != 6:
                    raise SystemExit(f"eco1-frozen: {path}:{number}: a register line has six words")
                registers.append(words[1])
    return removed, registers


def read_released(paths):
    kinds = {kind: set() for kind in KNOWN_RELEASED}
    for path in paths:
        with open(path) as released:
            for number, line in enumerate(released, 1):
                line = line.strip()
                if not line:
                    continue
                for kind, pattern in KNOWN_RELEASED.items():
                    if pattern.match(line):
                        kinds[kind].add(line.split()[0])
                        break
                else:
                    raise SystemExit(f"eco1-frozen: {path}:{number}: a released cell touched in a way that has no "
                                     f"exception rule yet: {line}")
    return kinds


def toml_list(names):
    return "".join(f'  "{name}",\n' for name in names)


def main():
    parser = argparse.ArgumentParser(description="Write the frozen exceptions of the ECO's sign-off")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--released", required=True, nargs="+", help="the stage's eco1_*_released.txt lists")
    parser.add_argument("--database", required=True, help="the database that the lists describe")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    removed, registers = read_patch(args.patch)
    if not removed or not registers:
        raise SystemExit(f"eco1-frozen: {args.patch} removes {len(removed)} cells and adds {len(registers)} "
                         "registers; release 1.1 does both")
    for name in removed + registers:
        if '"' in name or "\\" in name:
            raise SystemExit(f"eco1-frozen: {name} cannot stand in a TOML string as it is")
    duplicates = set(removed) & set(registers)
    if duplicates or len(set(removed)) != len(removed) or len(set(registers)) != len(registers):
        raise SystemExit(f"eco1-frozen: names repeat in {args.patch}")
    released = read_released(args.released)

    with open(args.out, "w") as out:
        out.write(f"# Written by eco/eco1_frozen.py for {args.database}\n")
        out.write(f"# from {args.patch} and {' '.join(args.released)}.\n")
        out.write(f"# Not excepted: {len(released['buffered'])} released drivers buffered and "
                  f"{len(released['resized'])} resized in place, which keep their places.\n")
        out.write("[frozen]\nexcept = [\n")
        out.write(f"  # REMOVED CELLS OF THE REPLACED CONES ({len(removed)})\n")
        out.write(toml_list(removed))
        out.write(f"  # ADDED ROUND-BIT REGISTERS ({len(registers)})\n")
        out.write(toml_list(registers))
        out.write("]\n")
    print(f"ECO1 FROZEN {len(removed)} removed cells and {len(registers)} added registers excepted; "
          f"{len(released['buffered'])} buffered and {len(released['resized'])} resized released cells not")
    print("ECO1 FROZEN written")


if __name__ == "__main__":
    main()
