import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_logic  # noqa: E402
from eco1_cones import SEED, WIDTH, correspond, instance_of, prove  # noqa: E402

# The database after the ECO must compute what the patched synthesis computes: every output, register input
# and macro input of the synthesis is compared with the same point of the database's netlist, with registers
# and ports as cut points. Scan inputs and enables that only the database has are not compared, nor the scan
# outputs, which synthesis ties low and scan insertion rewires; the chains have their own check.


def main():
    parser = argparse.ArgumentParser(description="Compare the ECO's database netlist with the patched synthesis")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--inserted", default="scan_out[", help="start of the outputs that scan insertion rewires")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cells = netlist_logic.read_liberty(args.liberty)
    layout = netlist_logic.Logic(netlist_logic.Netlist(args.layout), cells)
    layout_values = layout.simulate(WIDTH, SEED)
    patched, renamed, distances = correspond(layout, layout_values, netlist_logic.Netlist(args.patched), cells)
    patched_values = patched.simulate(WIDTH, SEED)

    missing = sorted(name for name in patched.endpoints if name not in layout.endpoints)
    if missing:
        raise SystemExit(f"eco1-verify: {len(missing)} points of the synthesis are not in the database: {missing[:5]}")
    differing = []
    pairs = {}
    skipped = 0
    for name, net in sorted(patched.endpoints.items()):
        if name.startswith(args.inserted):
            skipped += 1
            continue
        other = layout.endpoints[name]
        if patched_values.get(net, 0) != layout_values.get(other, 0):
            differing.append(name)
        else:
            pairs[name] = (other, net)
    refuted, runs = prove(pairs, layout, patched, os.path.join(args.out, "abc"), "verify",
                          lambda name: re.sub(r"\[\d+\]", "[*]", name))
    differing += refuted
    with open(os.path.join(args.out, "verify.txt"), "w") as report:
        report.write(f"points compared {len(patched.endpoints) - skipped}\n")
        report.write(f"registers paired under another name {len(renamed)}\n")
        report.write(f"ABC runs {runs}\n")
        for name in sorted(differing):
            report.write(f"differs {name}\n")
    print(f"ECO1 VERIFY {len(patched.endpoints) - skipped} points compared ({skipped} scan outputs left out), "
          f"{len(renamed)} registers paired under another name, {len(differing)} differ")
    if differing:
        raise SystemExit(f"eco1-verify: {len(differing)} points differ, first {sorted(differing)[:5]}")
    print("ECO1 VERIFY written")


if __name__ == "__main__":
    main()
