r18: the rebuild of release 1.0.1, one M6 spacing fault beside the tone_clk trunk
=================================================================================

``make signoff-release`` (release 1.0.1, the RTL of 510611d with the flow of release 1.1's run
r16) from an empty ``build/``, ``NUM_CORES = 8``, on a machine of 15 cores and 47 GB, in three
sittings on 2026-12-26, each in a new clone of main with the same ``build/``; make resumed from the
stamps, which hash each stage's inputs, so every stage ran once on the same inputs:

- first sitting (to 08:00): synthesis, floorplan, placement, into the clock tree, stopped by the
  end of a working session;
- second sitting (to 10:14): clock tree, global routing, into detailed routing, where the kernel
  stopped the router for memory beside run r17's router (record r17_clean_run);
- third sitting (15:49 to 21:50): detailed routing, both ECO passes, the skew stage, the final
  database and GDS (20:44). The sign-off step was then run by hand, with the steps of the
  ``signoff-release`` target side by side instead of one after the other, to end within the
  working session: ``make views`` then ``make views-check``, ``signoff run signoff/shrx.toml
  --out build/signoff/shrx -j 8`` and ``make own-checks``. The first ``signoff run`` read no
  macro view, since the run-time copy of the macro's Liberty (``build/macro/fakeregfile_128x64.lib``,
  a prerequisite of ``signoff-release``) had not been made in that clone; it failed 19 checks on
  that alone and was run again once the copy had been made by its own rule.

What the tools reported
-----------------------

::

    5_1_grt        overflow 0 (M6 0, M7 0), 628,234 um of wire
    5_2_route      0 violations (23,455, 2,697, 1,594, 30, 4, 4, 0) after 89 minutes, 27.6 GB peak
    ECO pass 1     worst slack +3.08 ps setup, +3.01 ps hold on the routed extraction;
                   7 hold buffers (+7.01 ps); all 84,391 signal nets torn up, routed on try 1
    ECO pass 2     worst slack +13.58 ps setup, +2.71 ps hold on the first pass's extraction;
                   7 hold buffers (+5.06 ps); all 84,399 signal nets torn up, routed on try 1
    Skew stage     no swap: dsp_clk 61.4 ps, tone_clk 58.3 ps at SS

.. image:: images/r18_final.png
   :width: 480

Routed database of r18 (``6_final``), coloured by unit.

Sign-off
--------

``signoff run signoff/shrx.toml`` (``build/signoff/shrx``, 2,182 s)::

    SIGNOFF FAIL shrx (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults
    fail rules/Metal_Spacing/M6: 1 in .../signoff/shrx/routing/violations.txt: _033770_ and tone_clk_trunk_0 at 27.326 113.056 um
    note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The fault is a signal wire beside the ``tone_clk`` trunk (triple width on M6 and M7) near the
tone tree's root buffer, the same class as the faults of runs r13 and r15 beside the ``scan_clk``
trunks; ``router_violations`` in the report is 1. Every other check passed, the record check of
release 1.0 included (16 of 16). Figures of the report: setup +11.8 ps (SS, func and capture),
+259.5 ps (shift), hold +5.2 ps (FF), 80,326 synthesized and 84,108 placed cells, 53.6% routed
utilization, IR drop 1.64%, clock slew 44.9 ps, DRC 0, mutants 86.7% and 95.0%.

The project's checks of release 1.0.1 passed on the same database (``OWN CHECKS PASSED:
check-floorplan scan-sim testmode-sim four-state macro-collision clock-tree-report idle-power
testmode-sim-synthesized``): scan flush through 8 chains and 7,706 flops in 1,474 shift cycles;
``dsp_clk`` skew 61.4 ps at SS and 65.0 ps at FF with insertion 323.7 and 236.5 ps, ``tone_clk``
skew 58.3 and 42.5 ps with insertion 251.6 and 171.4 ps; idle power 11.47% (6.263 against
54.597 mW). ``VIEWS CHECK PASS``, with worst slack in the loaded views of +11.9 ps setup at SS
and +5.2 ps hold at FF (func).

What is not done
----------------

- Release 1.0.1 is not signed off: the spacing fault beside the ``tone_clk`` trunk stands.
- The sign-off step was not the ``signoff-release`` target itself but its steps run by hand side
  by side, as written above.
