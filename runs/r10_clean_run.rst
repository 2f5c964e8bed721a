r10: one uninterrupted make signoff, SIGNOFF PASS
=================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 53fea65 (RTL of 510611d), from an empty
``build/``, with ``NUM_CORES = 8`` and nothing in the checkout changed while it ran. It took
2 h 54 min: synthesis to placement 12 min, the tree 27, global route 7, detailed route 41, ECO
25, finishing and views 12, sign-off 16, the project's checks 26 and the view check 7.
``signoff run signoff/shrx.toml --release`` was then run on the same database into its own
folder and passed as well. The database is kept as ``build/runs/r10`` (``make keep-run``).

Causes and fixes
----------------

Signal slew. In run r09, 27 pins at SS missed the Liberty limit of 320 ps. The worst net was a
Booth row select of 78 loads behind a BUFx10 whose own output slew was 66 ps; the routed tree
of about 130 um on M2 and M3 through the load pins made the rest (355 ps at SS, 378 ps at FF).
The placement estimate put the net under the limit, so ``repair_design`` never saw it, with or
without the estimate. The clock mux selects of both controllers, a NOR2x1 and a NAND2x1 about
80 um from the fixed AO22 of the clock root, were the other misses. The ECO now reads the
slews from the extraction it has loaded (both corners, ``test_mode`` free) and mends each net
over 270 ps: a net of twelve loads or more is split by place into groups of at most sixteen,
each behind a BUFx6f at its centre, and a net of fewer loads gets its driver sized up in its
family, or a buffer beside the driver where no larger size exists. A trial on r09's routed
database (ECO, finishing and ``signoff run --only electrical,slack``) passed both checks.

Clock slew. In r09, ``tone_entry[101]`` and ``tone_entry[109]`` at x = 14 um shared a leaf
with four registers at x = 144 um (156 um of half perimeter), and saw 126.8 ps of clock slew at
TT. After the tree, a leaf whose registers span more than 100 um is now split at the widest gap
along its longer side, and the far part gets a copy of the leaf buffer on the same input net.
Every other leaf of r09 spanned 91 um or less and met the limit.

What the tools reported
-----------------------

::

    4_1_cts:    Split leaf clknet_4_14_0_tone_clock (155.8 um): 4 registers moved to clkbuf_split_0
                Moved 5 leaf buffers to their registers; Moved 14 late leaf buffers, with 9 repeaters
    5_1_grt:    no overflow (M2 48.1%, M6 13.7%, M7 1.1%); 105 setup endpoints repaired to 0
    5_2_route:  0 violations
    5_5_eco:    worst slack max -5.18, min +4.36 (flow's view of the routed extraction)
                SLEW 17 nets over 270.0 ps on the extraction; 8 split, 7 drivers sized, 3 buffered
                SLEW 0 nets left over 270.0 ps
                setup: 1 endpoint repaired (1 cell resized); no hold violations; 0 router violations
    signoff:    SIGNOFF PASS shrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                faults, record
    --release:  SIGNOFF PASS shrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: OWN CHECKS PASSED: check-floorplan scan-sim testmode-sim four-state
                macro-collision clock-tree-report idle-power testmode-sim-synthesized
    views:      VIEWS CHECK PASS
    idle-power: FIGURE idle_power_ratio_pct 11.48 (6.275 against 54.650 mW, TT, own SPEF;
                build/power/idle/workload_clean.vcd, dsp cycles 13000 to 13999 of case workload,
                and port_down_clean.vcd, cycles 10911 to 11500 of case port_down)

Before and after
----------------

.. list-table:: Routed database, sign-off and the project's checks
   :header-rows: 1

   * - Class
     - r09 (3b6ffd6)
     - r10 (53fea65)
   * - Slew over 320 ps (pins at SS, FF)
     - 27, 46 (worst 354.7, 378.4 ps)
     - 0, 0 (worst 279.6, 265.9 ps)
   * - Clock slew at TT (ps)
     - 126.8 (2 pins over 60)
     - 47.6
   * - Setup, SS (ps)
     - +4.2
     - +4.1
   * - Hold, FF (ps)
     - +4.9
     - +0.8
   * - ``dsp_clk`` insertion and skew, SS / FF (ps)
     - 323.7 / 61.4, 237.1 / 65.4
     - 319.7 / 58.6, 233.4 / 62.4
   * - ``tone_clk`` insertion and skew, SS / FF (ps)
     - 255.1 / 58.4, 184.8 / 53.2
     - 261.3 / 62.4, 179.6 / 46.5
   * - Port skew, ``tone_clk`` at SS (ps, limit 50)
     - 48.4
     - 12.4
   * - IR drop VDD / VSS
     - 1.49% / 1.64%
     - 1.48% / 1.64%
   * - DRC (66 of 330 windows)
     - 0
     - 0
   * - Idle ratio
     - 11.45%
     - 11.48%
   * - Cells after routing
     - 84,042
     - 84,065 (9,268 SLVT, 11.0%)

Notes
-----

* Hold at FF is met by 0.8 ps, from ``tone_entry[58]`` to the write data of
  ``u_ring_a.bank[0]``. Paths into the macros use their typical-only timing view, so this
  figure is an estimate, and a chip-level flat analysis may read a few ps less.
* The ECO's new nets are timed without extraction (pin loads only) by its own repairs; the
  sign-off figures above come from the new extraction.
* The sign-off DRC deck ran on 66 of the die's 330 windows, as in every run.
* The five mutant survivors and the model checks T1, T4, T5 and T9 are unchanged by this run.

.. image:: images/r10_route.png
