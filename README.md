# SHRX receiver slice

SHRX is one flat ASAP7 block of a self-homodyne coherent receiver. It aligns an X/Y
data stream with two polarization-diverse copies of the transmitted tone in four
SRAM ring buffers (sixteen `fakeregfile_128x64` macros), combines the tone copies
into one LO estimate per word, mixes both tributaries down with it and separates the
polarizations with an adaptive 4x4 real MIMO. It runs at 1.0 GHz, one 128-bit word
per cycle, and sends 96 bits of 6-bit soft values per cycle to the FEC. The flow is
OpenROAD-flow-scripts with Tcl hooks and Python for the floorplan.

![routed layout](runs/images/r03_route.png)

The block is **not signed off**. It is routed to GDS, and the first full `signoff`
run on it ended in SIGNOFF FAIL with six checks failing; one of them (gate-level
simulation) passes since, the others stand in `signoff/pending`. The figures come from
run r03 (`runs/r03_route.rst`): the database was built from the files of commit
53f719e and judged with the sign-off configuration and constraints of commit
7ad9d14, unless a row names another source. RTL freeze is declared at commit
53f719e.

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 1 word per cycle | 1.0000 (`bench_words_per_cycle`) | bench `workload` |
| Setup at SS 0.63 V 100 C, 5% OCV | >= 0 in every mode | -5.5 ps at 3 data inputs (func, capture); shift met | r03 `slack` |
| Hold at SS and FF | >= 0 | func and capture met; shift -68 ps at `scan_in`, -42 ps at `scan_out` | r03 `slack` |
| Skew per fast domain, func and capture | 80 ps | `dsp_clk` 101.2 ps at SS, 97.1 ps at FF; `tone_clk` 48.7 and 42.8 ps | `make clock-tree-report`, r03 routed database |
| Insertion per fast domain | 350 ps | `dsp_clk` 449.7 ps at SS, 332.4 ps at FF; `tone_clk` 349.9 and 243.5 ps | same |
| Idle standard-cell power | at most 15% of full load | 14.05% (7.75 against 55.18 mW) | `make idle-power`, r03 routed netlist and SPEF |
| SLVT share | at most 28% of cells | 13.3% of 83,677 cells | r03 final database |
| Utilization, aspect | 53%, 3:2 | core 215.46 x 143.64 um (1.500); cells 11,170 um2 | r03 `placement` |
| Static IR drop | at most 2% per rail | VDD 2.51%, VSS under 2%, at 79.7 mW with 1.5 mW a macro (3.86% with the kit view's placeholder macro power) | r03 `ir`, rerun after commit 1cd55b4 |
| Signals on M1 to M7 | M7 | met | r03 `routing` |
| Size | about 50,000 placed cells | 79,460 synthesized, 83,677 after routing | r03 |

Other sign-off checks of run r03 that passed, and gatesim on rerun: lock, design, bench (12 runs), coverage
(99.6% of lines, 98.9% of branches), mutants (26 of 30 and 19 of 20), size,
structure, crossings, equiv, rtl, placement, macros, grid, routing, power, drc
(stock-block rule classes aside, on 66 of 330 windows), lvs (traced pins, as the kit
has no LVS deck), corners, parasitics, constrained, sdc, exceptions and goals.

## What is closed and what is open

Closed:
- Specification, interface notes, plan and review table in `doc/`, with each review
  case named against its test.
- Reference model with property checks, generated cases, full RTL at
  `UPDATE_SAMPLES` = 1, self-checking testbench with a test-mode run.
- Flow from RTL to GDS with scan chains, clock tree hooks and routing, and a
  `make views` target for the hand-off views.
- Controller netlist simulation (two pulses per capture, no runt, clean return to
  shift, review cases S1, R5 and S4) on the synthesized and the routed netlist; scan
  flush through all eight chains; four-state reset simulation; macro collision test.

Open (each stands in `signoff/pending`):
- Timing: three data inputs miss setup by 5.5 ps, and the scan ports miss hold in
  shift. The ECO stage with timing repair stopped in detailed routing; cut back to
  the 15 missing port buffers (and `cfg_clk`, `test_mode`), it routed clean and
  passes `electrical`, but stays outside the chain to the GDS (`make eco`) until the
  timing repair is back in it.
- Clock slew of 110 ps at five pins of one tone leaf; `dsp_clk` insertion and skew
  over their limits (three tree settings tried, best insertion 435 ps on the
  placement estimate).
- IR drop on VDD: 2.51%, around the BUFx24 buffers that drive the macro clock pins in
  the edge rows.
- `runs/signoff.csv` is not recorded yet, and `make views` (the hand-off views) has
  not been run.
- The block has about 80,000 cells against a plan of about 50,000.
- Function: the decision-directed MIMO can lock on a wrong mix on some channels
  (`spurious_lock`, and review case S5 fails in 2 to 3% of seeds), and the AGC cannot
  recover from a zero gain at large `agc_shift`.
- Placement alone misses setup by 66.7 ps on the data read address (closed by repair
  after the tree).

## RTL freeze

The RTL is frozen at commit 53f719e, the RTL of run r03. A later RTL change needs a
reason from a report, a review finding or a failing test, written in its commit and
its run record. The candidates known now are the data read address, which misses
setup by 66.7 ps at placement (`placed_setup`), and the MIMO start, which can lock
on a wrong mix (`spurious_lock`, `s5_y_rows`).

## Building

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog
and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (this is the test command) |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make model-check` | property checks of the reference model (S5 fails, as listed) |
| `make bench` | lock, design and bench through `signoff` |
| `make place`, `make gds` | the flow into `build/flow/`, to placement or to GDS |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and the mode SDCs in `build/views/` |
| `make testmode-sim`, `make scan-sim`, `make four-state` | the project's own netlist and reset simulations |
| `make clock-tree-report`, `make idle-power` | skew, insertion and idle power |
| `make signoff` | full rebuild, `signoff run`, and the project's own checks (hours) |

`build/` may be a link to a cache folder; every flow stage reruns when the content of
its inputs changes.
