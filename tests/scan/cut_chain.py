import argparse
import re
import sys

from scan_chains import Design, Netlist, NetlistError, read_pin_directions, trace_chain

SCAN_INPUT = re.compile(r"\.SI\((?:\\\S+\s|[^()])*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--flop", help="the flop to cut, by its name up to the suffix that synthesis adds after '$'")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist)
        design = Design(netlist, read_pin_directions(options.models))
        flops, invert = trace_chain(design, options.chain)
    except NetlistError as error:
        print("cut chain: %s" % error)
        return 1

    # The scan input of the chain's middle flop, or of the one named, is left unconnected.
    position = len(flops) // 2
    if options.flop:
        named = [i for i, flop in enumerate(flops) if options.flop in (flop.name, flop.name.split("$")[0])]
        if len(named) != 1:
            print("cut chain: %s is not found once on chain %d" % (options.flop, options.chain))
            return 1
        position = named[0]
    flop = flops[position]
    header = " %s %s " % (flop.cell, flop.raw_name)
    if netlist.text.count(header) != 1:
        print("cut chain: %s is not found once in the netlist" % flop.name)
        return 1
    start = netlist.text.index(header)
    end = netlist.text.index(";", start)
    statement, count = SCAN_INPUT.subn(".SI()", netlist.text[start:end])
    if count != 1:
        print("cut chain: %s has %d SI connections" % (flop.name, count))
        return 1

    with open(options.out, "w") as handle:
        handle.write(netlist.text[:start] + statement + netlist.text[end:])
    print("cut chain %d at the SI pin of %s, flop %d of %d" % (options.chain, flop.name, position + 1, len(flops)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
