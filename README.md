# SHRX receiver slice

SHRX is one flat ASAP7 block of a self-homodyne coherent receiver. It aligns an X/Y
data stream with two polarization-diverse copies of the transmitted tone in four
SRAM ring buffers (sixteen `fakeregfile_128x64` macros), combines the tone copies
into one LO estimate per word, mixes both tributaries down with it and separates the
polarizations with an adaptive 4x4 real MIMO. It runs at 1.0 GHz, one 128-bit word
per cycle, and sends 96 bits of 6-bit soft values per cycle to the FEC. The flow is
OpenROAD-flow-scripts with Tcl hooks and Python for the floorplan.

![routed layout of run r16](runs/images/r16_final.png)

The block is **signed off** as release 1.1: run r16 (`runs/r16_release_run.rst`) laid out the
patched sources of 1.1 by the whole flow (`make signoff`) and ended with SIGNOFF PASS of
`signoff/shrx_1_1.toml`, with every project check of 1.1 and the load test of every hand-off view
passing on the same routed database. The figures below come from its last step, `make signoff
SIGNOFF_FLAGS=--record` of commit c3fa682 on r16's build (see Release 1.1 for how the run was
resumed). The release bars of 1.1 (`signoff run signoff/shrx_1_1.toml --release`, the record
check included) passed on the same database as well, with 29 checks. Run r17
(`runs/r17_clean_run.rst`), one `make signoff` of commit 21c3a16 from an empty `build/` (stopped
once by the end of a working session after the GDS and started again on the same build), gave
SIGNOFF PASS of `signoff/shrx_1_1.toml` too, every project check and view, r16's sign-off figures and
r16's final DEF, routed netlist and views byte for byte. Release 1.0 stays signed
off by run r10 (commit 53fea65). Release 1.0.1, the rebuild of 1.0 with the flow's fixes, is not
signed off (run r18: one M6 spacing fault beside the `tone_clk` trunk). The open rows stand in
`signoff/pending`.

## Targets and measured results

| Target | Limit | Measured (run r16, release 1.1) | Source |
|---|---|---|---|
| Throughput | 1 word per cycle | 1.0000 (`bench_words_per_cycle`) | bench `workload` |
| Setup at SS 0.63 V 100 C, 5% OCV | >= 0 in every mode | +6.4 ps (func and capture, `data_in[17]` to `data_entry[16]`), +278.4 ps (shift) | `slack` |
| Hold at SS and FF | >= 0 in every mode | +5.6 ps at FF, +26.7 ps at SS | `slack` |
| Skew per fast domain, func and capture | 80 ps | `dsp_clk` 57.7 ps at SS, 53.9 ps at FF; `tone_clk` 73.4 and 73.5 ps | `make clock-tree-report` |
| Insertion per fast domain | 350 ps | `dsp_clk` 315.7 ps at SS, 222.8 ps at FF; `tone_clk` 278.4 and 198.8 ps | same |
| Clock slew | 60 ps at TT | 42.4 ps | `clocks` |
| Signal slew | Liberty's 320 ps | 0 pins over; worst 253.6 ps at SS, 263.5 ps at FF | `electrical` |
| Idle standard-cell power | at most 15% of full load | 11.47% (6.259 against 54.556 mW at TT, routed netlist with its own SPEF) | `make idle-power` |
| SLVT share | at most 28% of cells | 10.6% (8,993 of 84,864 cells, counted by cell name in the routed netlist) | r16 netlist |
| Utilization, aspect, outline | 53%, 3:2, die at most 30,360 um2 | core 210.76 x 140.40 um (1.501), die 30,354 um2; 51.0% placed, 53.9% routed | `scripts/check_floorplan.py`, `goals` |
| Static IR drop | at most 2% per rail | VDD 1.49%, VSS 1.83% at 79.1 mW with 1.5 mW a macro (estimate: typical-only macro view) | `ir` |
| DRC | no class beyond a stock block's | 0 on 66 of 330 windows | `drc` |
| Signals on M1 to M7 | M7 | met | `routing` |
| Size | the plan's measured size by unit | 81,219 synthesized, 84,864 after routing | `size`, plan section Sizing parameter |

The other sign-off checks of run r16 passed as well: lock, design, bench (12 runs, 35 cases),
coverage (99.7% of lines, 98.9% of branches), mutants (29 of 30 and 19 of 20), structure,
crossings, equiv, rtl, gatesim (24 of 24), placement, macros, grid, parasitics, corners, power,
constrained, sdc, exceptions, clocks, electrical, routing, lvs (traced pins, as the kit has no LVS
deck) and goals. The project's checks of 1.1 on the same database passed: the floorplan check, scan
flush through all eight chains (7,723 flops), the controller simulation on the routed and the
synthesized netlist, the four-state reset run of the patched RTL, the macro collision test, the
clock-tree report, the idle-power ratio and the load check of every hand-off view.

## What is closed and what is open

Closed:
- Specification, interface notes, plan (with the measured size by unit) and review table in
  `doc/`, stating release 1.1; the third review of the blind acquisition and the AGC step (T1 to
  T11) is entered with what the reference model showed.
- Reference model with property checks, generated cases, full RTL at `UPDATE_SAMPLES` = 1, and a
  self-checking testbench (release 1.1: 12 runs of 35 cases, each compared cycle by cycle with the
  reference model or, for `tone_rings_test_mode`, between two runs of one sequence).
- Release 1.1's five function changes (MIMO update rounding, the gain loop's dead band, and the
  three mends at a tone reset, after a dsp reset and under idle gating), each with the cases that
  failed without it.
- Outline at the locked goal: die 30,354 um2 (at most 30,360), core 210.76 x 140.40 um.
- Clock insertion, skew and slew in both fast domains at both corners, routed; setup and hold in
  every mode and corner, shift included; signal slew, IR drop and DRC (run r16).
- Sign-off of release 1.1 (run r16) and of release 1.0 (run r10), each with SIGNOFF PASS and
  `--release`.
- Release 1.1 rebuilt from committed files: run r17, `make signoff` from an empty `build/`, repeated
  r16's layout, views and verdict (the release bars were run on r16's database only).
- Hand-off: views written and each loaded in a fresh session (`make views`, `make views-check`),
  and `doc/integration.rst` with the measured clock, supply and chain figures of r16.

Open (each stands in `signoff/pending` with its figure and cause):
- Reproducibility (`rebuild`): release 1.0.1 is not signed off. Runs r13 and r15 failed `routing`
  on M6 spacing beside the `scan_clk` trunks, which now have the least width. Run r18
  (`runs/r18_release_run.rst`), `make signoff-release` from an empty `build/` in three sittings,
  routed clean there and failed `routing` on one M6 spacing fault beside the `tone_clk` trunk
  near its root buffer; its other 28 checks, every project check and every view passed (setup
  +11.8 ps, hold +5.2 ps). One detailed route takes 25 to 30 GB, so only one run at a time can
  route on this machine.
- Reference-model misses of the third review: acquisition after exactly 576 words in 3 of 500
  startups (`acquisition_time`), gain swing with the least AGC step over some noise sequences
  (`agc_gain_swing`), and acquisition at the two ends of the stated level window
  (`level_window`, model check T4).
- Two mutants of release 1.1 survive (`mutant_survivors`): a bit of the marker constant that no
  output carries, and branch gates that never close, which changes idle power only.

Noted, not failing: setup at SS is met by 6.4 ps on an input port path and hold at FF by 5.6 ps
(the ECO aims at 10 and 5 ps on its own extraction); paths into the macros are estimates, since
their view is typical only; the sign-off DRC deck covers 66 of the die's 330 windows.

## RTL freeze

The RTL is frozen again at commit 510611d. It was reopened from 53f719e and f47fd74
for failing checks: the reference model's spurious lock of the decision-directed
MIMO start (53 of 100 random channels above 1% without the blind phase) and the AGC
step that rounds to zero at large `agc_shift`. Synthesis of the assertion-only
changes of that commit is unchanged.

## Release 1.1 (signed off by run r16)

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
not written in test mode and that the tone branch shifts on the rising edge of `scan_clk`. It
leaves test mode without a reset, outside the tester's rule, twice with different tone words in
the shift, and the outputs afterwards must match. The whole bench of the copy passes (12 runs,
35 cases), as do the unit checks of the rounding and the dead band with their six wrong copies
(`make eco1-unit`) and the four-state reset run of the patched RTL (`make eco1-four-state`).

Release 1.1 is laid out by the whole flow from the patched copy: `make signoff` builds the
copy, runs the flow on its RTL, and judges the result with `signoff/shrx_1_1.toml`, the
project's own checks of 1.1 (`make own-checks-1-1`) and the views' load test. After the second
ECO pass a skew stage (`flow/eco_skew.tcl`) swaps the buffers that drive each clock's earliest
sinks to a higher threshold voltage of the same footprint, until the sinks behind the gates
spread over at most 75 ps at SS. The functional ECO that made 1.1 from release 1.0's routed
database (`eco/eco1_stage.mk`, `eco/eco1_signoff.mk`, the `eco/eco1_*` scripts and
`signoff/shrx_eco1.toml`) is no longer part of the build or of CI. It stays in the tree and runs
at commit 2ef25c3, before the three mends (`make eco1-stage ECO1_RELEASED=...`; record
`runs/eco1_stage_r15.rst`).

Run r16 began as `make signoff` of commit 3465fd5 in a clean clone with an empty `build/`. The
end of a working session stopped it in its second ECO pass; `make signoff` at e62cedc, whose
flow keeps each pass's database, resumed it there. Its sign-off passed, but the project's clock
tree report showed `tone_clk`'s sinks 94.6 ps apart at SS (83.4 ps at FF), since the first ECO
pass had moved six of the tone tree's buffers out of the macro channels. The skew stage (commit
c3fa682) took that to 73.4 ps in four swaps with no wire changed, and `make signoff` of c3fa682
on the same build reran the skew stage, the final steps, GDS, views, the sign-off and the own
checks; the second pass's database was renamed by hand to the name that commit gives it.
Synthesis gave 81,219 cells, global routing had no overflow and detailed routing and both ECO
reroutes ended at 0 violations. Against release 1.0.1's run r15, setup at SS went from +10.3 to
+6.4 ps and hold at FF from +6.3 to +5.6 ps, and the routing faults at the `scan_clk` trunks are
gone.

Other work on release 1.1 that stands as before: model check T9 passes in 1.1's model
(off-diagonal mean +0.6, 1.0: -22.0) and T5 passes on its noise sequence (2.5% at full
scale, 1.0: 10.7%), but over 40 noise sequences 5 exceed 5% at `agc_shift` 12 (row
`agc_gain_swing`); T1 and T4 still fail with the thresholds unchanged. `make ci` runs the copy's
lock, design and bench, the unit checks, the case check and the four-state run of the patched RTL
(`make eco1-ci`). Mutants and coverage of the patched RTL are left to `make signoff`.

## Release 1.0.1 (not signed off)

Release 1.0.1 makes the rebuild of the block repeatable and gives its margins room. What the
flow has gained since release 1.0 (records `runs/r11_release_run.rst` to
`runs/r15_release_run.rst`; the latest rebuild is run r18, `runs/r18_release_run.rst`):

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
(SIGNOFF PASS, 29 checks passed, recorded in `runs/r10_clean_run.rst`). Its known limitations are the
reference-model misses T1, T4, T5 and T9 and five mutants that its bench does not catch (4, 11,
14, 20 and 93). Release 1.1 mends T9 and catches three of those mutants; the rest stand in
`signoff/pending`. The release contains the RTL, the flow that rebuilt the block with `make
signoff` at that commit, the hand-off views that `make views` writes and the integration notes.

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
| `make model-check` | property checks of release 1.0's reference model (T1, T4, T5 and T9 fail; 1.1 mends T9, the others are listed) |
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
