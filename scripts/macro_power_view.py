"""Run-time copy of the ring macro's Liberty with its internal power removed."""
import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    # The kit's view carries placeholder energies (1.345 pJ a clock edge), about 7 mW a macro at
    # 1 GHz, where the specification budgets 1.5 mW, which sign-off adds as power.macro_mw.
    text = arguments.lib.read_text()
    pattern = re.compile(r'((?:rise|fall)_power\([^)]*\)\s*\{[^{}]*?values\s*\()("[^"]*")(\s*\))', re.S)
    count = 0

    def zero(match):
        nonlocal count
        count += 1
        numbers = match.group(2).strip('"').split(",")
        return match.group(1) + '"' + ", ".join("0.0" for _ in numbers) + '"' + match.group(3)

    text = pattern.sub(zero, text)
    if count == 0 or re.search(r"(?:rise|fall)_power", text) is None:
        raise SystemExit("no internal power table found in %s" % arguments.lib)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print("%d power tables set to zero in %s" % (count, arguments.out))


if __name__ == "__main__":
    main()
