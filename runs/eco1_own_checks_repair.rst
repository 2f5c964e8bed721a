ECO 1: the project's own checks on the repaired database
========================================================

``make eco1-own-checks`` runs the checks that ``own-checks`` runs for release 1.0, with the RTL,
macro model, bench and cases of the patched copy in ``build/eco1``. Its default inputs are the
ECO's final database, which does not exist yet because detailed routing has not run. We pointed
it at the repaired database of the ECO stage (``eco1_4_repair.odb`` of the run in
``runs/eco1_stage_global_route.rst``), with its netlist written by ``eco/eco1_netlist.tcl``, the
patched synthesis for the synthesized netlist, and no SPEF::

    make eco1-own-checks ECO1_RELEASED=<r10 results> \
        ECO1_CHECK_ODB=.../eco1_4_repair.odb ECO1_CHECK_NETLIST=.../eco1_4_repair.v \
        ECO1_CHECK_SPEF= ECO1_CHECK_SYNTH=.../synth_patched/.../1_2_yosys.v

Without a SPEF the clock-tree report and the idle power take their wires from placement, so
both figures below are estimates and not results of release 1.1.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Reads for 1.1
     - Result on ``eco1_4_repair``
   * - floorplan check
     - the ECO database
     - FAIL: dsp chains of 1,218, 1,218, 1,220, 1,223, 1,223 and 1,222 flops, not balanced
       within one; every other line passes (utilization 53.6%)
   * - scan flush
     - the ECO netlist; the chains traced from r10's routed netlist, and the 16 registers of
       the patched synthesis that r10 lacks
     - PASS: 8 chains, 7,722 flops, 1,479 shift cycles; released flops in their released order
   * - controller simulation, routed
     - the ECO netlist, the copy's macro model
     - PASS: 449 dsp and 26 tone branch nets, two pulses per capture, no runt
   * - controller simulation, synthesized
     - the patched synthesis
     - PASS
   * - four-state run
     - the patched RTL
     - FAIL: does not compile in Icarus
   * - macro collision
     - the copy's macro model
     - PASS: 21 reads inverted, 57 clean
   * - clock-tree report
     - the ECO database, placement estimate
     - PASS: ``dsp_clk`` 343.3 ps insertion and 51.9 ps skew at SS, ``tone_clk`` 271.7 and
       68.2 ps
   * - idle power
     - the ECO netlist and database, placement estimate, the copy's bench, workload and
       port-down cases
     - PASS: 6.816 against 56.109 mW at TT, ratio 12.15%; both bench runs pass

The target ended with ``ECO1 OWN CHECKS FAILED: eco1-check-floorplan eco1-four-state`` after
4 minutes, with the compiled benches of earlier runs of the same inputs. The idle-power run
alone took 18 minutes from an empty build.

Causes
------

The floorplan check holds the chains of each clock within one flop of each other. The edit step
puts each round bit after its step register, so dsp chains 2 to 5 gain 2, 5, 5 and 4 flops (review
row U9). Spread as the plan says, three to four chains and two to the other two, the released
lengths of 1,218 would give 1,221 and 1,220, which passes.

Icarus stops on the packed round-bit array of the patched ``mimo_update``::

    build/eco1/rtl/mimo_update.sv:382: error: A reference to a net or variable (`i') is not allowed in a constant expression.
    build/eco1/rtl/mimo_update.sv:412: error: A reference to a net or variable (`i') is not allowed in a constant expression.

The run is an RTL simulation, so it cannot reach the netlist either. In a trial copy of the
patched RTL with ``round_bit`` declared as one 16-bit vector and indexed ``4 * i + j``, the run
compiled and passed (96 signals known, ``fec_valid`` high in 1,797 cycles). The trial was not
synthesized, and the RTL patch is unchanged.

Inputs of 1.1
-------------

- The flow's chain report lists release 1.0's chains only. The scan check now traces the chains
  of the released netlist and allows the registers that the patched synthesis adds anywhere in
  them, so the check does not depend on where the ECO puts the round bits or on the chain lengths.
  The trace of r10's netlist equals the flow's chain report of runs r08, r09 and r11 to r13
  (r10's own report is not kept).
- The bench reads the copy's cases only when told with ``+cases``. The ECO netlist with the
  copy's bench passes the 1.1 workload and fails release 1.0's (``BENCH FAIL``, mismatches from
  dsp cycle 777), so the idle power runs on the patched workload.
- The floorplan check followed the chains through buffers only. On a routed database the shift
  hold repair puts HB delay cells into them, so it now follows those too. On r10's placed
  database its output is unchanged, and r10's routed database now passes it whole.

Failing input
-------------

With the netlist cut at the scan input of flop 612 of chain 3, the scan check failed and named
the chain (``SCAN CHAINS FAIL: chain 3 is broken: SI of u_ring_y.early_word[1][57]$_SDFF_PP0_ is
unconnected``), and the target listed it beside the two failures above.

Not run
-------

Detailed routing, extraction and the final steps of the ECO, so no check has run on a routed
database of 1.1, and the clock-tree and idle-power figures rest on placement estimates.
