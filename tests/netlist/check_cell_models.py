import argparse
import gzip
import pathlib
import random
import re
import subprocess

from netlist import Netlist, read_cells

parser = argparse.ArgumentParser()
parser.add_argument("--lib-dir", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--macro", required=True)
parser.add_argument("--work", required=True)
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
random.seed(7)


# LIBERTY
def block(text, start):
    """Text of the brace block that opens at or after start."""
    open_brace = text.index("{", start)
    depth = 0
    for position in range(open_brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:position]
    raise SystemExit("unbalanced Liberty block")


liberty = {}
for path in sorted(pathlib.Path(args.lib_dir).glob("asap7sc7p5t_*_SS_nldm_*.lib*")):
    if "FAKE" in path.name or "SRAM" in path.name:
        continue
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*cell\s*\((\w+)\)", text, re.MULTILINE):
        liberty[match.group(1)] = block(text, match.end())


def describe(name):
    body = liberty[name]
    cell = {"inputs": [], "outputs": {}, "ff": None, "statetable": None}
    for match in re.finditer(r"^\s*pin\s*\((\w+)\)", body, re.MULTILINE):
        pin_body = block(body, match.end())
        direction = re.search(r"direction\s*:\s*(\w+)", pin_body).group(1)
        function = re.search(r'(?:state_)?function\s*:\s*"([^"]*)"', pin_body)
        if direction == "input":
            cell["inputs"].append(match.group(1))
        elif direction == "output":
            cell["outputs"][match.group(1)] = function.group(1) if function else None
    ff = re.search(r"^\s*ff\s*\((\w+)\s*,\s*(\w+)\)", body, re.MULTILINE)
    if ff:
        ff_body = block(body, ff.end())
        fields = dict(re.findall(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', ff_body))
        cell["ff"] = (ff.group(1), ff.group(2), fields)
    table = re.search(r'statetable\s*\(\s*"([^"]*)"\s*,\s*"(\w+)"\s*\)', body)
    if table:
        rows = re.search(r'table\s*:\s*"(.*?)"', block(body, table.end()), re.DOTALL).group(1)
        rows = [r.replace("\\", "").split(":") for r in rows.split(",")]
        cell["statetable"] = (table.group(1).split(), table.group(2), [[part.split() for part in row] for row in rows])
    return cell


# FUNCTIONS
def evaluate(expression, values):
    items = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = 1 - primary()
        elif token == "(":
            value = alternatives()
            take()
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def product():
        value = primary()
        while peek() in ("*", "&", "^") or (peek() is not None and peek() not in ("+", "|", ")")):
            operator = take() if peek() in ("*", "&", "^") else "*"
            right = primary()
            value = value ^ right if operator == "^" else value & right
        return value

    def alternatives():
        value = product()
        while peek() in ("+", "|"):
            take()
            value |= product()
        return value

    return alternatives()


# STIMULUS AND EXPECTED VALUES
used = sorted({i.cell for i in Netlist(args.netlist, read_cells([args.cells, args.macro])).instances.values()
               if i.cell in liberty})
cases = []  # (cell, inputs, outputs, steps, expected)
sequential = 0
for name in used:
    cell = describe(name)
    inputs = cell["inputs"]
    outputs = sorted(cell["outputs"])
    steps = []
    expected = []
    if cell["ff"] is None and cell["statetable"] is None:
        for code in range(2 ** len(inputs)):
            vector = {pin: (code >> bit) & 1 for bit, pin in enumerate(inputs)}
            steps.append(vector)
            expected.append({pin: evaluate(cell["outputs"][pin], vector) for pin in outputs})
    else:
        sequential += 1
    if cell["ff"]:
        state_name, inverse_name, fields = cell["ff"]
        clock = fields["clocked_on"]
        vector = {pin: 1 for pin in inputs}
        vector[clock] = 0
        state = None
        for step in range(400):
            previous = vector[clock]
            vector = dict(vector)
            if step % 2:
                vector[clock] = 1 - vector[clock]
            else:
                for pin in inputs:
                    if pin != clock:
                        vector[pin] = random.choice([0, 1, 1]) if pin in ("RESETN", "SETN") else random.randint(0, 1)
            if previous == 0 and vector[clock] == 1:
                state = evaluate(fields["next_state"], vector)
            clear = "clear" in fields and evaluate(fields["clear"], vector)
            preset = "preset" in fields and evaluate(fields["preset"], vector)
            if clear and preset:
                state = 0 if fields.get("clear_preset_var1") == "L" else 1
            elif clear:
                state = 0
            elif preset:
                state = 1
            steps.append(vector)
            if state is None:
                expected.append(None)
            else:
                expected.append({pin: evaluate(cell["outputs"][pin], {state_name: state, inverse_name: 1 - state})
                                 for pin in outputs})
    elif cell["statetable"]:
        columns, node, rows = cell["statetable"]
        vector = {pin: 0 for pin in inputs}
        state = None
        for step in range(400):
            vector = {pin: random.randint(0, 1) for pin in inputs} if step % 3 else dict(vector, CLK=1 - vector["CLK"])
            for row in rows:
                pattern, _, result = row
                if all(p == "-" or (p == "H") == bool(vector[c]) for p, c in zip(pattern, columns)):
                    if result[0] != "N":
                        state = int(result[0] == "H")
                    break
            steps.append(vector)
            if state is None:
                expected.append(None)
            else:
                expected.append({pin: evaluate(cell["outputs"][pin], dict(vector, **{node: state})) for pin in outputs})
    cases.append((name, inputs, outputs, steps, expected))

# TESTBENCH
lines = ["`timescale 1ns/1ps", "module cell_check;"]
for index, (name, inputs, outputs, steps, expected) in enumerate(cases):
    for pin in inputs:
        lines.append(f"  reg i{index}_{pin} = 1'b0;")
    for pin in outputs:
        lines.append(f"  wire o{index}_{pin};")
    connections = ", ".join([f".{p}(i{index}_{p})" for p in inputs] + [f".{p}(o{index}_{p})" for p in outputs])
    lines.append(f"  {name} u{index} ({connections});")
lines.append("  initial begin")
for index, (name, inputs, outputs, steps, expected) in enumerate(cases):
    for vector in steps:
        assignments = " ".join(f"i{index}_{pin} = 1'b{value};" for pin, value in vector.items())
        shown = ", ".join(f"o{index}_{pin}" for pin in outputs)
        lines.append(f'    {assignments} #1 $display("{index} %b", {{{shown}}});')
lines.append("  end")
lines.append("endmodule")
(work / "cell_check.v").write_text("\n".join(lines) + "\n")

subprocess.run(["iverilog", "-o", str(work / "cell_check.vvp"), "-s", "cell_check", str(work / "cell_check.v"), args.cells],
               check=True)
result = subprocess.run(["vvp", "-n", str(work / "cell_check.vvp")], check=True, capture_output=True, text=True)

# COMPARISON
printed = [line.split() for line in result.stdout.splitlines() if re.match(r"^\d+ ", line)]
failures = 0
checked = 0
position = 0
for index, (name, inputs, outputs, steps, expected) in enumerate(cases):
    wrong = 0
    for vector, want in zip(steps, expected):
        case_index, bits = printed[position]
        position += 1
        if int(case_index) != index:
            raise SystemExit("simulation output out of order")
        if want is None:
            continue
        checked += 1
        if bits != "".join(str(want[pin]) for pin in outputs):
            wrong += 1
    if wrong:
        failures += 1
        print(f"{name}: {wrong} of {len(steps)} steps differ from the Liberty function")
if position != len(printed):
    raise SystemExit("unexpected simulation output")
print(f"cell models: {len(cases)} cells of the netlist ({len(cases) - sequential} combinational, "
      f"{sequential} sequential), {checked} steps against their Liberty functions")
if failures or not cases:
    print(f"FAIL cell models: {failures} cells differ")
    raise SystemExit(1)
print("PASS cell models")
