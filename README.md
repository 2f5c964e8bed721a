# SHRX receiver slice

SHRX is one flat ASAP7 block of a self-homodyne coherent receiver. It aligns an X/Y
data stream with two polarization-diverse copies of the transmitted tone in four
SRAM ring buffers (sixteen `fakeregfile_128x64` macros), combines the tone copies
into one LO estimate per word, mixes both tributaries down with it and separates the
polarizations with an adaptive 4x4 real MIMO. It runs at 1.0 GHz, one 128-bit word
per cycle, and sends 96 bits of 6-bit soft values per cycle to the FEC. The flow is
OpenROAD-flow-scripts with Tcl hooks and Python for the floorplan.

![routed layout](runs/images/r04_route.png)

The block is **not signed off**. It is routed to GDS, and the last full `signoff`
run on it ended in SIGNOFF FAIL: three checks failed only because their pending rows
no longer had a miss (the rows are removed since, and `--only electrical,ir` then
passes both; `record` was not run again),
and slack and clocks stay open. The figures come from run r04
(`runs/r04_route.rst`): RTL of commit f47fd74, flow of commit b800e35, judged with the
sign-off configuration of that commit. The run's routed database was lost to a
rebuild before the ECO stage could run on it again, so the database judged is the
run's finished database with the ECO's port-net pass applied by script; a whole
rebuild with the pass inside the chain has not been made. `runs/signoff.csv` holds
that run's figures.

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 1 word per cycle | 1.0000 (`bench_words_per_cycle`) | bench `workload` |
| Setup at SS 0.63 V 100 C, 5% OCV | >= 0 in every mode | +9.3 ps | r04 `slack` |
| Hold at SS and FF | >= 0 | func and capture met; shift -36.3 ps at FF at `scan_out[7]` alone | r04 `slack` |
| Skew per fast domain, func and capture | 80 ps | `dsp_clk` 78.5 ps at SS, 64.5 ps at FF; `tone_clk` 64.3 and 61.1 ps | `make clock-tree-report`, r04 |
| Insertion per fast domain | 350 ps | `dsp_clk` 424.9 ps at SS, 294.8 ps at FF; `tone_clk` 348.7 and 240.1 ps | same |
| Clock slew | 60 ps at TT | 66.7 ps at 2 tone pointer pins | r04 `clocks` |
| Idle standard-cell power | at most 15% of full load | 12.83% (7.00 against 54.55 mW) | `make idle-power`, r04 |
| SLVT share | at most 28% of cells | 14.6% of 83,557 cells | r04 final database |
| Utilization, aspect | 53%, 3:2 | core 215.46 x 143.64 um (1.500); cells 11,191 um2 | r04 `placement` |
| Static IR drop | at most 2% per rail | both rails pass at 79.1 mW with 1.5 mW a macro (estimate: typical-only macro view) | r04 `ir` |
| Placed setup (trial target) | >= -50 ps | -5.85 ps at SS, func, ideal clocks | r04 placement |
| Signals on M1 to M7 | M7 | met | r04 `routing` |
| Size | about 50,000 placed cells | 79,863 synthesized, 83,557 after routing | r04 |

Other sign-off checks of run r04 that passed: lock, design, bench (12 runs),
coverage, mutants (26 of 30 and 19 of 20), size, structure, crossings, equiv, rtl,
gatesim (24 of 24), placement, macros, grid, routing, power, electrical, drc
(stock-block rule classes aside, on 66 of 330 windows), lvs (traced pins, as the kit
has no LVS deck), corners, parasitics, constrained, sdc, exceptions and goals.

## What is closed and what is open

Closed:
- Specification, interface notes, plan and review table in `doc/`, with each review
  case named against its test.
- Reference model with property checks, generated cases, full RTL at
  `UPDATE_SAMPLES` = 1, self-checking testbench with a test-mode run.
- Flow from RTL to GDS with scan chains, clock tree hooks, routing and an ECO stage
  that repairs against its own extraction, and a `make views` target for the
  hand-off views (run once, on the r04 database before the port-net pass).
- Controller netlist simulation (two pulses per capture, no runt, clean return to
  shift, review cases S1, R5 and S4), scan flush through all eight chains, four-state
  reset simulation and macro collision test, all passing on the r04 netlist.
- Placed setup, IR drop, port buffers, skew and setup at every port, from run r03's
  list.

Open (each stands in `signoff/pending`):
- Shift output hold at the end of the cfg chain (`scan_out[7]`, -36.3 ps at FF).
- Clock slew of 66.7 ps at two tone pointer pins, and `dsp_clk` insertion of
  424.9 ps at SS (four tree trials recorded in runs r03 and r04).
- A whole rebuild with the port-net pass in the ECO stage, and a full sign-off run
  without the three removed rows.
- The block has about 80,000 cells against a plan of about 50,000.
- Function: the decision-directed MIMO can lock on a wrong mix on some channels
  (`spurious_lock`, and review case S5 fails in 2 to 3% of seeds), and the AGC cannot
  recover from a zero gain at large `agc_shift`.
- Five mutants survive the bench; each changes nothing at the ports
  (`mutant_survivors`).

## RTL freeze

The RTL was frozen at commit 53f719e. Commit f47fd74 changed it for the placed setup
miss of run r03 at the data read address (the reason is in that commit and in
`runs/r04_route.rst`); the RTL of run r04 is the frozen RTL now. The candidate left
is the MIMO start, which can lock on a wrong mix (`spurious_lock`, `s5_y_rows`).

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
| `make signoff` | full rebuild, `signoff run`, and the project's own checks (hours); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

`build/` may be a link to a cache folder; every flow stage reruns when the content of
its inputs changes.
