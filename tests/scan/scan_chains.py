import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1"}
MODEL_PIN = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:signed)?\s*(?:\[[^\]]*\])?\s*([A-Za-z_]\w*)")
MODEL_MODULE = re.compile(r"\bmodule\s+([A-Za-z_]\w*)(.*?)\bendmodule\b", re.S)
SYNCHRONIZER_STAGE = re.compile(r"(^|\.)(first|first_n|u_sync_0)(\$|$)")

SCAN_CLOCK = "scan_clk"
SCAN_ENABLE = "scan_en"


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, raw_name, pins):
        self.cell = cell
        self.raw_name = raw_name
        self.name = raw_name[1:] if raw_name.startswith("\\") else raw_name
        self.pins = pins

    def net(self, pin):
        nets = self.pins.get(pin)
        if not nets:
            return None
        return nets[0]


def base_name(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def is_scan_flop(cell):
    return base_name(cell).startswith("SDF")


def is_buffer(cell):
    return re.match(r"(BUF|HB)", base_name(cell)) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", base_name(cell)) is not None


def is_clock_gate(cell):
    return base_name(cell).startswith("ICG")


def is_clock_select(cell):
    return base_name(cell).startswith("AO22")


def is_sequential(cell):
    return re.match(r"(DFF|SDF|DHL|DLL|fakeregfile|fakeram)", base_name(cell)) is not None


# MODELS

def read_pin_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODEL_MODULE.finditer(text):
            pins = {}
            for pin in MODEL_PIN.finditer(match.group(2)):
                pins[pin.group(2)] = pin.group(1)
            directions[match.group(1)] = pins
    return directions


# NETLIST

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}
        self._parse()

    def _statements(self):
        statement = []
        for token in TOKEN.findall(self.text):
            if token.startswith("//") or token.startswith("/*"):
                continue
            if token == ";":
                yield statement
                statement = []
            elif token == "endmodule":
                statement = []
            else:
                statement.append(token)

    def _parse(self):
        modules = 0
        for tokens in self._statements():
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError("the netlist holds more than one module")
            elif keyword in DECLARATIONS:
                self._declare(tokens)
            elif keyword == "assign":
                equals = tokens.index("=")
                left = self._expression(tokens[1:equals])
                right = self._expression(tokens[equals + 1:])
                if len(left) != len(right):
                    raise NetlistError("assign of unequal widths: " + " ".join(tokens))
                for target, source in zip(left, right):
                    self._alias(target, source)
            else:
                self._instance(tokens)

    def _declare(self, tokens):
        width = None
        names = tokens[1:]
        if names and names[0] == "[":
            close = names.index("]")
            msb, lsb = int(names[1]), int(names[3])
            width = (msb, lsb)
            names = names[close + 1:]
        for name in names:
            if name == ",":
                continue
            if width is not None:
                self.widths[name] = width
            if tokens[0] in ("input", "output", "inout"):
                self.ports[name] = tokens[0]

    def _bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]

    def _expression(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            nets = []
            part = []
            depth = 0
            for token in tokens[1:-1]:
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                if token == "," and depth == 0:
                    nets += self._expression(part)
                    part = []
                else:
                    part.append(token)
            return nets + self._expression(part)
        if "'" in tokens[0]:
            size, value = tokens[0].split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b" and len(digits) == int(size):
                return ["1'b" + digit for digit in digits]
            number = int(digits, {"h": 16, "d": 10, "o": 8, "b": 2}[base])
            return ["1'b%d" % ((number >> i) & 1) for i in range(int(size) - 1, -1, -1)]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return ["%s[%s]" % (tokens[0], tokens[2])]
        if len(tokens) == 1:
            return self._bits(tokens[0])
        raise NetlistError("unread net expression: " + " ".join(tokens))

    def _instance(self, tokens):
        if len(tokens) < 3 or tokens[2] != "(":
            raise NetlistError("unread statement: " + " ".join(tokens[:8]))
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise NetlistError("unread connection in %s: %s" % (tokens[1], " ".join(tokens[position:position + 4])))
            pin = tokens[position + 1]
            depth = 0
            end = position + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self._expression(tokens[position + 3:end])
            position = end + 1
        self.instances.append(Instance(tokens[0], tokens[1], pins))

    def _alias(self, first, second):
        first = self.canonical(first)
        second = self.canonical(second)
        if first == second:
            return
        if second.startswith("1'b"):
            first, second = second, first
        self.aliases[second] = first

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


# CONNECTIVITY

class Design:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.drivers = {}
        self.missing = set()
        for name, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist._bits(name):
                    self.drivers[netlist.canonical(bit)] = ("port", bit)
        for instance in netlist.instances:
            pins = directions.get(instance.cell)
            if pins is None:
                if any(instance.pins.values()):
                    self.missing.add(instance.cell)
                continue
            for pin, nets in instance.pins.items():
                if pin not in pins:
                    raise NetlistError("%s has no pin %s in its model" % (instance.cell, pin))
                if pins[pin] != "output":
                    continue
                for net in nets:
                    net = netlist.canonical(net)
                    if net in self.drivers:
                        raise NetlistError("net %s has two drivers" % net)
                    self.drivers[net] = (instance, pin)
        if self.missing:
            raise NetlistError("no model for " + ", ".join(sorted(self.missing)))
        self.clock_memo = {}

    def driver(self, net):
        if net is None:
            return None
        net = self.netlist.canonical(net)
        if net.startswith("1'b"):
            return ("constant", net)
        return self.drivers.get(net)

    def inputs(self, instance):
        pins = self.directions[instance.cell]
        return [(pin, nets) for pin, nets in instance.pins.items() if pins.get(pin) == "input"]

    # Ports that reach a clock pin through the clock tree, the branch gates and the clock selects.
    def clock_sources(self, net):
        key = self.netlist.canonical(net) if net else None
        if key in self.clock_memo:
            return self.clock_memo[key]
        self.clock_memo[key] = frozenset()
        driver = self.driver(net)
        if driver is None or driver[0] == "constant":
            sources = frozenset()
        elif driver[0] == "port":
            sources = frozenset([driver[1]])
        else:
            instance, pin = driver
            if is_buffer(instance.cell) or is_inverter(instance.cell):
                sources = self.clock_sources(instance.net("A"))
            elif is_clock_gate(instance.cell):
                sources = self.clock_sources(instance.net("CLK"))
            elif is_clock_select(instance.cell):
                sources = self.clock_sources(instance.net("A1")) | self.clock_sources(instance.net("B1"))
            else:
                raise NetlistError("%s (%s) drives a clock net" % (instance.name, instance.cell))
        self.clock_memo[key] = sources
        return sources

    def clock_domain(self, instance):
        pin = "rclk" if "rclk" in instance.pins else "CLK"
        sources = self.clock_sources(instance.net(pin))
        functional = sorted(sources - {SCAN_CLOCK})
        if len(functional) != 1:
            raise NetlistError("%s is clocked from %s" % (instance.name, ", ".join(sorted(sources)) or "no port"))
        return functional[0], SCAN_CLOCK in sources

    def through_buffers(self, net):
        inversions = 0
        while True:
            driver = self.driver(net)
            if driver is None or driver[0] in ("port", "constant"):
                return driver, inversions
            instance = driver[0]
            if is_inverter(instance.cell):
                inversions += 1
            elif not is_buffer(instance.cell):
                return driver, inversions
            net = instance.net("A")

    # Registers and macros at the start of the logic cone of one pin.
    def cone_starts(self, net):
        starts = set()
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            driver = self.driver(net)
            if driver is None or driver[0] in ("port", "constant"):
                continue
            instance = driver[0]
            if id(instance) in seen:
                continue
            seen.add(id(instance))
            if is_sequential(instance.cell):
                starts.add(instance)
                continue
            for pin, nets in self.inputs(instance):
                pending += nets
        return starts


def trace_chain(design, index):
    net = "scan_out[%d]" % index
    flops = []
    inversions = 0
    seen = set()
    while True:
        driver = design.driver(net)
        if driver is None:
            raise NetlistError("chain %d is broken: net %s has no driver" % (index, net))
        if driver[0] == "constant":
            raise NetlistError("chain %d is broken: net %s is tied to %s" % (index, net, driver[1]))
        if driver[0] == "port":
            if driver[1] != "scan_in[%d]" % index:
                raise NetlistError("chain %d reaches port %s" % (index, driver[1]))
            break
        instance, pin = driver
        if id(instance) in seen:
            raise NetlistError("chain %d loops at %s" % (index, instance.name))
        seen.add(id(instance))
        if is_scan_flop(instance.cell) and pin == "QN":
            flops.append(instance)
            inversions += 1
            net = instance.net("SI")
            if net is None:
                raise NetlistError("chain %d is broken: SI of %s is unconnected" % (index, instance.name))
        elif is_buffer(instance.cell):
            net = instance.net("A")
        elif is_inverter(instance.cell):
            inversions += 1
            net = instance.net("A")
        else:
            raise NetlistError("chain %d passes through %s (%s)" % (index, instance.name, instance.cell))
    flops.reverse()
    return flops, inversions % 2


def read_chain_report(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                raise NetlistError("unread line in %s: %s" % (path, line.strip()))
            chains[int(fields[0])].append((fields[1], fields[2].replace("\\", "")))
    return chains


def read_added(path):
    with open(path) as handle:
        return {line.strip().lstrip("\\") for line in handle if line.strip()}


def check(design, chain_count, report_path, added=frozenset()):
    failures = []
    chains = []
    for index in range(chain_count):
        try:
            chains.append(trace_chain(design, index))
        except NetlistError as error:
            failures.append(str(error))
            chains.append(None)

    scan_flops = [i for i in design.netlist.instances if is_scan_flop(i.cell)]
    on_chain = defaultdict(int)
    for chain in chains:
        if chain:
            for flop in chain[0]:
                on_chain[id(flop)] += 1
    # The flops behind a break are not traced, so they are counted only when every chain is whole.
    unchained = [flop.name for flop in scan_flops if on_chain[id(flop)] == 0]
    if unchained and all(chains):
        failures.append("%d scan flops are on no chain, first %s" % (len(unchained), unchained[0]))
    doubled = [flop.name for flop in scan_flops if on_chain[id(flop)] > 1]
    if doubled:
        failures.append("%d scan flops are on two chains, first %s" % (len(doubled), doubled[0]))
    absent = sorted(added - {flop.name for flop in scan_flops})
    if absent:
        failures.append("%d added registers are no scan flops of the netlist, first %s" % (len(absent), absent[0]))

    for flop in scan_flops:
        driver, inversions = design.through_buffers(flop.net("SE"))
        if driver != ("port", SCAN_ENABLE) or inversions % 2:
            failures.append("SE of %s does not come from %s" % (flop.name, SCAN_ENABLE))
            break

    report = read_chain_report(report_path) if report_path else None
    rows = []
    for index, chain in enumerate(chains):
        if chain is None:
            continue
        flops, invert = chain
        domains = set()
        for flop in flops:
            try:
                domain, shifts = design.clock_domain(flop)
            except NetlistError as error:
                failures.append("chain %d: %s" % (index, error))
                continue
            domains.add(domain)
            if not shifts:
                failures.append("chain %d: %s is not clocked by %s" % (index, flop.name, SCAN_CLOCK))
        if len(domains) > 1:
            failures.append("chain %d crosses clock domains %s" % (index, ", ".join(sorted(domains))))
        domain = ",".join(sorted(domains))

        last = flops[-1] if flops else None
        if last is not None:
            if SYNCHRONIZER_STAGE.search(last.name):
                failures.append("chain %d ends on synchronizer stage %s" % (index, last.name))
            own = design.clock_domain(last)[0]
            for start in design.cone_starts(last.net("D")):
                if design.clock_domain(start)[0] != own:
                    failures.append("chain %d ends on %s, which is fed from %s in another clock domain"
                                    % (index, last.name, start.name))
                    break

        # Added registers may sit anywhere in a chain, but the report's flops keep their order.
        reported = [flop.name for flop in flops if flop.name not in added]
        if report is not None:
            expected = report.get(index, [])
            if [name for clock, name in expected] != reported:
                failures.append("chain %d differs from the flow's chain report (%d flops there, %d here)"
                                % (index, len(expected), len(reported)))
            elif {clock for clock, name in expected} != domains:
                failures.append("chain %d is on %s in the flow's chain report and on %s here"
                                % (index, ",".join(sorted({c for c, n in expected})), domain))
        rows.append((index, domain, len(flops), len(flops) - len(reported), invert, last.name if last else "-"))
    return chains, rows, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--report", help="the flow's scan_chains.txt")
    parser.add_argument("--added", help="names of registers that an ECO added, which the report does not list")
    parser.add_argument("--args", help="plusargs for the flush bench, written when every check passes")
    parser.add_argument("--write-report", help="the traced chains in the form of the flow's report, written when every"
                        " check passes")
    options = parser.parse_args()

    try:
        added = read_added(options.added) if options.added else set()
        design = Design(Netlist(options.netlist), read_pin_directions(options.models))
        chains, rows, failures = check(design, options.chains, options.report, added)
    except (NetlistError, OSError) as error:
        print("SCAN CHAINS FAIL: %s" % error)
        return 1

    if options.added:
        print("%-5s  %-8s  %6s  %6s  %-9s  %s" % ("chain", "domain", "flops", "added", "scan_out", "last flop"))
    else:
        print("%-5s  %-8s  %6s  %-9s  %s" % ("chain", "domain", "flops", "scan_out", "last flop"))
    for index, domain, length, extra, invert, last in rows:
        polarity = "inverted" if invert else "direct"
        if options.added:
            print("%-5d  %-8s  %6d  %6d  %-9s  %s" % (index, domain, length, extra, polarity, last))
        else:
            print("%-5d  %-8s  %6d  %-9s  %s" % (index, domain, length, polarity, last))
    if options.report:
        print("chain order checked against %s" % options.report)
    if options.added:
        print("%d added registers listed in %s, %d of them on the chains"
              % (len(added), options.added, sum(row[3] for row in rows)))
    for failure in failures:
        print("SCAN CHAINS FAIL: %s" % failure)
    if failures:
        return 1

    total = sum(row[2] for row in rows)
    if options.args:
        with open(options.args, "w") as handle:
            for index, domain, length, extra, invert, last in rows:
                handle.write("+length%d=%d +invert%d=%d\n" % (index, length, index, invert))
    if options.write_report:
        with open(options.write_report, "w") as handle:
            for index, domain, length, extra, invert, last in rows:
                for flop in chains[index][0]:
                    handle.write("%d %s %s\n" % (index, domain, flop.name))
    print("SCAN CHAINS PASS: %d chains, %d scan flops, each from scan_in to scan_out in one clock domain"
          % (len(rows), total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
