ECO 1: the round bits at the ends of the dsp chains
===================================================

``make eco1-stage ECO1_RELEASED=...`` on run r10's routed database with the scripts of the commit
that adds this record, four threads, through the repair after global routing and ``eco1-verify``,
then ``make eco1-stage-scan-sim`` and ``make eco1-stage-scan-sim-fails`` on the netlist of the repaired
database. The patch, the cones and the synthesis are those of the run recorded in *ECO 1: the
stage with the real patch, judged at global route and after the repair*, and the stage reused
them. Detailed routing, extraction and sign-off were not run, so every slack here is the stage's
own estimate (the released extraction for untouched nets, global routes for the rest).

Cause
-----

The edit step stitched each of the 16 round-bit registers into its chain right after the step
register whose input logic it shares. Traced on the repaired netlist, dsp chains 2 to 5 took 2,
5, 5 and 4 of them in mid-chain and chains 0 and 1 none, so the dsp chains differed by 5 flops.
The plan and review row U9 put them at the chains' ends, three or two to a chain.

The six dsp chains were 1,218 flops each in r10. Each ends near the scan pins on the north edge,
and the round bits sit in a band at y = 88 to 94 um between x = 124 and 190 um, so every way
from a chain's end to its round bits and back is 50 to 150 um:

.. list-table:: Released ends of the dsp chains
   :header-rows: 1

   * - Chain
     - Last flop (place, um)
     - First cell towards ``scan_out``
   * - 0
     - ``u_tone_condition.distance[1][3]`` (28.9, 132.8)
     - ``hold15025``
   * - 1
     - ``u_tone_condition.mean[2][1]`` (72.7, 138.8)
     - ``hold15063``
   * - 2
     - ``u_tone_condition.part[2].u_gain.digit[2].negative`` (103.0, 134.5)
     - ``hold14525``
   * - 3
     - ``u_tone_read_control.gray_bit[6].u_sync.data_out`` (149.7, 136.1)
     - ``hold14301``
   * - 4
     - ``u_tone_condition.mean[3][2]`` (170.0, 138.5)
     - ``hold14371``
   * - 5
     - ``u_lo_loop.null_count[5]`` through ``rebuffer14028`` (207.6, 121.2)
     - ``hold15486``

Change
------

- The edit step traces every chain from ``scan_out`` back to ``scan_in`` on the released
  database, checks that its last flop is on the chain's clock, and finds the net where the path
  to ``scan_out`` leaves the functional logic. The round bits go between that net and the hold
  cells and port buffer that the flow put in front of ``scan_out``, which then follow the last
  round bit. Each round bit takes the chain that is shortest at that point, ties to the chain
  whose end is nearest to the round bits. The chains take them in order of x, by the place of
  their step registers, and each chain visits its own nearest first.
- A first try hung the round bits on those nets directly. Setup at global route fell to
  -175.8 ps (TNS -3,379 ps), against -66.3 ps with the round bits in mid-chain, because the long
  wires loaded the last flops' outputs and the round bits' outputs into the accumulate.
  ``round_bit[4]`` drove 150 um back to ``hold15025`` with 445.1 ps of slew, and the repair
  stopped after its slew step had sized it up::

      SLEW sized u_mimo_update.round_bit\[4\]$_DFF_P_ up from SDFHx1_ASAP7_75t_L to SDFHx3_ASAP7_75t_L for 445.1 ps on eco1_q_u_mimo_update.round_bit\[4\]$_DFF_P_
      [ERROR EST-0104] inconsistent parasitics state

- Each chain's way out and way back therefore has a BUFx4 of its own (``eco1_scan_N_out`` and
  ``eco1_scan_N_back``, 12 cells), so that each functional net sees one input pin.
- The place step leaves the stitched scan pins out of the start places. Otherwise a round bit
  would count its scan input's net, whose centre is a chain's end, as one of its three nets. It
  reports the scan wire from each stitched pin to its net's driver.
- ``make eco1-stage-scan-sim`` runs the project's scan flush on the repaired database's netlist in a
  folder of its own, checked against the chain order that the edit step writes
  (``eco1_1_edit_scan_chains.txt``). ``make eco1-stage-scan-sim-fails`` cuts the scan input of
  ``round_bit[0]`` in a copy (``tests/scan/cut_chain.py --flop``) and requires both the trace
  and the flush to fail on its chain.

Results
-------

.. list-table:: Chains, position of each round bit counted from ``scan_in``
   :header-rows: 1

   * - Chain
     - Round bits
     - Positions
     - Flops before
     - Flops after
     - Way out, way back (um)
   * - 0
     - 5, 4
     - 1,219 to 1,220
     - 1,218
     - 1,220
     - 144.4, 142.0
   * - 1
     - 0, 1
     - 1,219 to 1,220
     - 1,218
     - 1,220
     - 108.9, 86.7
   * - 2
     - 15, 10, 14
     - 1,219 to 1,221
     - 1,218
     - 1,221
     - 65.8, 79.8
   * - 3
     - 11, 3, 6
     - 1,219 to 1,221
     - 1,218
     - 1,221
     - 56.1, 65.7
   * - 4
     - 7, 2, 9
     - 1,219 to 1,221
     - 1,218
     - 1,221
     - 47.8, 69.4
   * - 5
     - 13, 12, 8
     - 1,219 to 1,221
     - 1,218
     - 1,221
     - 52.0, 52.8

The ways between round bits of one chain are 2 to 14 um, and the stubs from the functional nets to
the buffers 0.4 to 20.4 um. The scan wire at the chains' ends comes to 1,104.6 um, by distance
between pins. The tone and cfg chains are unchanged (147 and 251 flops).

.. list-table:: Stage figures (SS setup, FF hold, ps)
   :header-rows: 1

   * - Run
     - Setup at GR (TNS)
     - Setup after repair (changed registers)
     - Hold after repair (changed registers)
     - Kept cells moved
     - Released cells touched
     - ``eco1-verify``
   * - round bits in mid-chain (earlier record)
     - -66.3 (-1,160)
     - +5.1 (+11.2)
     - +0.8 (+30.1)
     - 0
     - 55
     - 17,966 points equal
   * - at the chains' ends, no buffers
     - -175.8 (-3,379)
     - stopped (EST-0104)
     - not reached
     - 0
     - not reached
     - not reached
   * - at the chains' ends, buffered (committed)
     - -61.6 (-1,143)
     - +5.1 (+10.8)
     - +0.8 (+30.1)
     - 0
     - 55
     - 17,966 points equal

The worst setup (+5.1 ps at ``data_entry[101]``) and the FF hold (+0.8 ps into
``u_ring_a.bank[0]``) are release 1.0's own paths, which the ECO does not touch. Hold at SS is
+22.8 ps. The slew step found no net of a new driver over its target of 270 ps. The 55 released
cells touched are those of the earlier record (48 buffered drivers and 9 swaps to SLVT).

Scan flush
----------

The trace found every chain whole and in the edit step's order, each in one clock domain, no
chain ending on a flop fed from another clock, and every scan enable from ``scan_en``::

    chain  domain     flops  scan_out   last flop
    0      dsp_clk     1220  direct     u_mimo_update.round_bit[4]$_DFF_P_
    1      dsp_clk     1220  direct     u_mimo_update.round_bit[1]$_DFF_P_
    2      dsp_clk     1221  inverted   u_mimo_update.round_bit[14]$_DFF_P_
    ...
    SCAN CHAINS PASS: 8 chains, 7722 scan flops, each from scan_in to scan_out in one clock domain
    SCAN FLUSH PASS: 8 chains, 7722 flops, 1477 shift cycles

With the scan input of ``round_bit[0]`` cut, both failed on chain 1 alone::

    cut chain 1 at the SI pin of u_mimo_update.round_bit[0]$_DFF_P_, flop 1219 of 1220
    SCAN CHAINS FAIL: chain 1 is broken: SI of u_mimo_update.round_bit[0]$_DFF_P_ is unconnected
    chain 1: expected 1220 flops, direct; shifted no delay matches: FAIL
    SCAN FLUSH FAIL: 1 of 8 chains did not shift as traced

Shift timing
------------

The stage repairs with the flow's constraints, which time the scan paths at ``dsp_clk`` with
``scan_en`` free. The shift constraints were read once by hand on the repaired database, with the
same parasitics as the stage:

.. list-table:: Shift mode (ps)
   :header-rows: 1

   * - Item
     - Released database
     - Repaired database
   * - hold into the round bits' scan inputs, FF (SS)
     - none
     - +10.8 (+36.8), ``round_bit[6]`` from ``round_bit[3]``
   * - hold at ``scan_out[0]`` to ``[5]``, FF (SS)
     - +106.3 (+205.0)
     - +133.7 (+284.5)
   * - setup at ``scan_out[0]`` to ``[5]``, SS
     - +6,759.3
     - +6,709.9
   * - whole block, setup SS, hold FF
     - +251.2, +0.8
     - +251.2, +0.8

The way out and back adds delay in front of ``scan_out``, so the ports gain hold margin and lose
setup, which has almost 10 ns. The least margin is between round bits on different clock leaves.

What is left
------------

Detailed routing, extraction, shift timing at sign-off and the scan flush on a routed database of
1.1 have not run. The six released cells at the head of each dsp chain's path to ``scan_out``
(``hold15025`` and the others in the table above) now take their input from a new net. The stage
does not list them with the released cells that it touched, and whether the frozen table of 1.1
must except them has not been checked. ``flow/eco_slew.tcl`` sizes a driver by swapping its master, after which
``repair_design`` stopped with EST-0104 in the first try above. The stage already leaves released
drivers to ``repair_design`` for that reason. A new cell showed the same fault, which the buffers
avoid here but do not fix.
