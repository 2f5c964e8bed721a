r12: the rebuild of release 1.0.1, stopped again in the ECO's first pass
========================================================================

``make signoff SIGNOFF_FLAGS=--record`` of commit bfc37eb (RTL of 510611d) from a clean clone with
an empty ``build/``, ``NUM_CORES = 8``, started at 21:12. Synthesis to placement took 12 minutes,
the tree 29, global routing 7 and detailed routing 53 (0 violations). The ECO's first pass ended
the run at 00:42 with 163 routing violations left after the reroute of every signal net, which
commit 13ed045 had added for this case. No sign-off, project check or view ran, so release
1.0.1 is still not signed off and the block's sign-off still rests on run r10 alone.

.. image:: images/r12_route.png
   :width: 480

Routed database of r12 (``5_3_fillcell``), before the ECO.

What it repeated
----------------

Synthesis, floorplan, placement and tree databases are byte for byte those of run r11 (commit
df4f214, the same stage inputs). The global-route databases differ in their inner order, as
before, and the routed ones therefore too, but the ECO's first pass read the same worst slack on
the routed extraction (-5.54 ps setup, +3.94 ps hold), moved the same 13 clock buffers out of the
macro channels, mended the same 21 slew nets the same way (9 split, 8 sized, 4 buffered),
repaired 3 setup and 7 hold endpoints and tore up 119 nets. Its routing then went as r11's:

::

    try 1: 1002, 83 violations, then in the 2nd optimization iteration
           [ERROR DRT-1231] Pin u_tone_condition.square_carry_reg\[9\]$_DFF_P_/SI does not have access point
           -> 19 nets within 0.5 um torn up
    try 2: 1114, 165 violations, then
           [ERROR DRT-1231] Pin u_mimo_filter.lane\[3\].u_lane.replica\[125\]$_DFF_P_/D does not have access point
           -> the wires of all 84,382 signal nets torn up, guides and clock wires kept
    try 3: 22947, 2063, 1277, 207, 165, 165, then 163 violations in every iteration to 64
           Error: eco.tcl, 201 ECO ROUTE 163 violations left after a reroute of every signal net

So the handled stops and the failure on violations left worked as written (the make stopped
with the step's own error), and the two-pass ECO has still not run through a whole build.

Cause
-----

Run r11 ended its third try, a local one, at 163 violations too. The router's report of r12's
last try (``5_4_eco_first_drc.rpt``) holds 120 metal spacing, 19 short, 14 end-of-line keep-out,
8 cut spacing and 2 end-of-line spacing violations, 127 of them on M1 and M2. Of the nets named in
them, VDD (46) and VSS (40) come first and clock nets next (``clknet_0_condition_clock`` 20,
``clknet_0_lo_clock`` 12, ``clknet_1_0_0_free_clock`` 10, ``clknet_1_1_0_mixer_clock`` 10, and
root and branch nets of every fast tree).

Since the full reroute had kept the clock wires, and the stopped tries may have moved some of
them, a trial (t4) ran the same first pass on r12's routed database with a full reroute that
tore up the wires of every signal and clock net, guides kept. It repeated r12 step for step
(1002 and 83 violations and the stop on the same pin, 1114 and 165 and the second stop, then
23,622, 2,978 and down to 163) and wrote a router report byte for byte equal to r12's. So the
163 violations do not sit in any wire that a reroute removes, and the clock wires were not the
cause; the change was not kept.

What sets them apart from the trial on r11's database, which routed the same ECO placement clean
(22,784 to 0 violations in 48 minutes, r11's record), is that there every signal net was torn up
before the session's first router run, while in r11, r12 and t4 the full reroute came after two
router runs of the same session that had stopped with DRT-1231. The router stops by throwing out of
its second optimization iteration; what it keeps in the session after that was not read.

Fix
---

The ECO now tears up every signal net before its first router run, as the trial on r11's database
did, and has no local retries. It costs about 45 minutes a pass against
about 15 for a clean incremental route, and it leaves the clock wires as the tree's routing left
them, apart from the nets of moved clock buffers. A stop or violations left still fail the step.

Trial of the fix
----------------

Trial t5 ran r12's first ECO pass again with this commit's routing, on a copy of r12's routed
database: the same ECO changes (worst slack -5.54 and +3.94 ps on the routed extraction, 13 clock
buffers moved, 21 slew nets, 119 changed nets), then the wires of all 84,382 signal nets torn up
(84,281 had wires) and one router run:

::

    22784, 1900, 1114, 44, 0 violations
    [INFO DRT-0267] cpu time = 05:48:25, elapsed time = 00:46:33, memory = 26502.36 (MB), peak = 29114.07 (MB)
    ECO ROUTE routed on try 1

Its violation counts are those of the trial on r11's database. Only the first pass was run; the
second pass, the finishing steps, sign-off, the project's checks and the views were not, and no
figure of release 1.0.1 comes from this trial.

Not checked
-----------

- The STA-1651 warnings (SPEF pins read as not connected, 1,000 shown) when the ECO reads its
  extraction were not looked into; r10's ECO log holds them too, and r10 signed off.
- The ECO's slew repair runs without the flow's don't-use list, which loading a database does not
  set; r10's netlist holds no barred cell, r12's ECO result was not counted.
