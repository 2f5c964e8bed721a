# SHRX receiver slice

SHRX is one flat ASAP7 block of a self-homodyne coherent receiver. It aligns an X/Y
data stream with two polarization-diverse copies of the transmitted tone in four
SRAM ring buffers (sixteen `fakeregfile_128x64` macros), combines the tone copies
into one LO estimate per word, mixes both tributaries down with it and separates the
polarizations with an adaptive 4x4 real MIMO. It runs at 1.0 GHz, one 128-bit word
per cycle, and sends 96 bits of 6-bit soft values per cycle to the FEC. The flow is
OpenROAD-flow-scripts with Tcl hooks and Python for the floorplan.

![routed layout of run r10](runs/images/r10_route.png)

The block is **signed off**: run r10 (`runs/r10_clean_run.rst`), one uninterrupted
`make signoff` of commit 53fea65 (RTL of 510611d) from an empty `build/`, ended with
SIGNOFF PASS, every project check passed on the same routed database, and
`signoff run signoff/shrx.toml --release` passed on it too. Every figure below comes
from that run. Its sign-off has not been repeated: a clean rebuild of the same commit on
another machine stopped in the ECO stage (see Release 1.0), and so did runs r11 and r12,
rebuilds of release 1.0.1 on this machine (see Release 1.0.1, in work). Five rows of the
project's own stand open in `signoff/pending`: four reference-model checks of the third
review and five mutant survivors (see below). Release 1.1, a functional ECO, is in work
and not built (see Release 1.1).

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
- Reproducibility (`rebuild` in `signoff/pending`): a clean rebuild of release 1.0
  stopped in the ECO's detailed routing (DRT-1231), and runs r11 and r12 of release
  1.0.1 stopped there too (r12 with 163 violations left after its reroute of every
  signal net), so the sign-off of r10 has not been repeated and release 1.0.1 is not
  signed off. The ECO now tears up every signal net before its first router run; a trial
  of r12's first pass with it routed clean (0 violations, 47 minutes). It has not been
  through a whole run.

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
view is typical only (the ECO of release 1.0.1 aims higher, see below), and the
sign-off DRC deck covers 66 of the die's 330 windows.

## RTL freeze

The RTL is frozen again at commit 510611d. It was reopened from 53f719e and f47fd74
for failing checks: the reference model's spurious lock of the decision-directed
MIMO start (53 of 100 random channels above 1% without the blind phase) and the AGC
step that rounds to zero at large `agc_shift`. Synthesis of the assertion-only
changes of that commit is unchanged.

## Release 1.1 (in work, not built)

Release 1.1 makes two changes as a functional ECO on release 1.0's routed database: the
MIMO update rounds to nearest (a round bit for each of the 16 step entries enters the
accumulate as its carry), and the gain loop holds its step in a dead band while
`56 * agc_target < P_T < 72 * agc_target`. The specification states both for 1.1 beside
what 1.0 does, the plan gives the RTL and ECO steps, and a review of the two (U1 to U11 in
`doc/design_review.rst`) was entered before the patch was written. Release 1.0's `rtl/`,
flow scripts and `signoff/shrx.toml` are unchanged; every RTL, model, case and testbench
change is a patch in `eco/eco1/` that `make eco1-copy` applies to a copy in `build/eco1/`.

Done so far:
- Reference model of 1.1: model check T9 passes (off-diagonal mean +0.6, 1.0: -22.0) and
  T5 passes on its noise sequence (2.5% at full scale, 1.0: 10.7%), but over 40 noise
  sequences 5 exceed 5% at `agc_shift` 12 (row `agc_gain_swing`). T1 and T4 still fail
  with the thresholds unchanged (1 of 100 late startups at 12 LSB noise; 1 and 3 of 700
  lasting at the two ends of the level window).
- RTL patch, its unit checks (`make eco1-unit`, every shift 0 to 31 and the band's ends,
  and six wrong copies that each fail), and the bench of the patched copy: 12 runs of 30
  cases pass on the patched RTL (`make eco1-bench`); the eight new cases fail on release
  1.0's RTL. Mutants on the patched RTL: 26 of 30 and 19 of 20 caught, the five survivors
  of 1.0. Coverage 99.67% of lines and 98.94% of branches.
- `make ci` runs the copy's lock, design and bench, the unit checks and the case check
  (`make eco1-ci`).

Open:
- The ECO stage (`make eco1-stage`, scripts in `eco/`) runs to global routing and timing
  repair only (records `runs/eco1_stage_global_route.rst` and `runs/eco1_stage_chains.rst`,
  on r10's routed database). In run eco1_stage_chains it removed 4,010 cells and added 5,141
  plus the 16 round-bit scan flops and 12 scan buffers, renamed no released register, moved
  no kept cell, buffered the new loads of 48 released drivers and swapped 9 released cells to
  SLVT, and its logic equals the patched synthesis at all 17,966 compared points. On the
  stage's estimate the new paths have +10.8 ps of setup at SS and the block +5.1 ps, on a
  released path that the ECO does not touch (aim 10 ps); hold at FF is the released +0.8 ps
  into a ring macro (aim 5 ps), which the stage does not repair.
- The round bits sit at the ends of the six dsp chains, as the plan and review row U9 say:
  chains 0 and 1 go from 1,218 to 1,220 flops and chains 2 to 5 to 1,221. The scan flush
  passes through all eight chains (7,722 flops) of the repaired database's netlist
  (`make eco1-stage-scan-sim`), and fails on chain 1 of a copy with one round bit's scan input cut
  (`make eco1-stage-scan-sim-fails`). Read by hand with the shift constraints on the same
  database, hold into the round bits' scan inputs is +10.8 ps at FF.
- The sign-off configuration of 1.1 (`signoff/shrx_eco1.toml`) is complete, with a frozen
  table on the released database and goals on the ECO's size, and `make signoff-eco1` runs
  the stage, the views, the command and the project's checks on the ECO's database. Its
  frozen check has run only on the repaired database at global routing (before the round bits moved to the chain ends): all items passed
  with the 4,010 removed cells and the 16 round bits excepted (`make eco1-frozen-check
  ECO1_FROZEN_DB=...`), and it failed on a copy with one released cell moved
  (`make eco1-frozen-fails`).
- The project's own checks of 1.1 (`make eco1-own-checks`) ran on the repaired database of
  the stage, before routing (record `runs/eco1_own_checks_repair.rst`). Six passed: the scan
  flush through all eight chains (7,722 flops), the controller simulation on the repaired and
  the patched synthesized netlist, the macro collision test, and on wires estimated from
  placement the clock-tree report and the idle power (12.15% on the patched workload). Two
  failed: the floorplan check, because the dsp chains of that database (round bits still
  mid-chain) were 1,218 to 1,223 flops long (U9), and the four-state run, which Icarus could
  not compile on the patched `mimo_update`. The round bits stay a packed 4 by 4 array in the
  RTL patch, each bit written by a process of its own and read through an unpacked copy
  (`round_carry`), and the four-state run passes on the patched RTL (`make eco1-four-state`,
  now part of `make ci`). A first form, one 16-bit vector, synthesized to 80,819 cells and
  left the stage on r13's database at -124.7 ps on round-bit paths through released cells
  that the stage may not resize; the packed array as first written (80,914 cells, +10.3 ps
  there) does not compile in Icarus. The form now in the patch synthesizes to 80,511 cells.
- Not run for 1.1: detailed routing, extraction, the final steps, shift-mode timing at
  sign-off, the project's own checks on a routed database, and `make signoff-eco1`.

## Release 1.0.1 (in work, not signed off)

Release 1.0.1 is to make the rebuild of the block repeatable and give its margins room.
What the flow has gained since release 1.0 (commits 24327ae to 13ed045; record in
`runs/r11_release_run.rst`):

- Where two builds part: on this machine, builds of the same inputs gave byte-identical
  databases through synthesis, floorplan and placement. The tree differed when the
  late-leaf pass took the clock trees in the order of their database handles' memory
  addresses; it now takes them by name, after which two builds gave identical tree
  databases. Global routing still writes slightly different databases from equal inputs
  (logs, DEF, guides and access points equal), inside the tool. Detailed routing of r10's
  own global-route database gave r10's result again, byte for byte.
- The ECO runs in two passes, the second on a new extraction of the first one's result,
  aims at 10 ps of setup and 5 ps of hold, and at 15 ps into the ring macros, pads its
  changed cells by a site, and routes every signal net again in one router run (see Open). On a copy of r10's
  routed database the two passes gave +10.2 ps setup and +5.5 ps hold at FF in
  `signoff run --only slack,electrical,clocks` (all three passed), against +4.1 and +0.8
  in r10's full sign-off.

Run r11, one `make signoff` of commit df4f214 from a clean clone, routed the block
without violations and stopped in the ECO's first pass: the router stopped twice on
untouched pins without an access point (DRT-1231) and then left 163 violations. Run r12
(commit bfc37eb, `runs/r12_release_run.rst`) repeated r11 byte for byte through the tree
and step for step through that pass, and its reroute of every signal net after the two
stops ended at the same 163 violations. A trial that tore up the clock wires too wrote the
same router report, byte for byte. On a copy of r11's database, a first router run on all
signal nets had routed the same ECO placement clean, so the ECO now does that from the
start, with no local tries (about 45 minutes a pass); a trial of r12's first pass with it
routed clean (22,784 to 0 violations in 47 minutes). No sign-off,
project check or view has run on a release 1.0.1 database, so it has no figures of its
own yet and is not released.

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
| `make signoff` | full rebuild, `signoff run`, and the project's own checks (hours); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make eco1-copy` | the sources of release 1.1 in `build/eco1/`: committed files patched by `eco/eco1/series`, with the case files of `eco/eco1/cases` |
| `make eco1-model-check`, `make eco1-bench` | the model check and lock, design and bench through `signoff/shrx_eco1.toml`, on that copy |
| `make eco1-cases`, `make eco1-cases-check` | regenerate the copy's cases into `eco/eco1/cases`, or fail where they differ from a fresh generation |
| `make eco1-unit`, `make eco1-ci` | the unit checks of the patched RTL; every ECO check of `make ci` |
| `make eco1-stage` | the ECO stage on release 1.0's routed database, through timing repair after global routing (in work) |
| `make eco1-stage-scan-sim`, `make eco1-stage-scan-sim-fails` | the scan flush on the ECO stage's repaired database, and on a copy with one round bit's scan input cut, which must fail |
| `make eco1-frozen` | the frozen exceptions of `signoff/shrx_eco1.toml`, from the stage's patch and lists for its final database (or `ECO1_FROZEN_DB`) |
| `make eco1-frozen-check`, `make eco1-frozen-fails` | the frozen check alone on that database, and on a copy with one released cell moved, where it must fail |
| `make signoff-eco1` | the stage to its final database, its views, `signoff run` of `signoff/shrx_eco1.toml` and the project's checks on it (hours) |
| `make eco1-own-checks` | the project's own checks on the ECO's final database, with the RTL, bench and cases of the patched copy; `ECO1_CHECK_ODB`, `ECO1_CHECK_NETLIST`, `ECO1_CHECK_SPEF` and `ECO1_CHECK_SYNTH` point them elsewhere |

`build/` may be a link to a cache folder; every flow stage reruns when the content of
its inputs changes.
