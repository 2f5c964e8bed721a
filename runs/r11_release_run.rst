r11: the rebuild of release 1.0.1, stopped in the ECO's routing
===============================================================

``make signoff SIGNOFF_FLAGS=--record`` of commit df4f214 (RTL of 510611d) from a clean clone
with an empty ``build/``, ``NUM_CORES = 8``, started at 17:02. Synthesis to placement took 12
minutes, the tree 28, global routing 8 and detailed routing 48 (0 violations). The ECO's first
pass then stopped the run at 19:48, and no sign-off, project check or view ran. Release 1.0.1
is therefore not signed off, and the block's sign-off still rests on run r10 alone.

What stopped it
---------------

The ECO's first pass read worst slack -5.54 ps (setup) and +3.94 ps (hold) on the routed
extraction (r10: -5.18 and +4.36), moved 13 clock buffers out of the macro channels, mended 21
nets over 270 ps (9 split, 8 sized, 4 buffered; r10: 17 nets), repaired 3 setup endpoints by
threshold voltage and 7 hold endpoints at ring macro pins with delay cells, and tore up 119 nets.
Its detailed routing then went:

::

    try 1: 1002, 83 violations, then in the 2nd optimization iteration
           [ERROR DRT-1231] Pin u_tone_condition.square_carry_reg\[9\]$_DFF_P_/SI does not have access point
           -> 19 nets within 0.5 um torn up
    try 2: 1114, 165 violations, then in the 2nd optimization iteration
           [ERROR DRT-1231] Pin u_mimo_filter.lane\[3\].u_lane.replica\[125\]$_DFF_P_/D does not have access point
           -> 29 nets within 0.5 um torn up
    try 3: 1363, 246, 235, then 163 violations in every one of iterations 3 to 64
           ECO ROUTE routed on try 3   (the step, as it stood, read only the router's status)

The step's log check stopped the make on the two handled ``[ERROR DRT-1231]`` lines; had it
not, the database would have gone on with 163 routing violations. So the failure of the
rebuild of release 1.0 happened on this machine too, with this commit's own ECO margins and
padding, on two other untouched pins. In the router the message comes from a routing window
whose box holds part of a pin but none of its access points; it came in the second
optimization iteration each time, as in the rebuild of release 1.0 (787 to 90 violations, then
the stop), and not in the stage's full detailed routing of r10 or r11.

Since then (commit 13ed045) the step counts the violations that the router leaves as a failure
too, and after two local tear-ups it destroys the wires of every signal net, keeping the
routing guides and the clock wires, and routes them all once more; its log check allows only
the stops that it handled and wants its own routed line. ``make eco-route-test`` checks this
with a stand-in router (stops, violations left, no count, another error) and fails on a copy
that never retries. The full reroute has not yet been through a whole run: a trial on r11's
routed database is described under Trial on r11's routed database below.

Where two builds of the same inputs part
----------------------------------------

A clean rebuild of release 1.0 on another machine of the same kind stopped in the ECO stage
(DRT-1231 on ``u_mimo_update.correlation[0][36]`` SE, an unchanged register), after it had read
the routed slack 0.44 ps (setup) and 0.67 ps (hold) away from r10 at the ECO's start and mended
the same 17 slew nets differently. Its log matched r10's counts through the tree and global
routing. On this machine (AMD EPYC, 15 cores with FMA and AVX2, glibc 2.41, OpenROAD 26Q2,
Yosys 0.69+post, ``NUM_CORES = 8``), the stage databases of builds of the same inputs were
compared byte for byte:

.. list-table:: Stage databases of builds of equal stage inputs (md5 of the file)
   :header-rows: 1

   * - Stage
     - Builds compared
     - Result
   * - synthesis and floorplan
     - r10; clean clone of 0df65f3; r11; a second clone of r11's commit
     - identical in all four
   * - placement (``3_place``)
     - the clone of 0df65f3, r11 and the second clone
     - identical in all three (r10's own placement database had been overwritten before it
       was compared; the clone's tree database equals r10's)
   * - tree (``4_1_cts``, ``4_cts``)
     - r10 and the clone of 0df65f3
     - identical
   * - tree
     - r10 and r11's first try (commit 032fcba, same stage inputs)
     - different: the late-leaf pass logged the same 14 moves in another order
   * - tree
     - r11 and a second clone of its commit, after the fix below
     - identical
   * - global routing (``5_1_grt``)
     - r10 and the clone of 0df65f3, from identical tree databases
     - 530 bytes apart; the logs (every repair figure), the DEF, the routing guides
       and every instance pin's preferred access points are identical
   * - global routing
     - r11 and the second clone of its commit, from identical tree databases
     - 8 bytes apart in length; again the logs, the DEF, the guides and the preferred
       access points are identical
   * - detailed routing (``5_2_route``)
     - r10's own global-route database routed again
     - identical to r10's (47 min, 27 GB)

The first stage that parted on this machine was the tree. The late-leaf pass
(``flow/hooks/late_leaves.tcl``) took the clock trees in the order of ``lsort -unique`` on the
database handles of their root nets, whose text holds the object's memory address; the
addresses change from run to run, and with them the order in which repeaters and nets were
created and numbered, which later stages can follow when they walk the database. The pass now
takes the trees by the root nets' names, and the ECO orders the nets it tears up by name too
(commit df4f214). The rebuild's log could not show this, since it printed the same moves in
another order; its record was not at hand here, so that it parted at this point elsewhere too
is likely but not shown.

What stays unpinned:

* Global routing wrote different databases from equal inputs twice, with every figure that
  the flow reads equal. The cause lies inside the tool (the stage runs pin access on 8
  threads) and was not found. Whether detailed routing parts after it was not run here: the
  router needs 27 GB, and the release run had the memory.
* The results of the C library's mathematical functions depend on the processor: a program of
  four million ``exp``, ``log``, ``sin`` and ``pow`` calls gave another checksum on this machine
  when the library's FMA and AVX2 variants were masked (``GLIBC_TUNABLES``). Placement and
  routing call these functions, so a machine whose processor selects other variants can part
  from this one from placement on. Masking them would change every result of the flow and could
  not be checked on a second kind of machine here, so it was not done.
* The size of such movement, as the rebuild showed it: 0.4 to 0.7 ps of routed slack at the
  ECO's start and a different choice among equal slew repairs. The ECO's new margins (below)
  are set well above that.

Changes of the flow since r10
-----------------------------

All in the ECO stage and the tree's late-leaf pass; synthesis, floorplan, placement, the tree
and routing keep their settings.

* Two ECO passes. The first moves the large clock buffers out of the macro channels, mends slew
  and repairs timing, but it times the nets it moves or adds on their old wires or on none. In a
  trial on r10's routed database one pass aimed at 5 ps of hold and at 15 ps into the ring
  macros, and sign-off read 3.9 ps (``data_word[124]`` SI, captured behind the moved
  ``clkbuf_3_1__f_free_clock``) and 5.1 ps (``u_ring_b.bank[0]`` write data, behind the moved
  ``clkbuf_1_0_0_tone_clock``). The second pass reads a new extraction of the first one's
  result and repairs what is left; its view of hold (3.85 ps) equalled sign-off's. On the same
  trial the two passes gave +10.2 ps setup and +5.5 ps hold at FF at sign-off, with the ring
  macros' paths above 9 ps (not among the 15 worst of their group).
* Margins: setup 10 ps (was 5) and hold 5 ps (was 0) on the routed extraction, and 10 ps more
  hold uncertainty at the ring macros' clock pins for the ECO's hold repair alone.
* Legalization pads every new, resized or moved cell by one site on each side, so that none
  abuts a kept cell.
* Detailed routing with retries (see above; as run in r11, three local tries; from 13ed045, two
  local tries and then the reroute of every signal net).
* The late-leaf pass and the ECO order nets by name (see above). The tools' versions are part
  of the synthesis stamp, so another OpenROAD or Yosys rebuilds from synthesis on.

Trials on r10's routed database
-------------------------------

The ECO stage was run on a copy of r10's ``5_3_fillcell`` database (r10's flow before the ECO),
then finishing and ``signoff run --only slack,electrical,clocks`` on the result:

.. list-table::
   :header-rows: 1

   * - ECO
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Hold into a ring macro, FF (ps)
     - Router
   * - r10 (one pass, aims 5 and 0)
     - +4.1
     - +0.8
     - +0.8
     - 0 violations
   * - one pass, aims 10, 5 and 15 at the macros
     - +9.1
     - +3.9 (``data_word[124]`` SI)
     - +5.1
     - 0 violations, first try
   * - two passes, same aims
     - +10.2
     - +5.5 (``u_tone_condition.mean[2][11]`` SI)
     - above +9.0 (not among the 15 worst of the ``tone_clk`` group)
     - 0 violations, first try in both passes

All three checks passed on both trials. The second pass found 1 net over 270 ps and 26 hold
endpoints (11 delay cells) and rerouted 25 nets.

Trial on r11's routed database
------------------------------

The ECO's first pass was run again on a copy of r11's routed database, with the same repairs,
but with the wires of every signal net destroyed before its first routing (guides and clock
wires kept), which is the last try of commit 13ed045. The router went 22,784, 1,900, 1,114, 44
and 0 violations, with no stop on a pin, and the pass wrote its database 54 minutes after it
began, 48 of them in the router (peak 28.9 GB). The second pass, finishing and sign-off were not run on it.

Next
----

* One ``make signoff`` of the present commit from a clean checkout (release 1.0.1). Its stages
  up to the ECO have the inputs of r11's; two builds of r11's commit gave identical databases
  through the tree and global-route databases that differ only in their inner order. Its ECO
  then ends, where the local tear-ups fail, in the reroute of every signal net.
* Whether detailed routing parts after global routing's differing databases was not run.

Routed database of r11 before the ECO (``5_3_fillcell``):

.. image:: images/r11_route.png
