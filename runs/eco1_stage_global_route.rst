ECO 1: the stage with the real patch, judged at global route and after the repair
===================================================================================

The ECO stage of release 1.1 (``make eco1-stage``) on run r10's routed database, with the patched
RTL of ``eco/eco1/rtl.patch`` (``make eco1-copy``), through the repair after global routing and
``eco1-verify``. Detailed routing, fill, extraction and sign-off were not run, apart from the
frozen, crossings, size and structure checks alone (see Frozen check). Every slack here is the
stage's own estimate: the released extraction for untouched nets, global routes for the rest.

Cones
-----

The released RTL synthesized to the released netlist byte for byte (``eco1-synth-check``). The
patched netlist renamed no released register.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - changed registers (320 accumulator and coefficient bits, 18 ``gain_step`` bits)
     - 338
   * - added registers (``u_mimo_update.round_bit``)
     - 16
   * - released registers under another name
     - 0
   * - layout cells removed
     - 4,010
   * - patch cells added
     - 5,141
   * - new cone nets matched to released nets
     - 1,514

Cause
-----

With the stage as committed, global routing read -912.6 ps at SS (TNS -145,961 ps), its
incremental routing took 17 minutes (about one with the stand-in patch), and the repair stopped
in its slew step::

    SLEW sized _076779_ up from INVx1_ASAP7_75t_R to INVx3_ASAP7_75t_R for 299.9 ps on coefficients\[26\]
    [ERROR EST-0104] inconsistent parasitics state

Three faults showed in the paths and in a picture of the placed ECO cells:

- Every new cell started at the mean of all pins on its nets, so a control net of 144 loads
  counted 144 times and drew every cell that it feeds to its own centre. The new cells filled the
  middle of the old cones' band and left its ends free. The 135 new loads on ``net11215`` lay within
  6.6 um of their mean.
- The patch hangs all loads of a new net on one released net of the same logic. For signals that
  release 1.0 spread over a buffer tree it took a leaf whose loads the ECO kept, often far from the
  cones. ``net11215`` is a BUFx3 leaf 116 um from its 135 new loads, and ``_070633_`` (an OR2x2) got
  144. The released leaves beside the old cones had lost their loads.
- The round bits' logic reads the nets of the step's shifter, and the dead band and the new
  accumulate read released control gates. Their load took ``u_mimo_update.step[1][58]`` from 63.6 ps
  of slack on the released database to -14.3 ps at global route (after the first two fixes below),
  and the released drivers are held in the repair.

The stop in the repair came from the slew step's master swap on a released driver. A test
session showed repair_design failing after such a swap (EST-0104, or RSZ-0074
on an untouched net without global routes once repair_design had run before the swap).

Fixes
-----

- Start places count each net once, at the centre of its other pins, and leave out nets of more
  than 16 pins unless a cell has no other.
- A new load on a net of a released buffer tree moves to the tree's net whose driver is nearest.
  1,339 loads moved on 258 trees.
- A released net with more than eight load pins over its released count gets its new loads behind
  a BUFx6f beside its driver, and more than 16 are split by place behind further buffers. 48 nets got
  127 buffers. A buffer at the centre of the new loads left the long wire on the released driver.
- The slew step leaves nets of released drivers to repair_design.
- The repair writes ``eco1_4_repair_released.txt``: the 48 buffered released drivers and the
  released cells that it resized in place (same width), each with its reason. In the committed form
  these are 55 cells: 48 buffered drivers and 9 swaps from RVT or LVT to SLVT, two cells being both
  (``_143181_`` and ``place10732``).

Results
-------

.. list-table:: Slack in ps at global route (GR) and after the repair
   :header-rows: 1

   * - Stage of the fixes
     - SS setup at GR (TNS)
     - incremental GR
     - SS setup after repair (changed registers)
     - released cells touched
   * - as committed before
     - -912.6 (-145,961)
     - 17 min
     - stopped (EST-0104)
     - not reached
   * - start places and trees, split at 8 loads, buffers at the loads' centre
     - -66.3 (-1,307)
     - under 1 min
     - +5.1 (+11.1)
     - 48 buffered, 10 resized
   * - split at 4 loads, buffer beside the driver
     - -59.4 (-495)
     - 24 s
     - +5.1 (+11.1)
     - 120 buffered, 4 resized
   * - split at 8 loads, buffer beside the driver (committed)
     - -66.3 (-1,160)
     - under 1 min
     - +5.1 (+11.2)
     - 48 buffered, 9 resized

Global routing had no overflow in any run. After the repair of the committed form, hold is
+22.8 ps at SS and +0.8 ps at FF, the changed registers +69.8 and +30.1 ps, and no touched net is
over the Liberty slew limit (``coefficients[26]`` is at 277.5 ps behind its released INVx1, above
the ECO's own target of 270). ``eco1-verify`` compared 17,966 points with the patched synthesis and
found none that differ. No kept cell moved.

Frozen check
------------

With the sign-off configuration of 1.1 complete, the frozen check alone ran on the repaired
database (linked as ``6_final.odb`` of a scratch folder, ``make eco1-frozen-check
ECO1_FROZEN_DB=.../eco1_4_repair.odb``), with the exceptions that ``make eco1-frozen`` wrote for
it. Without exceptions it failed on the removed cells and the round bits alone::

    fail clock_tree: 16 changes: u_mimo_update.round_bit[0]$_DFF_P_ (added), ...
    fail placement: 4010 changes: _099375_ (removed), _099376_ (removed), ...

With the 4,010 removed cells and the 16 round bits excepted, all seven items passed. A trial
that also excepted the 55 released cells of ``eco1_4_repair_released.txt`` failed its item
``listed`` (55 names that match no change), since the buffered drivers and the in-place swaps
keep their places, so they stay out of the exceptions. A copy with ``fec_valid`` moved by one site
failed ``placement`` on that cell (``make eco1-frozen-fails``). The crossings, size and structure
checks passed on the same database, crossings with the entries of release 1.0.

.. list-table:: Frozen figures of the repaired database
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - ``cells_added``
     - 5,346 (5,157 of the patch, 127 fanout buffers, 62 of the repair)
     - at most 5,672
   * - ``cells_removed``
     - 4,010
     - at most 4,411
   * - ``cells_resized``
     - 9
     - at most 51
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 5,916 (4,010 removed nets, 1,906 released nets without their wires)
     - at most 12,382

The stage's steps from the edit to the repair ran again in another build folder, because their
stamps hold the absolute path of the start database, and wrote the same databases and lists
byte for byte.

What is left
------------

The worst setup slack, +5.06 ps at ``data_entry[101]``, and the FF hold of +0.8 ps at
``u_ring_a.bank[0]`` are release 1.0's own. The released database alone reads the same figures,
and the ECO touches neither path. Detailed routing, extraction and sign-off of the ECO have not
been run, nor the scan flush through the chains that now hold the round bits.

The edit step puts each round bit in the chain right after the step register whose input logic it
shares most. Traced from ``scan_in`` on the repaired netlist, dsp chains 2 to 5 took 2, 5, 5 and 4
round bits in mid-chain, and chains 0 and 1 none. The plan spreads them two or three to a chain at
the chains' ends (review item U9), so the edit step does not yet follow it.
