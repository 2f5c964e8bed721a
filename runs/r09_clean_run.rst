r09: the clock and sign-off fixes of r08 on a whole run
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` from an empty ``build/`` (``NUM_CORES = 8``). The run began
at 9da00dd and was stopped in the tree stage when r08's sign-off showed the trunk rule's DRC
fault. The checkout was moved to d6cfeb2 (trunk width) and ``make signoff`` started again, which
kept synthesis, floorplan and placement by their stamps and rebuilt from the tree. Before the ECO
stage began, the checkout was moved to 3b6ffd6, whose only flow change is ``flow/eco.tcl``. The ECO,
finishing and GDS then ran. The views target's sub-make saw the ECO stamp change (the stamp had
been written at the start, with the old ``flow/eco.tcl``) and began the ECO again; that second pass
was stopped, and the database of the first pass was copied to ``build/runs/r09``. The views,
``signoff run signoff/shrx.toml --record -D results=build/runs/r09``, the project's checks and the
view check were run on that copy with the Makefile's own commands. The idle-power check stopped on
the generator comment in the case files and was run again after commit 4660f2d. So every figure
here comes from one database, built by the flow of 3b6ffd6 from the RTL of 510611d, but not from
one uninterrupted ``make signoff``.

What the tools reported
-----------------------

::

    4_1_cts:    Moved 13 late leaf buffers, with 8 repeaters
                branches' mean arrival balanced to 320.0 ps (placement estimate)
    5_1_grt:    no overflow (M2 48.1%, M6 13.7%, M7 1.2%); setup +10.1 ps after repair
    5_2_route:  0 violations
    5_5_eco:    Moved 12 clock buffers out of macro channels
                Found 8 slew violations, Inserted 6 buffers in 8 nets
                Sized port_buffer_17 up from BUFx4_ASAP7_75t_R for 334.5 ps of slew on test_mode
                setup -8.86 -> +8.73 ps (2 cells to a faster Vt); 0 router violations after the ECO
    signoff:    SIGNOFF FAIL shrx (not signed off): 25 passed; failed: slack, electrical; open: clocks
      slack       nothing fails under the pending row shrx:slack: remove the row
      electrical  slew/func/SS: 27 pins over; worst _090286_/B 0.3547 ns (at most 0.32)
      clocks      slew/func/TT: 126.79 ps (at most 60), tone_entry[101]$_SDFF_PP0_/CLK; 2 of 7730 pins
    clock-tree-report, routed, SS func: dsp_clk select output 67.2 ps, insertion 323.7 ps, skew 61.4 ps;
                tone_clk 255.1 and 58.4 ps. FF: dsp_clk 237.1 and 65.4 ps, tone_clk 184.8 and 53.2 ps.
    idle-power: idle ratio: 11.45% (limit 15%), IDLE POWER PASS; workload 54.608 mW over dsp cycles
                13000 to 13999 of case workload, port down 6.252 mW over cycles 10911 to 11500 of case
                port_down (build/power/idle/workload_clean.vcd and port_down_clean.vcd), TT, own SPEF
    views-check: VIEWS CHECK PASS
    own checks: floorplan, scan flush (8 chains, 7706 flops), controller simulation on the routed and
                the synthesized netlist, four-state, macro collision and clock-tree report pass

The slack check failed only on its pending row: setup is met in every mode and corner (+4.2 ps at
SS in func and capture, +253.4 ps in shift) and hold as well (+4.9 ps at FF). IR drop (VSS 1.64%,
11.5 mV), DRC (0 on 66 of 330 windows), routing, LVS (traced), equivalence, gate simulation, crossings,
bench, coverage, mutants and the goals passed.

Before and after
----------------

.. list-table:: Routed database, sign-off and the project's checks
   :header-rows: 1

   * - Class
     - r08 (bfb40fc)
     - r09 (3b6ffd6)
   * - ``dsp_clk`` insertion and skew, SS (ps)
     - 348.2 / 79.9
     - 323.7 / 61.4
   * - ``dsp_clk`` insertion and skew, FF (ps)
     - 246.4 / 74.8
     - 237.1 / 65.4
   * - ``tone_clk`` insertion and skew, SS (ps)
     - 267.1 / 53.8
     - 255.1 / 58.4
   * - ``dsp_clk`` select output, SS (ps)
     - 93.7
     - 67.2
   * - Setup, SS (ps)
     - -2.7
     - +4.2
   * - Hold, FF (ps)
     - +6.2
     - +4.9
   * - Slew over 320 ps (pins at SS)
     - 44
     - 27
   * - Clock slew at TT (ps, pins over 60)
     - 104.6 (2)
     - 126.8 (2)
   * - Port skew, ``tone_clk`` (ps)
     - 51.5 (2 registers over 50)
     - passes
   * - IR drop, VSS
     - 2.38%
     - 1.64%
   * - DRC (sign-off deck)
     - 4 (M6.W.3, M7.W.3)
     - 0
   * - Views check
     - fail (supply pins, dummy loads)
     - pass
   * - Idle ratio
     - 11.31% (check failed on the dummy loads)
     - 11.45%, pass

Per stage at SS in func, the dsp select's output moved from 93.7 to 67.2 ps, the gates from 114 to
123 ps to 111 to 115 ps, and the latest register of each branch from 299.6 to 348.2 ps to 293.2 to
323.7 ps. Capture gives the same figures as func.

What is still open, and why
---------------------------

* Slew (27 pins). The ECO's ``repair_design`` ran with no parasitic estimate (EST-0027 in its log) and
  judged the nets by wire-load models, so the Booth row select of 79 loads was not seen. Commits dda6a73
  and 3931b10 give it the placement estimate and a margin of 20%, and read the extraction back for the
  timing repairs. A trial of that ECO on this run's routed database (``make eco final`` in a copy, then
  ``signoff run --only electrical,slack,clocks``) repaired 10 nets with 18 buffers and routed clean, and
  slack passed (setup met, no hold miss), but the slew check still found 34 pins at SS, with the same
  worst pin at 354.7 ps. The estimate does not show that net's routed slew either, and the cause is not
  found. Sizing the net's BUFx10 driver up, or splitting its 79 loads, is the next step.
* Clock slew at two tone registers. The tree builder put ``tone_entry[101]`` and ``[109]`` at x = 14 um
  on one leaf with five registers at x = 144 um, and the far-leaf move left the leaf 88 um from the two.
  A leaf whose registers lie that far apart must be split in two. Not written.

What was not run
----------------

A leaf split; the ECO fix only as the trial above. The DRC deck saw a fifth of the die. The setup margin at SS
is 4.2 ps.
