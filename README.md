# SHRX receiver slice

SHRX is one flat ASAP7 block of a self-homodyne coherent receiver. It aligns an X/Y
data stream with two polarization-diverse copies of the transmitted tone in four
SRAM ring buffers (sixteen `fakeregfile_128x64` macros), combines the tone copies
into one LO estimate per word, mixes both tributaries down with it and separates the
polarizations with an adaptive 4x4 real MIMO. It runs at 1.0 GHz, one 128-bit word
per cycle, and sends 96 bits of 6-bit soft values per cycle to the FEC. The flow is
OpenROAD-flow-scripts with Tcl hooks and Python for the floorplan.

![placed layout](runs/images/r02_place.png)

The block is **not signed off**. It is placed, not yet routed. The figures below
come from commit 4db39e1 (run r02 in `runs/`) unless a row names another run.

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 1 word per cycle | 1.0000 (`bench_words_per_cycle`) | bench `workload` |
| Bench | every run passes | 11 of 11 runs pass | `signoff --only bench` |
| Mutants | 85% of 30, 70% of 20 control | 26 of 30 and 16 of 20 caught (run on commit 4db39e1) | `signoff --only mutants` |
| Size | about 50,000 placed cells | 83,893 synthesized, 82,664 placed (plus taps) | r02 |
| Setup at SS 0.63 V 100 C, func, 5% OCV | WNS >= 0 | -32.7 ps (one endpoint) after placement, ideal clocks | r02 |
| Hold at SS and FF | >= 0 | not measured (no clock tree) | |
| Skew / insertion per fast domain | 80 ps / 350 ps | not measured (no clock tree) | |
| Idle standard-cell power | at most 15% of full load | not measured | |
| SLVT share | at most 28% of cells | 8.5% after placement | r02 |
| Utilization, aspect | 53%, 3:2 | 48.4% placed, core 218.70 x 145.80 um (1.500) | r02 |
| Static IR drop | at most 2% per rail | not run | |
| Signals on M1 to M7 | M7 | set in the flow, checked by `scripts/check_floorplan.py` | CI |

## What is closed and what is open

Closed:
- Specification, interface notes, plan and review table in `doc/`.
- Bit- and cycle-accurate reference model (`model/shrx_model.py`), its property checks
  (`model/check_model.py`, all pass) and the generated cases in `tests/cases/`.
- Full RTL of every unit at full size with the sixteen macros.
- Self-checking top-level testbench: eleven runs, all pass against the model.
- Constraints for func, shift and capture; the flow through placement with scan
  chains stitched; the floorplan and scan check, which rejects a bad configuration.

Open (each stands in `signoff/pending` or below):
- Size. The block synthesizes to about 80,000 cells against a plan of about 42,000
  logic cells. `UPDATE_SAMPLES` stays at the planned 2 until the remaining area work
  is done, because at 1 it saves only about 3,200 cells and halves tracking speed.
- Placed setup timing misses at SS by 32.7 ps at one endpoint, the idle compare in
  `input_stage` (r02). The scan enable net is not buffered yet (the chains are
  stitched after the resizer), so its slew at the flops is far over the limit.
- Clock tree, routing, GDS, hold, skew and insertion, power, IR drop, DRC and LVS:
  not run yet. No full `signoff` run has been made.
- Coverage: branches at 80% (limit 90). The functional bench does not reach the test
  mode sequencing of `clock_control` or the reset bypass.
- Mutant survivors that the functional bench cannot see: the test mode handover
  (needs the planned controller netlist simulation), the idle counter (gating changes
  no output by design) and marker bits that no output reads.
- The model shows that decision-directed MIMO adaptation from the identity locks on
  a wrong solution for 39 of 100 random channels (no collapse, so the guard does not
  act). This needs a blind start phase in the specification.
- Deliverables not yet made: the controller two-pulse netlist simulation, the idle
  power ratio, the scan shift simulation, the four-state reset simulation.

## Building

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (this is the test command) |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make model-check` | property checks of the reference model |
| `make bench` | lock, design and bench through `signoff` |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make signoff` | the full sign-off run (not yet meaningful: no routed database) |

`build/` may be a link to a cache folder; every stage reruns when the content of
its inputs changes.
