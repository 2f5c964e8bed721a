import argparse
import sys

from scan_chains import Netlist, NetlistError, read_pin_directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    directions = read_pin_directions(options.models)
    try:
        netlist = Netlist(options.netlist)
    except NetlistError as error:
        print("physical cells: %s" % error)
        return 1

    # Taps, fillers and decaps have no pins, so an empty module stands in for each of them.
    cells = set()
    for instance in netlist.instances:
        if instance.cell in directions:
            continue
        if instance.pins:
            print("physical cells: no model for %s (%s)" % (instance.cell, instance.name))
            return 1
        cells.add(instance.cell)

    with open(options.out, "w") as handle:
        for cell in sorted(cells):
            handle.write("module %s;\nendmodule\n\n" % cell)
    print("physical cells: %s" % (", ".join(sorted(cells)) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
