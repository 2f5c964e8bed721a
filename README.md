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
below comes from that run. Its sign-off has not been repeated: a clean rebuild of the same
commit on another machine stopped in the ECO stage (see Release 1.0), runs r11 and r12 of
release 1.0.1 stopped there too, and runs r13 and r15 ran through every step and ended
with SIGNOFF FAIL on spacing faults of M6 beside the `scan_clk` trunks alone (one in r13,
four in r15), every other item and every project check passing (see Release 1.0.1, not
signed off). Release 1.1, a functional ECO, is in work: its stage misses its setup aim on
r15's database and has not been routed (see Release 1.1). The open rows stand in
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
- Reproducibility (`rebuild` in `signoff/pending`): release 1.0.1 is not signed off.
  Runs r13 (commit 36f2ed5) and r15 (commit 333bc8b), each one `make signoff` of the
  release from an empty `build/`, ran every step, passed 27 sign-off items, every project
  check and every view, and failed `routing` on signal wires 64 nm from a `scan_clk`
  trunk on M6, where the kit asks 72 nm beside a wire that wide (one fault in r13, four in
  r15, all where the trunks leave their buffers at the north pin). The router's own check
  does not flag them, also with the trunk rule's spacing at 96 nm (record r15).
- Release 1.1 (row `eco1_setup`): see Release 1.1.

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
  of 1.0. Coverage 99.67% of lines and 98.94% of branches. Bench, mutants and coverage were
  run again on the patch's present form of the round bits, with the same figures.
- `make ci` runs the copy's lock, design and bench, the unit checks, the case check and the
  four-state run of the patched RTL (`make eco1-ci`). The whole of `make ci` took 21 and 24
  minutes in two clean clones with an empty HOME, each beside a flow run on the same machine. What does not
  fit in it and is left to `make signoff`: mutants and coverage of the patched RTL (about 3
  minutes more on 6 threads), the ECO stage (a routed release database, hours) and every
  check of the ECO's database.

Open:
- Setup of the new paths (row `eco1_setup`). The ECO stage (`make eco1-stage`, scripts in
  `eco/`) ran on run r15's routed database (record `runs/eco1_stage_r15.rst`) to timing
  repair after incremental global routing, in 11 minutes: 338 changed registers, 4,828 patch
  cells and the 16 round bits (two or three at the end of each dsp chain) and 12 scan buffers
  placed, 4,078 released cells removed, no kept cell moved, 45 released cells resized in place
  or buffered, and its logic equals the patched synthesis at all 17,966 compared points. On the
  stage's estimate the new paths end at -17.2 ps of setup at SS (10 dsp endpoints below 0; aim
  +10 ps), from -119.0 ps before the repair; hold at FF is +6.2 ps, +12.3 ps into the ring
  macros. The same stage with the round bits in other forms of the same RTL gave +10.3 ps and
  -124.7 ps on run r13's database, so the patch's timing follows synthesis's structure, which
  the stage's repair (held to new cells and to released cells of their own width) does not
  close. Not tried yet: a timing-driven place step for the new cells, gate cloning and buffer
  removal on new cells only, a tighter synthesis target for the changed cones.
- The round bits stay a packed 4 by 4 array in the RTL patch, each bit written by a process
  of its own and read through an unpacked copy (`round_carry`), so that Icarus compiles the
  patched `mimo_update`; the four-state run passes on the patched RTL (`make eco1-four-state`,
  now part of `make ci`). The first form (the packed array written in the loops, 80,914 cells)
  did not compile in Icarus, and one 16-bit vector synthesized to 80,819 cells; the form now
  in the patch synthesizes to 80,511.
- The sign-off configuration of 1.1 (`signoff/shrx_eco1.toml`) is complete, with a frozen
  table on the released database and goals on the ECO's size, and `make signoff-eco1` (part of
  `make signoff`) runs the stage, the views, the command and the project's checks on the ECO's
  database. Its goals were bounded from the stage's patch on r10's database (5,157 cells and
  flops, 4,010 removed); the patch on r15's database is smaller (4,844 and 4,078). Its frozen
  check has run only on an earlier repaired database at global routing: all items passed with
  the removed cells and the 16 round bits excepted (`make eco1-frozen-check
  ECO1_FROZEN_DB=...`), and it failed on a copy with one released cell moved
  (`make eco1-frozen-fails`).
- The project's own checks of 1.1 (`make eco1-own-checks`) have run only on an earlier
  repaired database of the stage, before routing (record `runs/eco1_own_checks_repair.rst`):
  six passed, and the floorplan check (round bits then mid-chain) and the four-state run (not
  compiled) failed; both causes are mended since, and the checks have not been rerun.
- Not run for 1.1: detailed routing, extraction, the final steps, shift-mode timing at
  sign-off, the project's own checks on a routed database, and `make signoff-eco1`.

## Release 1.0.1 (in work, not signed off)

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
trunk and the wires lie, and the two ways left to try).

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
| `make signoff` | full rebuild, `signoff run`, the project's own checks and the views of release 1.0.1, then `make signoff-eco1` (hours); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make signoff-release` | the release 1.0.1 part of `make signoff` alone |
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
