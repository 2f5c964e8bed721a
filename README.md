# SHRX receiver slice

SHRX is one flat ASAP7 block of a self-homodyne coherent receiver. It aligns an X/Y
data stream with two polarization-diverse copies of the transmitted tone in four
SRAM ring buffers (sixteen `fakeregfile_128x64` macros), combines the tone copies
into one LO estimate per word, mixes both tributaries down with it and separates the
polarizations with an adaptive 4x4 real MIMO. It runs at 1.0 GHz, one 128-bit word
per cycle, and sends 96 bits of 6-bit soft values per cycle to the FEC. The flow is
OpenROAD-flow-scripts with Tcl hooks and Python for the floorplan.

![routed layout](runs/images/r04_route.png)

The block is **not signed off**, and release 1.0 is not signed off. The function
fixes (blind MIMO acquisition, least AGC step) changed the RTL at commit 510611d. The
clean rebuild of that RTL (run r06, `runs/r06_clean_build.rst`, `make signoff` from an
empty `build/`) reached detailed routing and stalled there at 30 Rect Only violations
on M5, with a die 40 um2 over the goal; both causes and two more found on the way are
fixed in commits 9a7b56a, 2061c60 and f1977c7. Run r07 (`runs/r07_cts_partial.rst`)
took those fixes to the tree stage before the session ended: die 30,354 um2, every scan and
ring output mended in shift, `tone_clk` within both limits at the tree, `dsp_clk` still
over (395.1 ps insertion, 97.5 ps skew at SS, placement estimate).
The layout figures below are therefore still those of run r04 (`runs/r04_route.rst`:
RTL of commit f47fd74, flow of b800e35), whose routed database was lost; runs r05 and
r06 give the clock figures at the tree stage.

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
| Utilization, aspect, outline | 53%, 3:2, die at most 30,360 um2 | core 210.76 x 140.40 um (1.501), die 30,354 um2; 50.4% placed | r05 placement, `scripts/check_floorplan.py` |
| Static IR drop | at most 2% per rail | both rails pass at 79.1 mW with 1.5 mW a macro (estimate: typical-only macro view) | r04 `ir` |
| Placed setup (trial target) | >= -50 ps | -5.85 ps at SS, func, ideal clocks | r04 placement |
| Signals on M1 to M7 | M7 | met | r04 `routing` |
| Size | the plan's measured size by unit | 80,342 synthesized (r06); 83,557 after routing (r04) | plan, section Sizing parameter |

Other sign-off checks of run r04 that passed: lock, design, bench (12 runs),
coverage, mutants (26 of 30 and 19 of 20), size, structure, crossings, equiv, rtl,
gatesim (24 of 24), placement, macros, grid, routing, power, electrical, drc
(stock-block rule classes aside, on 66 of 330 windows), lvs (traced pins, as the kit
has no LVS deck), corners, parasitics, constrained, sdc, exceptions and goals.

## What is closed and what is open

Closed:
- Specification, interface notes, plan (with the measured size by unit) and review
  table in `doc/`, with each review case named against its test; a third review of
  the blind acquisition and the AGC step (T1 to T11) is entered with what the
  reference model showed.
- Reference model with property checks, generated cases, full RTL at
  `UPDATE_SAMPLES` = 1, self-checking testbench (12 runs of 24 cases), with the review cases of T4, T7, T8,
  T10 and T11 compared against the reference model.
- MIMO acquisition: the blind start locks all 100 random channels, every run of the
  45 and 90 degree channels and every S5 seed below 1% decision errors after the
  stated 576 words (reference model check); the bench runs a channel that the old
  start locked wrongly. The AGC recovers from a zero gain at every `agc_shift`.
- Outline at the locked goal: die 30,354 um2 (at most 30,360), core 210.76 x
  140.40 um, 50.4% placed utilization (run r05).
- Clock roots placed by script, trunks on M6 and M7 with a double-width rule,
  branches balanced to the latest; at the tree stage `dsp_clk` insertion fell from
  447.1 to 364.8 ps at SS (placement estimate, r04 against r05).
- Shift hold: a pass after the tree and a port pass in the ECO stage, each with the
  shift constraints alone.
- Controller netlist table, view writing and loading, idle-power record and the
  integration notes are written (`doc/integration.rst`); their figures come from the
  clean run.

Open (each stands in `signoff/pending` with its figure and cause):
- A whole `make signoff` of the frozen RTL with the last flow fixes (`clean_run`); the
  slack, clocks and `clock_insertion` rows carry the r04 figures until then.
- `dsp_clk` insertion and skew (424.9 ps routed in r04; 364.8 to 395.1 ps at the tree
  in r05 to r07, placement estimate) against 350 ps and 80 ps.
- The hand-off deliverables from a final routed database: controller table on the
  routed netlist, idle ratio, views and their load check, and the measured figures in
  `doc/integration.rst`.
- Reference-model misses of the third review: acquisition after exactly 576 words in
  3 of 500 startups (`acquisition_time`), gain swing with the least AGC step
  (`agc_gain_swing`), update rounding bias (`mimo_update_bias`), and acquisition at
  the two ends of the stated level window (`level_window`, model check T4).
- Five mutants survive the mutants check (`mutant_survivors`); RTL assertions catch
  each in the bench's own RTL simulation.

## RTL freeze

The RTL is frozen again at commit 510611d. It was reopened from 53f719e and f47fd74
for failing checks: the reference model's spurious lock of the decision-directed
MIMO start (53 of 100 random channels above 1% without the blind phase) and the AGC
step that rounds to zero at large `agc_shift`. Synthesis of the assertion-only
changes of that commit is unchanged.

## Release 1.0

Release 1.0 is not signed off: `signoff run signoff/shrx.toml --release` has not been
run, because rows stand in `signoff/pending`. No `v1.0` tag is set.

## Building

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog
and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (this is the test command) |
| `make cases` | regenerate `tests/cases/` from the reference model |
| `make model-check` | property checks of the reference model (T1, T4, T5 and T9 fail, as listed) |
| `make bench` | lock, design and bench through `signoff` |
| `make place`, `make gds` | the flow into `build/flow/`, to placement or to GDS |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and the mode SDCs in `build/views/` |
| `make testmode-sim`, `make scan-sim`, `make four-state` | the project's own netlist and reset simulations |
| `make clock-tree-report`, `make idle-power` | skew, insertion and idle power |
| `make unit-sizes` | synthesis with each unit kept, for the plan's size table |
| `make views-check` | loads each hand-off view in a fresh tool session |
| `make keep-run RUN=rNN` | copies the routed database, netlist, SPEF and GDS of a run to `build/runs/` |
| `make signoff` | full rebuild, `signoff run`, and the project's own checks (hours); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

`build/` may be a link to a cache folder; every flow stage reruns when the content of
its inputs changes.
