import re

TOKEN = re.compile(
    r'"[^"]*"'
    r"|\(\*|\*\)"
    r"|//[^\n]*|/\*.*?\*/"
    r"|\\\S+"
    r"|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+"
    r"|\S",
    re.DOTALL,
)

CONSTANT = re.compile(r"(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)")


def tokens(text):
    depth = 0
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == "(*":
            depth += 1
        elif token == "*)":
            depth -= 1
        elif depth == 0 and not token.startswith("//") and not token.startswith("/*"):
            yield token


def reference(name):
    """Verilog text that names a net of the top module from the testbench."""
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", name)
    if match or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def instance_reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def constant_bits(token):
    width, base, digits = CONSTANT.fullmatch(token).groups()
    digits = digits.replace("_", "").lower()
    radix = {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()]
    if "x" in digits or "z" in digits:
        return ["x"] * int(width)
    value = int(digits, radix)
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(width)))]


class Cell:
    def __init__(self, name, pins):
        self.name = name
        self.pins = pins  # pin -> "input" or "output"
        self.clock = None  # clock pin of a flop
        self.state = {}  # output pin -> state register of a flop
        self.kind = "logic"


def read_cells(paths):
    """Pin directions and flop structure of every model, from the models' own text."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.DOTALL):
            name, ports, body = match.groups()
            pins = {}
            for direction, width, pin in re.findall(
                r"\b(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(\[[^\]]*\]\s*)?(\w+)", ports + ";" + body
            ):
                pins[pin] = direction
            cell = Cell(name, pins)
            clock = re.search(r"always\s*@\(posedge\s+(\w+)", body)
            if "GCLK" in pins:
                cell.kind = "clock_gate"
            elif clock and name.startswith("fakeregfile"):
                cell.kind = "macro"
            elif clock:
                cell.kind = "flop"
                cell.clock = clock.group(1)
                for pin, register in re.findall(r"assign\s+(\w+)\s*=\s*(\w+)\s*;", body):
                    if pins.get(pin) == "output" and re.search(rf"\breg\s+{register}\s*;", body):
                        cell.state[pin] = register
                if not cell.state:
                    raise SystemExit(f"{name}: no state register found for an output")
            elif re.search(r"always\s*@\*", body):
                cell.kind = "latch"
            elif len(pins) == 2 and list(pins.values()).count("input") == 1:
                base = re.sub(r"_ASAP7_75t_\w+$", "", name)
                if re.match(r"(BUF|HB)", base):
                    cell.kind = "buffer"
                elif re.match(r"(INV|CKINV)", base):
                    cell.kind = "inverter"
                else:
                    raise SystemExit(f"{name}: one input and one output, but neither buffer nor inverter")
            cells[name] = cell
    return cells


class Instance:
    def __init__(self, cell, name, connections, start, end):
        self.cell = cell
        self.name = name
        self.connections = connections  # pin -> list of net names, most significant first
        self.start = start  # token offsets of the statement, for edits
        self.end = end


class Netlist:
    def __init__(self, path, cells):
        self.text = open(path).read()
        self.cells = cells
        self.ports = {}  # port -> direction
        self.widths = {}  # bus -> (msb, lsb)
        self.instances = {}
        self.aliases = {}
        self.parse()
        self.connect()

    # PARSING
    def expression(self, items, position):
        token = items[position]
        if token == "{":
            bits = []
            position += 1
            while items[position] != "}":
                part, position = self.expression(items, position)
                bits += part
                if items[position] == ",":
                    position += 1
            return bits, position + 1
        if CONSTANT.fullmatch(token):
            return constant_bits(token), position + 1
        name = token[1:] if token.startswith("\\") else token
        if not token.startswith("\\") and position + 1 < len(items) and items[position + 1] == "[":
            msb = int(items[position + 2])
            if items[position + 3] == ":":
                lsb = int(items[position + 4])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position + 6
            return [f"{name}[{msb}]"], position + 4
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position + 1
        return [name], position + 1

    def parse(self):
        items = list(tokens(self.text))
        if items[0] != "module":
            raise SystemExit("netlist does not start with a module")
        position = items.index(";") + 1
        modules = 1
        while position < len(items):
            start = position
            end = position
            while items[end] not in (";", "endmodule"):
                end += 1
            statement = items[start:end]
            position = end + 1
            if items[end] == "endmodule":
                if statement:
                    raise SystemExit("unparsed text before endmodule")
                if position < len(items):
                    raise SystemExit("netlist holds more than one module")
                break
            head = statement[0]
            if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                rest = statement[1:]
                width = None
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    name = name[1:] if name.startswith("\\") else name
                    if width:
                        self.widths[name] = width
                    if head in ("input", "output", "inout"):
                        self.ports[name] = head
            elif head == "assign":
                equal = statement.index("=")
                left, _ = self.expression(statement, 1)
                right, _ = self.expression(statement, equal + 1)
                if len(left) != len(right):
                    raise SystemExit(f"assign of unequal widths: {' '.join(statement)}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                cell = head
                if statement[1] == "#":
                    raise SystemExit(f"parameterized instance of {cell} is not expected")
                name = statement[1]
                name = name[1:] if name.startswith("\\") else name
                connections = {}
                index = 3
                while index < len(statement) - 1:
                    if statement[index] == ",":
                        index += 1
                        continue
                    if statement[index] != ".":
                        raise SystemExit(f"{name}: only connections by name are read")
                    pin = statement[index + 1]
                    if statement[index + 3] == ")":
                        connections[pin] = []
                        index += 4
                        continue
                    bits, index = self.expression(statement, index + 3)
                    if statement[index] != ")":
                        raise SystemExit(f"{name}: unparsed connection of {pin}")
                    connections[pin] = bits
                    index += 1
                self.instances[name] = Instance(cell, name, connections, start, end)

    # CONNECTIVITY
    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self):
        self.driver = {}  # net -> (instance, pin) or ("port", name)
        self.loads = {}  # net -> list of (instance, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                if port in self.widths:
                    msb, lsb = self.widths[port]
                    for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                        self.driver[f"{port}[{bit}]"] = ("port", f"{port}[{bit}]")
                else:
                    self.driver[port] = ("port", port)
        for instance in self.instances.values():
            cell = self.cells.get(instance.cell)
            if cell is None:
                if any(instance.connections.values()):
                    raise SystemExit(f"no model for {instance.cell} ({instance.name})")
                continue
            for pin, bits in instance.connections.items():
                if pin not in cell.pins:
                    raise SystemExit(f"{instance.name}: {instance.cell} has no pin {pin}")
                for bit in bits:
                    net = self.resolve(bit)
                    if cell.pins[pin] == "output":
                        if net in self.driver:
                            raise SystemExit(f"net {net} has two drivers")
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))

    def kind(self, instance):
        return self.cells[instance.cell].kind

    def net(self, instance, pin):
        bits = instance.connections.get(pin, [])
        if len(bits) != 1:
            raise SystemExit(f"{instance.name}.{pin} is not a single net")
        return self.resolve(bits[0])

    def input_pins(self, instance):
        cell = self.cells[instance.cell]
        return [pin for pin in instance.connections if cell.pins.get(pin) == "input"]

    def through_buffers(self, net):
        """The net and polarity that drive this net through buffers and inverters."""
        inverted = False
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port" or self.kind(driver[0]) not in ("buffer", "inverter"):
                return net, inverted
            instance = driver[0]
            inverted ^= self.kind(instance) == "inverter"
            net = self.net(instance, self.input_pins(instance)[0])

    def statement(self, instance):
        """Source text of one instance statement, located by its name."""
        escaped = re.escape(instance_reference(instance.name).rstrip())
        match = re.search(rf"(?m)^\s*{re.escape(instance.cell)}\s+{escaped}\s*\(.*?\)\s*;", self.text, re.DOTALL)
        if not match:
            raise SystemExit(f"statement of {instance.name} not found")
        return match


FAST_CLOCKS = ("dsp_clk", "tone_clk")
MUXED_CLOCKS = ("dsp_clk", "tone_clk", "cfg_clk")
SCAN_CLOCK = "scan_clk"


class ClockView:
    """Clock domain of every register, traced from its clock pin back to the ports."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.sources = {}
        self.cone_domains = {}
        self.flops = []
        self.macros = []
        self.clock_pins = {}  # net -> number of register clock pins
        for instance in netlist.instances.values():
            if instance.cell not in netlist.cells:
                continue
            kind = netlist.kind(instance)
            if kind == "latch":
                raise SystemExit(f"latch {instance.name} is not expected")
            if kind == "flop":
                net = netlist.net(instance, netlist.cells[instance.cell].clock)
                self.flops.append((instance, net))
                self.clock_pins[net] = self.clock_pins.get(net, 0) + 1
            elif kind == "macro":
                for pin in ("wclk", "rclk"):
                    net = netlist.net(instance, pin)
                    self.clock_pins[net] = self.clock_pins.get(net, 0) + 1
                self.macros.append(instance)
        self.gates = [i for i in netlist.instances.values() if i.cell in netlist.cells and netlist.kind(i) == "clock_gate"]
        self.flop_domain = {instance.name: self.source(net) for instance, net in self.flops}

    def ports_behind(self, net):
        net, _ = self.netlist.through_buffers(net)
        driver = self.netlist.driver.get(net)
        if driver and driver[0] == "port":
            return {driver[1]}
        return set()

    def select_of(self, gate):
        """The clock select in front of a branch gate."""
        root, _ = self.netlist.through_buffers(self.netlist.net(gate, "CLK"))
        driver = self.netlist.driver.get(root)
        if not driver or driver[0] == "port":
            raise SystemExit(f"gate {gate.name} has no clock select in front")
        return driver[0]

    def source(self, net):
        """Domain, class and branch gate of a register clock net."""
        if net in self.sources:
            return self.sources[net]
        netlist = self.netlist
        root, inverted = netlist.through_buffers(net)
        if inverted:
            raise SystemExit(f"clock net {net} is inverted from its source")
        driver = netlist.driver.get(root)
        if driver is None:
            raise SystemExit(f"clock net {net} has no driver")
        gate = None
        if driver[0] != "port" and netlist.kind(driver[0]) == "clock_gate":
            gate = driver[0]
            root, inverted = netlist.through_buffers(netlist.net(gate, "CLK"))
            if inverted:
                raise SystemExit(f"clock of gate {gate.name} is inverted")
            driver = netlist.driver.get(root)
        if driver[0] == "port":
            if gate is None and driver[1] in FAST_CLOCKS:
                result = (driver[1], "controller", None)
            else:
                raise SystemExit(f"clock net {net} comes from port {driver[1]} without a select")
        else:
            select = driver[0]
            reached = set()
            for pin in netlist.input_pins(select):
                reached |= self.ports_behind(netlist.net(select, pin))
            functional = reached & set(MUXED_CLOCKS)
            if SCAN_CLOCK not in reached or len(functional) != 1:
                raise SystemExit(f"clock select {select.name} does not choose between scan_clk and one clock")
            domain = functional.pop()
            if domain in FAST_CLOCKS and gate is None:
                raise SystemExit(f"clock net {net} of {domain} passes no branch gate")
            if domain == "cfg_clk" and gate is not None:
                raise SystemExit(f"clock net {net} of cfg_clk passes a gate")
            result = (domain, "branch" if gate else "cfg", gate)
        self.sources[net] = result
        return result

    def domains_behind(self, start):
        """Clock domains of the registers in the cone of a net."""
        netlist = self.netlist
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.cone_domains:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                self.cone_domains[net] = frozenset()
                stack.pop()
                continue
            instance = driver[0]
            kind = netlist.kind(instance)
            if kind == "flop":
                self.cone_domains[net] = frozenset([self.flop_domain[instance.name][0]])
                stack.pop()
                continue
            if kind == "macro":
                self.cone_domains[net] = frozenset([self.source(netlist.net(instance, "rclk"))[0]])
                stack.pop()
                continue
            inputs = [netlist.resolve(bit) for pin in netlist.input_pins(instance) for bit in instance.connections[pin]]
            inputs = [n for n in inputs if not n.startswith("1'b") and n != "x"]
            pending = [n for n in inputs if n not in self.cone_domains]
            if pending:
                stack += pending
                continue
            self.cone_domains[net] = frozenset().union(*[self.cone_domains[n] for n in inputs])
            stack.pop()
        return self.cone_domains[start]

    def crossing_flops(self, into, source):
        """Flops of one domain whose data cone holds a flop of another: synchronizer inputs."""
        found = []
        for instance, _ in self.flops:
            domain, kind, _ = self.flop_domain[instance.name]
            if domain != into or kind != "branch":
                continue
            cell = self.netlist.cells[instance.cell]
            domains = set()
            for pin in self.netlist.input_pins(instance):
                if pin == cell.clock:
                    continue
                for bit in instance.connections[pin]:
                    net = self.netlist.resolve(bit)
                    if not net.startswith("1'b"):
                        domains |= self.domains_behind(net)
            if source in domains:
                found.append(instance)
        return found
