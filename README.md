# SHRX receiver slice

SHRX is one flat ASAP7 block of a self-homodyne coherent receiver. It aligns an X/Y
data stream with two polarization-diverse copies of the transmitted tone in four
SRAM ring buffers (sixteen `fakeregfile_128x64` macros), combines the tone copies
into one LO estimate per word, mixes both tributaries down with it and separates the
polarizations with an adaptive 4x4 real MIMO. It runs at 1.0 GHz, one 128-bit word
per cycle, and sends 96 bits of 6-bit soft values per cycle to the FEC. The flow is
OpenROAD-flow-scripts with Tcl hooks and Python for the floorplan.

![routed layout of run r10](runs/images/r10_route.png)

The block is **signed off** as release 1.0: run r10 (`runs/r10_clean_run.rst`), one
uninterrupted `make signoff` of commit 53fea65 (RTL of 510611d) from an empty `build/`,
ended with SIGNOFF PASS, every project check passed on the same routed database, and
`signoff run signoff/shrx.toml --release` passed on it too. Every figure in the table
below comes from that run. Release 1.1 changes the function in five places (MIMO update
rounding, the gain loop's dead band, and three mends at a tone reset, after a dsp reset and
under idle gating) and is laid out by the whole flow from the patched sources (`make
signoff`); its first run, r16, routed clean but had not ended when this commit was made
(see Release 1.1). Release 1.0.1, the rebuild of 1.0 with the flow's fixes, is not signed off: runs r13 and r15 ended with SIGNOFF FAIL on
M6 spacing beside the `scan_clk` trunks alone (see Release 1.0.1). The open rows stand in
`signoff/pending`.

## Targets and measured results

| Target | Limit | Measured (run r10) | Source |
|---|---|---|---|
| Throughput | 1 word per cycle | 1.0000 (`bench_words_per_cycle`) | bench `workload` |
| Setup at SS 0.63 V 100 C, 5% OCV | >= 0 in every mode | +4.1 ps (func and capture), +251.2 ps (shift) | `slack` |
| Hold at SS and FF | >= 0 in every mode | +0.8 ps at FF, into a macro's write data (estimate: typical-only macro view) | `slack` |
| Skew per fast domain, func and capture | 80 ps | `dsp_clk` 58.6 ps at SS, 62.4 ps at FF; `tone_clk` 62.4 and 46.5 ps | `make clock-tree-report` |
| Insertion per fast domain | 350 ps | `dsp_clk` 319.7 ps at SS, 233.4 ps at FF; `tone_clk` 261.3 and 179.6 ps | same |
| Clock slew | 60 ps at TT | 47.6 ps | `clocks` |
| Signal slew | Liberty's 320 ps | 0 pins over; worst 279.6 ps at SS, 265.9 ps at FF | `electrical` |
| Idle standard-cell power | at most 15% of full load | 11.48% (6.275 against 54.650 mW at TT, routed netlist with its own SPEF) | `make idle-power` |
| SLVT share | at most 28% of cells | 11.0% (9,268 of 84,065 cells, counted by cell name in the routed netlist) | r10 netlist |
| Utilization, aspect, outline | 53%, 3:2, die at most 30,360 um2 | core 210.76 x 140.40 um (1.501), die 30,354 um2; 50.6% placed, 53.6% routed | `scripts/check_floorplan.py`, `goals` |
| Static IR drop | at most 2% per rail | VDD 1.48%, VSS 1.64% at 79.1 mW with 1.5 mW a macro (estimate: typical-only macro view) | `ir` |
| DRC | no class beyond a stock block's | 0 on 66 of 330 windows | `drc` |
| Signals on M1 to M7 | M7 | met | `routing` |
| Size | the plan's measured size by unit | 80,326 synthesized, 84,065 after routing | `size`, plan section Sizing parameter |

The other sign-off checks of run r10 passed as well: lock, design, bench (12 runs,
24 cases), coverage (99.7% of lines, 98.9% of branches), mutants (26 of 30 and 19 of
20), structure, crossings, equiv, rtl, gatesim (24 of 24), placement, macros, grid,
parasitics, corners, power, constrained, sdc, exceptions, lvs (traced pins, as the kit
has no LVS deck) and goals. The project's checks on the same database passed: the
floorplan check, scan flush through all eight chains (7,706 flops), the controller
simulation on the routed and the synthesized netlist, the four-state reset run,
the macro collision test, the clock-tree report, the idle-power ratio and the load
check of every hand-off view.

## What is closed and what is open

Closed:
- Specification, interface notes, plan (with the measured size by unit) and review
  table in `doc/`; a third review of the blind acquisition and the AGC step (T1 to
  T11) is entered with what the reference model showed, and the cases it asked for
  (T4, T7, T8, T10, T11) run in the bench and the model check.
- Reference model with property checks, generated cases, full RTL at
  `UPDATE_SAMPLES` = 1, self-checking testbench (12 runs of 24 cases, each compared
  cycle by cycle with the reference model).
- MIMO acquisition: the blind start locks all 100 random channels, every run of the
  45 and 90 degree channels and every S5 seed below 1% decision errors after the
  stated 576 words (reference model check). The AGC recovers from a zero gain at
  every `agc_shift`.
- Outline at the locked goal: die 30,354 um2 (at most 30,360), core 210.76 x
  140.40 um.
- Clock insertion, skew and slew in both fast domains at both corners, routed:
  clock roots placed by script, a buffer after the dsp select, ICGx4 gates, late
  leaves retapped, wide leaves split, branches balanced to the latest.
- Setup and hold in every mode and corner, shift included; signal slew, after the
  ECO stage mends nets over 270 ps on the routed extraction; IR drop and DRC.
- One uninterrupted `make signoff` from an empty `build/` with SIGNOFF PASS and
  every project check passing (run r10), and `--release` passing on its database.
- Hand-off: views written and each loaded in a fresh session (`make views`,
  `make views-check`), the controller table on both netlists, and
  `doc/integration.rst` with the measured clock, supply and chain figures of r10.

Open:
- Release 1.1 is not signed off: run r16 had not ended when this commit was made (row
  `release_1_1`). An early read of its first ECO pass passed routing, with the `scan_clk`
  trunks at the least width, and failed hold at FF by 12.4 ps into the tone ring macros,
  which its second pass was repairing. The sign-off of r16's final database, its views and
  the project's own checks on it have not run. The first full sign-off of 1.1 must run with
  `SIGNOFF_FLAGS=--record`, since `runs/signoff.csv` has no row for `shrx_1_1` yet.
- Reproducibility (`rebuild` in `signoff/pending`): release 1.0.1 is not signed off.
  Runs r13 (commit 36f2ed5) and r15 (commit 333bc8b), each one `make signoff` of the
  release from an empty `build/`, ran every step, passed 27 sign-off items, every project
  check and every view, and failed `routing` on signal wires 64 nm from a `scan_clk`
  trunk on M6, where the kit asks 72 nm beside a wire that wide (one fault in r13, four in
  r15, all where the trunks leave their buffers at the north pin). The router's own check
  does not flag them. The trunks now have the least width, which run r16 of release 1.1
  carries; release 1.0.1 has not been run with it.

Open (each stands in `signoff/pending` with its figure and cause):
- Reference-model misses of the third review: acquisition after exactly 576 words in
  3 of 500 startups (`acquisition_time`), gain swing with the least AGC step
  (`agc_gain_swing`), update rounding bias (`mimo_update_bias`), and acquisition at
  the two ends of the stated level window (`level_window`, model check T4). Each
  needs an RTL or specification change, which would reopen the RTL freeze.
- Five mutants survive the mutants check (`mutant_survivors`); RTL assertions catch
  each in the bench's own RTL simulation, but the mutants check simulates a
  flattened netlist without assertions, and none of them reaches a port.

Noted, not failing: in r10, hold at FF is met by 0.8 ps on a path into a macro, whose
view is typical only (the ECO of release 1.0.1 aims higher: +6.3 ps in r15, see below), and
the sign-off DRC deck covers 66 of the die's 330 windows.

## RTL freeze

The RTL is frozen again at commit 510611d. It was reopened from 53f719e and f47fd74
for failing checks: the reference model's spurious lock of the decision-directed
MIMO start (53 of 100 random channels above 1% without the blind phase) and the AGC
step that rounds to zero at large `agc_shift`. Synthesis of the assertion-only
changes of that commit is unchanged.

## Release 1.1 (laid out by run r16, not yet signed off)

Release 1.1 changes the function in five places, each stated in the specification beside
what release 1.0 does:

- the MIMO update rounds to nearest (a round bit for each of the 16 step entries enters the
  accumulate as its carry);
- the gain loop holds its step in a dead band while `56 * agc_target < P_T < 72 * agc_target`;
- the tone rings are not written while the synchronized tone reset is asserted, so a tone
  reset in traffic no longer overwrites slot 0 while the dsp side still reads it (their write
  enable is a register in the tone write sequencer);
- the tone read counter is loaded in the cycle that ends a dsp reset, so at `Ld` = 0 the first
  data word after the reset is paired (with `Lt` of 256 or more the first word paired is the
  next one, as the interface and integration notes state);
- the null guard's count changes only on ok words, so idle gating changes no state.

Release 1.0's `rtl/`, model, cases and testbench stay as built. Every change of 1.1 is a
patch in `eco/eco1/` (listed in `eco/eco1/series`) that `make eco1-copy` applies to a copy
in `build/eco1/`. Each of the last three changes has a model patch, a bench case that failed
on the RTL without its mend and passes with it (`tone_reset_slot`, `tone_reset_collision`,
`first_word`, `null_count_stop`), and a requirement in the case generator that checks the
expected behaviour itself. The bench case `tone_rings_test_mode` checks that the tone rings are
not written in test mode. It leaves test mode without a reset, twice with different tone words
in the shift, and the outputs afterwards must match. It fails when the write enable ignores
`test_mode`. Its shift inputs change 400 ps after each rise of `scan_clk`, inside the shift
budgets, and the tone word left on `tone_in` after the last rise differs between the runs, so
the case also fails when the tone branch shifts on the falling edge of `scan_clk`. The whole
bench of the copy passes (12 runs, 35 cases), as do the unit checks of the rounding and the
dead band with their six wrong copies (`make eco1-unit`) and the four-state reset run of the
patched RTL (`make eco1-four-state`).

Release 1.1 is laid out by the whole flow from the patched copy: `make signoff` builds the
copy, runs the flow on its RTL, and judges the result with `signoff/shrx_1_1.toml`, the
project's own checks of 1.1 (`make own-checks-1-1`) and the views' load test. The functional
ECO that made 1.1 from release 1.0's routed database (`eco/eco1_stage.mk`,
`eco/eco1_signoff.mk`, the `eco/eco1_*` scripts and `signoff/shrx_eco1.toml`) is no longer
part of the build or of CI. It stays in the tree and runs at commit 2ef25c3, before the
three mends (`make eco1-stage ECO1_RELEASED=...`; record `runs/eco1_stage_r15.rst`, where its
repair left -17.2 ps of setup on the new paths).

Run r16 (record `runs/r16_release_run.rst`) is the first `make signoff` of release 1.1,
from a clean clone of commit 3465fd5 with an empty `build/`; the bench of commit 4d72432,
which adds the four cases, was pulled into the clone before its sign-off step. It had not
ended when this commit was made:

- Synthesis gave 81,235 cells, global routing had no overflow, detailed routing ended at 0
  violations, and the first ECO pass (10 clock buffers moved out of macro channels, 15 slew
  nets, 14 hold buffers) rerouted every signal net clean on its first try.
- Early read: the first pass's database, taken through the final steps and GDS in a folder
  of its own and judged with `signoff/shrx_1_1.toml`, passed 27 items, routing
  among them, and failed `slack` (hold at FF -12.4 ps into `u_ring_b`'s write data, 40
  endpoints, after the first pass moved six of the tone tree's buffers out of the macro
  channels) and `record` (no row for `shrx_1_1` in `runs/signoff.csv`, which only a full run
  with `--record` writes). Setup at SS was +2.1 ps on an input port path, clock slew 42.3 ps,
  IR drop 1.83%, 79.05 mW. Its bench, mutants and coverage ran on the copy of 3465fd5, without
  the four new cases; two new mutants survived in the tone rings' write enable (row
  `mutant_survivors`).
- The second ECO pass read that hold miss on its own extraction (-12.37 ps), inserted 99
  hold buffers (+5.14 ps on that extraction) and was routing when this commit was made. The
  flow now keeps each pass's database (commit 8cb40d1), so `make signoff` on r16's build
  resumes at the second pass.

Other work on release 1.1 that stands as before: model check T9 passes in 1.1's model
(off-diagonal mean +0.6, 1.0: -22.0) and T5 passes on its noise sequence (2.5% at full
scale, 1.0: 10.7%), but over 40 noise sequences 5 exceed 5% at `agc_shift` 12 (row
`agc_gain_swing`); T1 and T4 still fail with the thresholds unchanged. Mutants on the patched
RTL before the three mends: 26 of 30 and 19 of 20 caught, the five survivors of 1.0;
coverage 99.67% of lines and 98.94% of branches. `make ci` runs the copy's lock, design and
bench, the unit checks, the case check and the four-state run of the patched RTL
(`make eco1-ci`); it passed in a clean clone of commit 4d72432 with an empty HOME in 48
minutes, beside run r16. Mutants and coverage of the patched RTL are left to `make signoff`.

## Release 1.0.1 (not signed off)

Release 1.0.1 makes the rebuild of the block repeatable and gives its margins room. What the
flow has gained since release 1.0 (records `runs/r11_release_run.rst` to
`runs/r15_release_run.rst`):

- Where two builds part: on one machine, builds of the same inputs gave byte-identical
  databases through synthesis, floorplan and placement (r15's placement equals r14's, and
  r11's to r13's equal each other). The tree differed when the late-leaf pass took the clock
  trees in the order of their database handles' memory addresses; it now takes them by name.
  Global routing still writes slightly different databases from equal inputs, inside the
  tool, and detailed routing follows it.
- The ECO runs in two passes, the second on a new extraction of the first one's result, aims
  at 10 ps of setup and 5 ps of hold, and at 15 ps into the ring macros, pads its changed
  cells by a site, and tears up every signal net before its one router run (runs r11 and r12
  stopped after local retries; r13 routed both passes clean this way).
- The clock trunks' routing rule has triple spacing on M6 and M7 (96 nm), since the kit asks
  72 nm beside a wire that wide and run r13's sign-off failed on one wire 64 nm from the
  `scan_clk` trunk, its only failed item. With that spacing the dsp trunk's landing beside an
  M7 power strap overflowed global routing (r14), so each controller's root now sits in the
  middle of the gap between the straps of M7 and of M6 (1.7 um and 0.7 um from the registers'
  centre for `dsp_clk`).

The runs of 1.0.1:

| Run | Commit | End |
|---|---|---|
| r11 | df4f214 | ECO's first pass: DRT-1231 on two untouched pins, then 163 violations |
| r12 | bfc37eb | ECO's first pass: 163 violations after a reroute of every signal net |
| r13 | 36f2ed5 | SIGNOFF FAIL on routing (one M6 spacing fault at a trunk); 27 items, every project check and view passed |
| r14 | 950d464 | global routing overflow at the dsp controller (wider trunk spacing) |
| r15 | 333bc8b | SIGNOFF FAIL on routing (four M6 spacing faults at the `scan_clk` trunks' start); 27 items, every project check and view passed |

Run r15 (record `runs/r15_release_run.rst`) has the figures that release 1.0.1 would
carry: setup +10.3 ps at SS (func and capture), +259.5 ps in shift; hold +6.3 ps at FF
and +26.7 ps at SS in every mode; worst signal slew 294.7 ps at SS and 258.5 ps at FF
(limit 320); clock slew 46.0 ps at TT; static IR drop 1.49% (VDD) and 1.63% (VSS); DRC 0;
84,090 cells after routing; 79.05 mW; `dsp_clk` insertion and skew 322.6 and 60.7 ps at SS,
235.4 and 64.2 ps at FF, `tone_clk` 252.3 and 63.5, 172.6 and 47.0 ps; idle power 11.46%.
Against r10 (release 1.0): setup +4.1 to +10.3 ps
and hold +0.8 to +6.3 ps, the margins the ECO now aims at; signal slew, clock slew, IR drop
and power moved by at most 15.1 ps, 1.6 ps, 0.01 points and 0.07 mW. What keeps the release
open is the routing fault above, which the router does not see (record r15 gives where the
trunk and the wires lie). Since commit 3465fd5 the `scan_clk` trunks have a rule of their own
at the least width (triple spacing kept), so no wide-wire spacing applies beside them; it
holds for `make signoff-release` too, which has not been run with it.

## Release 1.0

Release 1.0 is commit 0df65f3, whose design, flow, constraints and scripts are those of
commit 53fea65 (RTL of 510611d); its figures come from run r10 alone.
`signoff run signoff/shrx.toml --release` passed on the routed database of run r10
(SIGNOFF PASS, 29 checks passed, recorded in `runs/r10_clean_run.rst`). The five rows of
the project's own listed above stand open in `signoff/pending` and are the known
limitations of version 1.0 (the reference-model misses T1, T4, T5 and T9, and five
mutants that the bench does not catch). The release contains the RTL, the flow that
rebuilds the block with `make signoff`, the hand-off views that `make views` writes and
the integration notes.

A clean rebuild of release 1.0 did not repeat r10. A fresh clone of 0df65f3 with an empty
`build/`, on another machine of the same kind with the flow's 8 cores, matched r10 through
the tree and global routing, but its ECO stage read worst slack -5.62 ps (setup) and
+5.03 ps (hold) where r10 read -5.18 and +4.36, mended the same 17 slew nets differently
(5 split, 8 sized, 4 buffered, against 8, 7 and 3), and its detailed routing went from
787 to 90 violations and then stopped:

```
[ERROR DRT-1231] Pin u_mimo_update.correlation\[0\]\[36\]$_DFF_P_/SE does not have access point
Error: eco.tcl, 169 DRT-1231
```

No sign-off ran on that rebuild. Release 1.0's sign-off therefore rests on one run, and
its margins (setup +4.1 ps, hold +0.8 ps at FF into a ring macro's write data) are smaller
than the movement between the two builds. Until release 1.0.1 is signed off, release
1.0 stands on r10 alone.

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
| `make eco-route-test` | the ECO routing's retries with a stand-in router (part of `make ci`) |
| `make unit-sizes` | synthesis with each unit kept, for the plan's size table |
| `make views-check` | loads each hand-off view in a fresh tool session |
| `make keep-run RUN=rNN` | copies the routed database, netlist, SPEF and GDS of a run to `build/runs/` |
| `make signoff` | release 1.1: the patched copy, the whole flow on its RTL, the views, `signoff run` of `signoff/shrx_1_1.toml`, the project's own checks of 1.1 and the views' load test (hours); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make signoff-release` | release 1.0.1: the flow on the released RTL, `signoff run` of `signoff/shrx.toml`, the project's own checks and the views |
| `make eco1-copy` | the sources of release 1.1 in `build/eco1/`: committed files patched by `eco/eco1/series`, with the case files of `eco/eco1/cases` |
| `make eco1-model-check`, `make eco1-bench` | the model check and lock, design and bench through `signoff/shrx_1_1.toml`, on that copy |
| `make eco1-cases`, `make eco1-cases-check` | regenerate the copy's cases into `eco/eco1/cases`, or fail where they differ from a fresh generation |
| `make eco1-unit`, `make eco1-ci` | the unit checks of the patched RTL; every ECO check of `make ci` |
| `make own-checks-1-1` | the project's own checks of release 1.1 on the flow's routed database, with the RTL, bench and cases of the patched copy |

`build/` may be a link to a cache folder; every flow stage reruns when the content of
its inputs changes. The flow takes release 1.0's sources by default and release 1.1's with
`FLOW_DESIGN=build/eco1/design.json`, which `make signoff` gives.

The functional ECO stage of release 1.1 (`eco/eco1_stage.mk`, `eco/eco1_signoff.mk`, the
`eco/eco1_*` scripts and `signoff/shrx_eco1.toml`) stays in the tree outside the build and
CI. It runs at commit 2ef25c3, where its targets (`make eco1-stage`, `make signoff-eco1`,
`make eco1-frozen-check` and the rest) are listed in that commit's README.
