import argparse
import gzip
import pathlib
import re
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("--lib-dir", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

lib_dir = pathlib.Path(args.lib_dir)
out = pathlib.Path(args.out)

# SS LIBERTY FILES
libraries = []
for group in ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]:
    for flavor in ["RVT", "LVT", "SLVT"]:
        found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*"))
        if len(found) != 1:
            raise SystemExit(f"expected one SS library for {group} {flavor}, found {len(found)}")
        libraries.append(found[0])

# FUNCTIONAL MODELS
# read_liberty cannot build the clock gates from their statetable, so they are skipped here and
# written from the template below.
commands = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
commands.append(f"write_verilog -noattr {out}")
subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], check=True)

# CLOCK GATES
clock_gates = []
for library in libraries:
    opener = gzip.open if library.suffix == ".gz" else open
    with opener(library, "rt") as handle:
        clock_gates += re.findall(r"^\s*cell \((ICG\w+)\)", handle.read(), re.MULTILINE)
if not clock_gates:
    raise SystemExit("no clock gate cells found")

template = """
module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""
with open(out, "a") as handle:
    for name in clock_gates:
        handle.write(template.format(name=name))

print(f"{out}: models from {len(libraries)} libraries and {len(clock_gates)} clock gates")
