r16: release 1.1 laid out by the whole flow and signed off
==========================================================

``make signoff`` of commit 3465fd5 from a clean clone with an empty ``build/``, ``NUM_CORES = 8``, on
a machine of 15 cores. It builds the patched copy of release 1.1 (the rounding, the dead band and the
three mends of 6eccb32), runs the flow on its RTL and judges the result with
``signoff/shrx_1_1.toml``, the project's own checks of 1.1 and the views' load test. The
``scan_clk`` trunks have the least width in this run (``scan_trunk`` rule), the dsp and tone trunks
triple width, as in r15.

The run was stopped in its second ECO pass by the end of a working session. The clone was then
moved to e62cedc, whose flow keeps each ECO pass's database (8cb40d1), and ``make signoff
SIGNOFF_FLAGS=--record`` resumed at the second pass; no earlier stage's inputs had changed, so
nothing before it ran again. The bench of 1b699ad (case ``tone_rings_test_mode``) was pulled into
the clone before that run's sign-off step. That first sign-off passed, and the project's clock-tree
report failed on the tone clock's skew. The skew stage of c3fa682 was then added, the second pass's
database was renamed by hand to the name that commit gives it (``5_5_eco_second.odb``, with its
``.sdc``), and ``make signoff SIGNOFF_FLAGS=--record`` of c3fa682 (bench of 824cf93) reran the skew
stage, the final steps, GDS, views, the whole sign-off and the own checks on the same build. Every
figure below comes from that last pass unless it is marked otherwise.

The steps
---------

Synthesis of the patched RTL gave 81,219 cells (release 1.0: 80,326), placement 51% of the core.
Global routing ended without overflow. Detailed routing ended at 0 violations after 93 minutes at
27.8 GB. The routed DEF has no tapered M6 or M7 wire on a triple-width trunk, and the ``scan_clk``
trunks are at the least width throughout.

::

    ECO pass 1: worst slack +10.37 ps setup, -0.95 ps hold on the routed extraction
                10 clock buffers moved out of macro channels (3 to 24 um, six of them tone_clk's);
                15 slew nets mended; 14 hold buffers; every signal net rerouted clean (88 minutes)
    ECO pass 2: worst slack +8.35 ps setup, -12.37 ps hold on the first pass's extraction
                (u_ring_b.bank[2] wdata_in[5]); 2 Vt swaps, 99 hold buffers (+5.50 ps after);
                23,522 -> 0 violations, routed on try 1 (83 minutes, 29.5 GB peak)
    Skew stage: tone_clk 94.6 -> 73.4 ps at SS in four swaps (macro_clock_buffer_3 SL -> L -> R,
                clkbuf_4_14_0_tone_clock and clkbuf_4_12_0_tone_clock SL -> L); dsp_clk 57.7 ps, untouched

The first pass moved six of the tone tree's buffers out of the channels between the ring macros.
That lengthened the wires to the macro clock pins of ``u_ring_b`` (the latest, 278.5 ps at SS), while
``u_ring_a.bank[1]`` kept its early buffer (183.9 ps). The first sign-off did not see it, since no
setup or hold path failed, but the clock-tree report did::

    tone_clk  select output 56.6 ps, insertion 278.5 ps ok, skew 94.6 ps OVER
              latest u_ring_b.bank[3].u_bank.u_ram/wclk (278.5 ps), earliest behind a gate u_ring_a.bank[1].u_bank.u_ram/wclk (183.9 ps)
    clock_tree_report: limit missed: func slow tone_clk: skew 94.6 ps over 80 ps
    clock_tree_report: limit missed: func fast tone_clk: skew 83.4 ps over 80 ps

The late side cannot be made faster without moving buffers again, since its buffers are SLVT
already. The skew stage slows the early side instead, by swapping the driver of the earliest sink to
the next higher Vt of the same footprint, so no wire changes. Worst setup and hold at SS on the
stage's own extraction stayed at +12.26 and +26.73 ps, and sign-off's slack did not move.

.. image:: images/r16_final.png
   :width: 480

Final database of r16, coloured by unit.

Sign-off
--------

``signoff run signoff/shrx_1_1.toml --out build/signoff/shrx_1_1 -j 8 --record``::

    figures: bench_words_per_cycle=1 synth_cells=81219 die_area_um2=30354 core_area_um2=29591 cell_area_um2=11315
             wire_length_um=5.0049e+05 power_mw=79.059 period_ns=1 setup_slack_ns=0.006432 hold_slack_ns=0.005608 ...
    SIGNOFF PASS shrx_1_1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release bars were then run on the same database into a folder of their own, at commit
21c3a16 (documents only since c3fa682), ``signoff run signoff/shrx_1_1.toml --release --out
build/signoff/shrx_1_1_release -j 4``::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS shrx_1_1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks of 1.1 passed on the same database: floorplan check, scan flush through
all eight chains (7,723 flops), the controller simulation on the routed and synthesized netlists,
the four-state run, the macro collision test, the clock-tree report (``CLOCK TREE PASS``), idle
power and the views' load test.

.. list-table:: Figures of r16 against r15 (release 1.0.1) and the first sign-off of r16
   :header-rows: 1

   * - Figure
     - r15
     - r16 before the skew stage
     - r16
   * - Routing faults
     - 4 (M6 spacing at the ``scan_clk`` trunks)
     - 0
     - 0
   * - Setup, SS, func and capture
     - +10.3 ps
     - +6.4 ps
     - +6.4 ps (``data_in`` to ``data_entry``)
   * - Setup, SS, shift
     - +259.5 ps
     - +278.4 ps
     - +278.4 ps
   * - Hold, FF, every mode
     - +6.3 ps
     - +5.6 ps
     - +5.6 ps; +26.7 ps at SS
   * - ``tone_clk`` skew, SS and FF
     - 63.5 and 47.0 ps
     - 94.6 and 83.4 ps
     - 73.4 and 73.5 ps
   * - ``dsp_clk`` skew, SS and FF
     - 60.7 and 64.2 ps
     - 57.7 and 53.9 ps
     - 57.7 and 53.9 ps
   * - Insertion, ``dsp_clk`` and ``tone_clk`` at SS
     - 322.6 and 252.3 ps
     - 315.7 and 278.5 ps
     - 315.7 and 278.4 ps
   * - Clock slew at TT
     - 46.0 ps
     - 42.4 ps
     - 42.4 ps
   * - Worst signal slew, SS and FF
     - 294.7 and 258.5 ps
     - 253.6 and 263.5 ps
     - 253.6 and 263.5 ps
   * - Static IR drop, VDD and VSS
     - 1.49% and 1.63%
     - 1.49% and 1.83%
     - 1.49% and 1.83%
   * - Power
     - 79.05 mW
     - 79.07 mW
     - 79.06 mW
   * - Cells after routing
     - 84,090
     - 84,864
     - 84,864 (8,993 SLVT, 10.6%)
   * - Idle power ratio at TT
     - 11.46%
     - 11.49%
     - 11.47% (6.259 against 54.556 mW)
   * - Mutants (all, control)
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 29 of 30, 19 of 20

Mutants: the case ``tone_rings_test_mode`` catches 101 (tone rings written in test mode) and 14
(tone reset held through test mode); in its form of 824cf93, whose shift inputs change just after
each rise of ``scan_clk``, it also catches 19 (tone branch on the falling edge of ``scan_clk``) and
4. The case ``tone_reset_slot`` catches 99. Survivors 11 (bit 16 of the marker constant, while
``fec_data`` is zero for markers) and 93 (branch gates never close, idle power only) remain.

What is not done
----------------

- Release 1.0.1 (``make signoff-release``) has not run with the narrow ``scan_clk`` trunks.
- The run is not one uninterrupted ``make signoff``: it resumed after the end of a session at the
  second ECO pass, and the skew stage came in on the same build with one database renamed by hand.
  Run r17, ``make signoff`` of 21c3a16 (the flow of c3fa682) from an empty ``build/``, repeated
  this run's stage figures through the skew stage and was cut off before its sign-off step.
- The DRC deck ran on 66 of the die's 330 windows, as signoff draws them.
