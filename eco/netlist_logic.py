import gzip
import random
import re

# LIBERTY FUNCTIONS
# Every cell of the kit's Liberty is either combinational (each output has a function) or a boundary cell:
# flip-flops, latches, clock gates and the macro. A boundary cell's outputs are cut points and its inputs
# are endpoints.


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}      # output pin -> function text, or None
        self.sequential = False


def _read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


_TOKEN = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^)"\s]+)"?\s*\)\s*\{|(direction)\s*:\s*(\w+)|\b(function)\s*:\s*"([^"]*)"'
                    r'|\b(ff|latch|statetable|clock_gating_integrated_cell)\b|(\{)|(\})')


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = _read_text(path)
        depth = 0
        cell = None
        cell_depth = pin_depth = -1
        pin = None
        pin_data = {}
        for match in _TOKEN.finditer(text):
            group, name, direction_key, direction, function_key, function, seq, open_brace, close_brace = match.groups()
            if group:
                depth += 1
                if group == "cell":
                    cell = Cell(name)
                    cell_depth = depth
                elif cell is not None and group in ("pin", "bus") and pin is None:
                    pin = (group, name)
                    pin_depth = depth
                    pin_data = {}
            elif open_brace:
                depth += 1
            elif close_brace:
                if pin is not None and depth == pin_depth:
                    _add_pin(cell, pin, pin_data, text)
                    pin = None
                if cell is not None and depth == cell_depth:
                    cells[cell.name] = cell
                    cell = None
                depth -= 1
            elif direction_key and pin is not None and "direction" not in pin_data:
                pin_data["direction"] = direction
            elif function_key and pin is not None and "function" not in pin_data:
                pin_data["function"] = function
            elif seq and cell is not None:
                cell.sequential = True
    return cells


def _add_pin(cell, pin, data, text):
    kind, name = pin
    direction = data.get("direction")
    if direction == "input":
        cell.inputs.append(name)
    elif direction == "output":
        cell.outputs[name] = data.get("function")


class Expression:
    """A Liberty function as a Python expression over pin values, with the Liberty operator precedence
    (! then ^ then * then +, juxtaposition is AND)."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*+&|^]", text)
        self.position = 0
        self.python = self._or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse function {text!r}")
        self.pins = sorted(set(token for token in self.tokens if re.match(r"[A-Za-z_]", token)))

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self):
        token = self._peek()
        self.position += 1
        return token

    def _or(self):
        terms = [self._and()]
        while self._peek() in ("+", "|"):
            self._take()
            terms.append(self._and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def _and(self):
        terms = [self._xor()]
        while self._peek() in ("*", "&") or (self._peek() is not None and re.match(r"[A-Za-z_01(!]", self._peek())):
            if self._peek() in ("*", "&"):
                self._take()
            terms.append(self._xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def _xor(self):
        terms = [self._not()]
        while self._peek() == "^":
            self._take()
            terms.append(self._not())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def _not(self):
        if self._peek() == "!":
            self._take()
            return "(~" + self._not() + ")"
        value = self._atom()
        while self._peek() == "'":
            self._take()
            value = "(~" + value + ")"
        return value

    def _atom(self):
        token = self._take()
        if token == "(":
            value = self._or()
            if self._take() != ")":
                raise ValueError("unbalanced parentheses")
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "-1"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected token {token!r}")
        return f"v[{token!r}]"


_compiled = {}


def compile_function(text):
    if text not in _compiled:
        expression = Expression(text)
        _compiled[text] = (eval("lambda v: " + expression.python), expression.pins)
    return _compiled[text]


# GATE-LEVEL NETLISTS
# Names are kept as written, without the escape backslash.


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins   # pin -> net


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self._read(path)

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index("module"):]
        statements = _split_statements(body)
        for statement in statements[1:]:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output"):
                for bit in _declared_bits(words[1]):
                    (self.inputs if keyword == "input" else self.outputs).append(bit)
            elif keyword in ("wire", "endmodule", "inout"):
                continue
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                for target, source in zip(_net_list(left), _net_list(right)):
                    self.assigns.append((target, source))
            else:
                master, rest = words[0], words[1]
                name, connections = _instance(rest)
                self.instances[name] = Instance(master, name, connections)


def _split_statements(text):
    statements = []
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
            continue
        if character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
    return statements


def _identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


def _declared_bits(text):
    text = text.strip()
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text)
    if match:
        high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
        step = -1 if high >= low else 1
        return [f"{_identifier(name)}[{index}]" for name in names.split(",")
                for index in range(high, low + step, step)]
    return [_identifier(name) for name in text.split(",")]


def _net_list(text):
    text = text.strip()
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        return [_constant_or_net(part) for part in _split_top(inner)]
    return [_constant_or_net(text)]


def _split_top(text):
    parts = []
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
        elif character == ",":
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def _constant_or_net(text):
    text = text.strip()
    match = re.match(r"1'(?:h|b)([01])$", text)
    if match:
        return "1'b" + match.group(1)
    return _identifier(text)


def _instance(text):
    text = text.strip()
    if text.startswith("\\"):
        end = re.search(r"\s", text).start()
        name = text[1:end]
        rest = text[end:]
    else:
        match = re.match(r"(\S+?)\s*\(", text)
        name = match.group(1)
        rest = text[match.end() - 1:]
    rest = rest.strip()
    assert rest.startswith("(") and rest.endswith(")"), name
    inner = rest[1:-1]
    connections = {}
    for part in _split_pins(inner):
        match = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", part, flags=re.S)
        if not match:
            continue
        pin, value = match.group(1), match.group(2).strip()
        if not value:
            continue
        nets = _net_list(value)
        if len(nets) == 1 and not value.startswith("{"):
            connections[pin] = nets[0]
        else:
            for index, net in enumerate(nets):
                connections[f"{pin}[{len(nets) - 1 - index}]"] = net
    return name, connections


def _split_pins(text):
    parts = []
    depth = 0
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
            continue
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    parts.append("".join(current))
    return parts


# LOGIC GRAPH
# Cut points are named <instance>/<pin> for the outputs of boundary cells and by port name for inputs;
# endpoints are named <instance>/<pin> for the inputs of boundary cells and by port name for outputs.


class Logic:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}       # net -> (kind, data): ("gate", instance) | ("cut", name) | ("const", 0/1)
        self.gates = {}        # instance name -> (instance, output pin, output net, function, input nets)
        self.endpoints = {}    # endpoint name -> net
        self.cut_nets = {}     # cut name -> net
        self.loads = {}        # net -> list of (instance name, pin)
        self.alias = {}
        self._build()

    def _build(self):
        for target, source in self.netlist.assigns:
            self.alias[target] = source
        for port in self.netlist.inputs:
            self.driver[port] = ("cut", port)
            self.cut_nets[port] = port
        for port in self.netlist.outputs:
            self.endpoints[port] = self.resolve(port)
        for instance in self.netlist.instances.values():
            cell = self.cells.get(instance.master)
            if cell is None:
                if instance.pins:
                    raise ValueError(f"no Liberty cell {instance.master} for {instance.name}")
                continue
            boundary = cell.sequential or any(function is None for function in cell.outputs.values())
            for pin, net in instance.pins.items():
                base = pin.split("[")[0]
                net = self.resolve(net)
                if base in cell.outputs:
                    if net.startswith("1'b"):
                        continue
                    if boundary:
                        name = f"{instance.name}/{pin}"
                        self.driver[net] = ("cut", name)
                        self.cut_nets[name] = net
                    else:
                        function = cell.outputs[base]
                        evaluate, pins = compile_function(function)
                        inputs = {input_pin: self.resolve(instance.pins[input_pin]) for input_pin in pins}
                        if not pins:
                            self.driver[net] = ("const", 1 if function.strip() == "1" else 0)
                        else:
                            gate = f"{instance.name}/{pin}"
                            self.driver[net] = ("gate", gate)
                            self.gates[gate] = (instance, pin, net, function, inputs)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))
                    if boundary:
                        self.endpoints[f"{instance.name}/{pin}"] = net
        for name, net in self.endpoints.items():
            self.loads.setdefault(net, []).append((name, None))

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                raise ValueError(f"assign loop at {net}")
        return net

    def order(self):
        """Gates in an order in which every input is computed first."""
        done = set()
        ordered = []
        for name in sorted(self.gates):
            stack = [(name, False)]
            while stack:
                gate, expanded = stack.pop()
                if gate in done:
                    continue
                if expanded:
                    done.add(gate)
                    ordered.append(gate)
                    continue
                stack.append((gate, True))
                for net in self.gates[gate][4].values():
                    kind, data = self.driver.get(net, ("const", 0))
                    if kind == "gate" and data not in done:
                        stack.append((data, False))
        return ordered

    def simulate(self, width, seed):
        """Bit-parallel values of every net, with the same random words for equally named cut points."""
        mask = (1 << width) - 1
        values = {}
        for name, net in self.cut_nets.items():
            values[net] = random.Random(f"{seed}:{name}").getrandbits(width)
        for net, (kind, data) in self.driver.items():
            if kind == "const":
                values[net] = mask if data else 0
        values["1'b0"] = 0
        values["1'b1"] = mask
        for gate in self.order():
            instance, pin, net, function, inputs = self.gates[gate]
            evaluate, pins = compile_function(function)
            values[net] = evaluate({input_pin: values.get(inputs[input_pin], 0) for input_pin in pins}) & mask
        return values

    def structure(self):
        """A hash of every net's logic that ignores gate names, cell sizes, Vt and buffers."""
        hashes = {"1'b0": hash("const0"), "1'b1": hash("const1")}
        for net, (kind, data) in self.driver.items():
            if kind == "cut":
                hashes[net] = hash(("cut", data))
            elif kind == "const":
                hashes[net] = hash(("const", data))
        for gate in self.order():
            instance, pin, net, function, inputs = self.gates[gate]
            if len(inputs) == 1 and function.strip() == list(inputs)[0]:
                hashes[net] = hashes.get(list(inputs.values())[0], 0)
            else:
                hashes[net] = hash((function, tuple((p, hashes.get(inputs[p], 0)) for p in sorted(inputs))))
        return hashes

    def cone(self, nets, stop=()):
        """Gates in the fan-in of nets, up to cut points and the nets in stop."""
        gates = set()
        stack = [net for net in nets if net not in stop]
        seen = set(stack)
        while stack:
            net = stack.pop()
            kind, data = self.driver.get(net, ("const", 0))
            if kind != "gate":
                continue
            gates.add(data)
            for source in self.gates[data][4].values():
                if source not in seen and source not in stop:
                    seen.add(source)
                    stack.append(source)
        return gates

    def support(self, nets):
        """Cut points in the fan-in of nets."""
        cuts = set()
        for gate in self.cone(nets):
            for source in self.gates[gate][4].values():
                if self.driver.get(source, ("const", 0))[0] == "cut":
                    cuts.add(self.driver[source][1])
        for net in nets:
            if self.driver.get(net, ("const", 0))[0] == "cut":
                cuts.add(self.driver[net][1])
        return cuts


# BLIF FOR ABC
def _blif_name(name):
    return re.sub(r"[^A-Za-z0-9_.\[\]/$]", "_", name)


def write_blif(path, logic, outputs, inputs):
    """outputs: list of (output name, net). inputs: every cut name that the other side may use."""
    gates = logic.cone([net for _, net in outputs])
    with open(path, "w") as blif:
        blif.write(".model cones\n")
        blif.write(".inputs " + " ".join(_blif_name(name) for name in sorted(inputs)) + "\n")
        blif.write(".outputs " + " ".join(_blif_name(name) for name, _ in outputs) + "\n")

        def signal(net):
            kind, data = logic.driver.get(net, ("const", 0))
            if net == "1'b1":
                return "const_one"
            if net == "1'b0":
                return "const_zero"
            if kind == "cut":
                return _blif_name(data)
            if kind == "const":
                return "const_one" if data else "const_zero"
            return "n_" + _blif_name(net)

        blif.write(".names const_one\n1\n.names const_zero\n")
        for gate in sorted(gates):
            instance, pin, net, function, inputs_of_gate = logic.gates[gate]
            evaluate, pins = compile_function(function)
            count = len(pins)
            patterns = {p: sum(1 << row for row in range(1 << count) if (row >> (count - 1 - k)) & 1)
                        for k, p in enumerate(pins)}
            table = evaluate(patterns) & ((1 << (1 << count)) - 1)
            blif.write(".names " + " ".join(signal(inputs_of_gate[p]) for p in pins) + " " + signal(net) + "\n")
            for row in range(1 << count):
                if (table >> row) & 1:
                    blif.write(format(row, f"0{count}b") + " 1\n")
        for name, net in outputs:
            blif.write(f".names {signal(net)} {_blif_name(name)}\n1 1\n")
        blif.write(".end\n")
