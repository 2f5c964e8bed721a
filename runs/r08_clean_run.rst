r08: the first whole run of the frozen RTL
==========================================

``make signoff SIGNOFF_FLAGS=--record`` from a checkout of commit bfb40fc with an empty ``build/``
(``NUM_CORES = 8``), on the RTL of 510611d with the clock roots, the trunk rule and the shift
passes of r05 to r07. Every stage ran: synthesis 3 min, floorplan and placement 7, tree 7, global
route 6, detailed route 47, ECO 25, finishing and views 14, sign-off 18 and the project's checks
27 minutes.

What the tools reported
-----------------------

::

    5_1_grt:    no overflow (M2 48.2%, M6 13.3%, M7 1.1%); setup -10.3 ps before repair, +10.2 ps after
    5_2_route:  0 violations after iteration 7, 886,540 vias
    5_5_eco:    worst slack max +1.30 ps, min -0.47 ps, 1 hold buffer -> min +5.27 ps
    signoff:    SIGNOFF FAIL shrx (not signed off): 23 passed; failed: ir, drc, electrical;
                open: slack, clocks
      electrical  slew/func/SS: 44 pins over; worst _090286_/B 0.3519 ns (at most 0.32)
      slack       setup/func/SS: -0.002687 ns, data_in[27] to data_entry[24]$_SDFF_PN0_/D
      ir          drop/VSS: 2.3783 % (at most 2), 16.6 mV at clkbuf_1_1_0_tone_clock (46.71, 113.4)
      clocks      slew/func/TT: 104.61 ps (at most 60), tone_entry[101]$_SDFF_PP0_/CLK; 2 of 7730 pins
                  port_skew/func/SS/tone_clk: 0.051527 ns (at most 0.05); 2 of 128 port registers
      drc         rule/M6.W.3 and M7.W.3: 2 each at (65.0, 141.8), the scan_clk trunk at the north pin
    clock-tree-report (routed, SS): dsp_clk insertion 348.2 ps, skew 79.9 ps; tone_clk 267.1 and 53.8 ps
    idle-power:  11.31% (6.170 against 54.569 mW), failed on 415 drivers without parasitics
    views-check: Liberty and SPEF not loaded (supply pins as inputs; 415 drivers without parasitics)

Hold passed in every mode and corner (+6.2 ps at FF), with the shift ports mended by the passes
after the tree and in the ECO. Lock, design, bench, coverage, mutants, equivalence, gate simulation,
crossings, routing, LVS (traced), power, placement, size and the goals passed; the die is 30,354 um2.
Scan flush, the controller simulation on both netlists, the four-state run, the macro collision
test and the clock-tree report passed.

Diagnosis and fixes
-------------------

* Slew. The 44 pins lie on two nets: a Booth row select of 79 loads behind one BUFx10, whose slew the
  placement estimate put under the limit, and the buffered ``test_mode`` net of 35 loads, on which the
  flow's constraints compute no slew at all, since they hold ``test_mode`` at 0. The AOI21 outputs
  behind them inherit the slow edge. The ECO stage now runs ``repair_design`` on the routed extraction
  with ``test_mode`` free; nets that reach a held clock cell are kept out of it (RSZ-3006) and their
  buffer drivers are sized up instead (commits 5038d9e, 6b405cb).
* Setup. The flow read +1.3 ps where sign-off read -2.7 ps on a port path whose budget counts from the
  registers' mean clock arrival. The ECO's setup repair now keeps 5 ps.
* IR drop. The two worst VSS spots (16.6 and 15.0 mV against 14 mV) are BUFx24 clock buffers of the tone
  and condition trees in the 10 um channels between macros, whose rails reach few M5 straps. The ECO
  moves clock buffers above the leaves out of such channels (commit 3b6ffd6). Straps in the channels,
  which would treat the cause in the grid, were not tried.
* DRC. The trunk rule's double width is an even multiple of the least width, which the kit forbids on M6
  and M7. The width is now three times the least (commit d6cfeb2). The deck ran on 66 of 330 windows,
  so the other trunks were not seen.
* Tone clock slew and port skew: two tone pointer registers behind a leaf at the far end of the tone tree.
  The late-leaf pass of commit d4b3202 (below) retaps such leaves.
* The dummy loads that the tree builder adds have open outputs without parasitics, which the idle-power
  and view checks counted as gaps of the extraction. They are now counted apart (commit e69bfc8), and the
  timing models declare VDD and VSS as supply pins.

The dsp tree passed at 348.2 ps and 79.9 ps with no margin. A tree trial on this run's placement
(``make`` of the tree stage alone, placement estimate) found the causes: the AO22x2 select drove six gates
with 85 ps of output slew (57 ps), and the tree builder fed three LO loop leaves at the east edge through
115 to 150 um of wire, 45 ps after the rest of the domain. Commit d4b3202 puts a BUFx16f after the select,
takes the gates to ICGx4 and retaps any leaf more than 20 ps behind its tree's median on the net whose
measured arrival comes nearest that median.

.. list-table:: Tree trial on r08's placement, SS, func, placement estimate
   :header-rows: 1

   * - Figure
     - r08 tree
     - select buffer and ICGx4
     - and late leaves (d4b3202)
   * - ``dsp_clk`` insertion (ps)
     - 395.1
     - 389.7
     - 343.8
   * - ``dsp_clk`` skew (ps)
     - 97.5
     - 102.7
     - 51.9
   * - ``tone_clk`` insertion and skew (ps)
     - 283.3 / 58.7
     - 287.5 / 78.4
     - 268.2 / 67.5

Sink clusters of 12 and of 30 (against the default 20) were tried in the same trial and gave 353 to
356 ps on the free branch, no better than the default.

What was not run
----------------

The fixes were not applied to this database; they run in r09. The DRC deck saw a fifth of the die.
