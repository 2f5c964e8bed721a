r13: the rebuild of release 1.0.1, through every step, one spacing fault at sign-off
====================================================================================

``make signoff SIGNOFF_FLAGS=--record`` of commit 36f2ed5 (RTL of 510611d) from a clean clone with
an empty ``build/``, ``NUM_CORES = 8``, from 03:49 to 07:51 (242 minutes). It is the first rebuild
of release 1.0.1 that ran through both ECO passes, the finishing steps, the sign-off command, the
project's checks and the views. The sign-off command ended with SIGNOFF FAIL on one item,
``routing``; the other 27 items passed, every project check passed and every view loaded. So
release 1.0.1 is still not signed off.

The machine that ran r13 was replaced before its database, logs and layout picture were copied
out, so this record has no picture and quotes the figures that were read from the logs and reports
during the run; ``runs/signoff.csv`` of r13 is not committed (run r14 writes it anew).

The steps
---------

Synthesis, floorplan and placement gave the databases of runs r11 and r12 again (same stage
inputs). Global and detailed routing differ from r12 from byte 733,124 of the global-route
database on, as the global router's inner order did before. Detailed routing ended at 0
violations in 46 minutes and peaked at 27.5 GB.

::

    ECO pass 1: worst slack -5.54 ps setup, +3.94 ps hold on the routed extraction
                21 slew nets mended, 3 setup endpoints, 7 hold buffers, 119 changed nets
                every signal net torn up: 22,784 -> 0 violations, routed on try 1
    ECO pass 2: worst slack +12.69 ps setup, +3.31 ps hold on the first pass's extraction
                1 slew net, 15 hold buffers (least hold after repair +5.23 ps), 33 changed nets
                every signal net torn up: 22,757 -> 0 violations, routed on try 1

So the ECO's reroute of every signal net before its first router run (commit 4397838) worked in
both passes of a whole build.

Sign-off
--------

The one failed item:

::

    routing: rules/Metal_Spacing/M6: net11906 vs scan_clk_trunk_cfg_0 at (104.454, 137.600)

The figures of the passed items, against run r10 (release 1.0):

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r13
   * - Setup, SS, func and capture
     - +4.1 ps
     - +11.8 ps
   * - Hold, FF (least of every mode)
     - +0.8 ps (into a ring macro)
     - +5.1 ps (hold at SS +22.6 ps)
   * - Signal slew, worst at SS / FF
     - 279.6 / 265.9 ps, 0 over
     - 287.9 / 255.5 ps, 0 over
   * - Clock slew at TT
     - 47.6 ps
     - 45.3 ps
   * - Static IR drop, VDD / VSS
     - 1.48% / 1.64%
     - 1.49% / 1.64%
   * - Cells after routing (SLVT by name)
     - 84,065 (9,268)
     - 84,106 (9,270)
   * - Power (sign-off estimate)
     - 79.12 mW
     - 79.07 mW
   * - Cell area / wire length
     - 11,203.4 um2 / 494,859 um
     - 11,208.4 um2 / 493,380 um

Unchanged between the two: 80,326 synthesized cells, DRC 0, mutants 26 of 30 and 19 of 20,
coverage 99.67% of lines and 98.94% of branches, and the bench.

The project's checks on the same database all passed: the floorplan check, the scan flush, the
controller simulation on the routed and the synthesized netlist, the four-state run, the macro
collision test, the clock-tree report (``dsp_clk`` insertion and skew 322.7 / 61.0 ps at SS and
236.4 / 65.0 ps at FF; ``tone_clk`` 254.0 / 60.7 and 174.7 / 45.0 ps) and the idle power
(11.49%). Every hand-off view loaded (``make views-check``).

What moved from r10: setup and hold gained the margins that the ECO now aims at (the aim is 10 ps
of setup and 5 ps of hold, 15 ps into the ring macros), the worst signal slew at SS rose by 8 ps
and stays under the 320 ps limit, and the clock tree's figures stayed inside their limits
(insertion 350 ps, skew 80 ps).

Cause of the spacing fault
--------------------------

The clock trunks carry a routing rule (``flow/hooks/clock_root.tcl``) of triple width and, until
this run, double spacing on M6 and M7: 96 nm wide, 64 nm apart. The kit's spacing table asks
72 nm beside any wire wider than 33 nm. The router ended at 0 violations with a signal wire on the
next track but one, 64 nm from the ``scan_clk`` trunk, so it took the rule's 64 nm as enough there,
and the sign-off's rule deck asked the table's 72 nm. Why the router's own check let it pass was
not found out.

A trial on a copy of r13's routed database looked for every wire within 72 nm of a trunk wire
on M6 and M7 (15 nets, clock leaves among them; the sign-off named one, so the search counted
more than the deck's rule does), tore those nets up and routed them again in the same session
with the rule's spacing raised: the router routed them clean on its first try (87, 30, 1, 0
violations) and left 13 of them at 64 nm again, so a rule changed inside a session with a
routed database did not reach the router. That stage was not kept.

Fix
---

The trunk rule now has triple spacing on M6 and M7 (96 nm), set where the rule is made, before
the tree and the routing (commit 950d464). Beside a trunk centred on a track of the 64 nm pitch, a spacing of
72 nm and one of 96 nm both bar the two nearest tracks on each side (a 32 nm wire on the second
track lies 64 nm from the trunk, on the third 128 nm), so the rule bars no track that the table
leaves free; at 64 nm it had left the second track open. Run r14 was the rebuild with it, and its
global routing then overflowed at the dsp controller (record r14); run r15 has the fix of that too.
