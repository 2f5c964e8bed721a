import argparse
import re

# A copy of an extraction without the nets that an ECO changed or removed, so that the timer keeps the
# extraction for every other net and estimates the listed ones. Names are compared without escapes, since
# the extraction escapes the dots and dollar signs that the database writes plainly.


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, nargs="+", help="files with one database net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    left_out = set()
    for path in args.nets:
        with open(path) as handle:
            left_out.update(plain(line.strip()) for line in handle if line.strip())

    # NAMES AND THE PINS OF LEFT-OUT NETS
    names = {}
    left_out_ids = set()
    left_out_pins = set()
    in_map = False
    net = None
    with open(args.spef) as source:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = plain(match.group(2))
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                net = line.split()[1]
                if names.get(net, plain(net)) in left_out:
                    left_out_ids.add(net)
            elif line.startswith(("*I ", "*P ")) and net in left_out_ids:
                left_out_pins.add(line.split()[1])

    # COPY
    # A coupling capacitor to a node of a left-out net is kept as a capacitor to ground, since the other
    # node is no longer in the extraction.
    dropped = kept = grounded = 0
    skipping = False
    section = None
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                skipping = line.split()[1] in left_out_ids
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if line.startswith(("*CONN", "*CAP", "*RES", "*END", "*D_NET")):
                section = line.split()[0]
            fields = line.split()
            if not skipping and section == "*CAP" and len(fields) == 4:
                for other, own in ((2, 1), (1, 2)):
                    if fields[other] in left_out_pins or fields[other].split(":")[0] in left_out_ids:
                        line = f"{fields[0]} {fields[own]} {fields[3]}\n"
                        grounded += 1
                        break
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"SPEF {kept} nets kept, {dropped} left out of {len(left_out)} listed, {grounded} coupling capacitors grounded")
    if left_out and not dropped:
        raise SystemExit("SPEF none of the listed nets is in the extraction: the names do not match")


if __name__ == "__main__":
    main()
