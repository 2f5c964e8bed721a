r04: data read offset, port and clock fixes after the tree, ECO in the chain
============================================================================

The whole flow (``make signoff``, ``NUM_CORES = 8``) on the RTL of commit f47fd74
with the flow of commit b800e35 (the ECO stage of commits 4c2398e, baec322 and
b800e35). It answers the misses of run r03 that have a known cause: the placed setup at the data
read address, the ports without a buffer, shift hold at the scan and ring ports, the
clock slew at five tone pointer registers and the IR drop around the macro clock
buffers.

.. image:: images/r04_route.png

What changed
------------

* RTL (commit f47fd74). The data read offset and its early and bypass flags are worked
  out from the data lookback when the shadow registers load on ``cfg_clk``, and the
  dsp copy takes them with the other settings. The read address is then one 9-bit add
  from the write pointer. The lookback takes effect in exactly the same cycles, so the
  reference model, the cases and the bench are unchanged (bench 12 of 12, mutant bars
  met).
* Post-CTS hook. Ports without a buffer get one before repair (17 ports). A leaf
  buffer whose registers all lie more than 40 um away is moved to their centroid (3
  leaves). The macro clock pins get a BUFx4f in place of a copy of the leaf buffer
  (BUFx24), 4 um clear of the core edge.
* Flow SDC. The scan inputs and outputs and ``ring_out`` are asked for 100 ps more
  hold than their budgets, since the flow repairs only the functional mode. Setup
  repair after the tree aims at +10 ps.
* ECO stage. It reads an extraction written in a session of its own, repairs what
  misses with no margin, reroutes the changed nets and writes the database that the
  finishing stage takes. It also puts every port back on the net of its own name (see
  below).

What the tools reported
-----------------------

::

    synth_stat:    79863 cells, 1.44E+04 um2
    3_place:       78230 cells and 5183 taps, core 215.46 x 143.64 um
                   setup WNS -5.85 ps, TNS -5.85 ps, ideal clocks, SS, func (r03: -66.67 ps)
                   worst path: ring macro read data -> u_input_stage.word_ok
    4_1_cts:       Moved 3 leaf buffers to their registers; Buffered 17 ports
                   before repair WNS -43.7 ps (15 endpoints), after +17.1 ps
                   hold: 4038 endpoints, RSZ-0064 with -7.9 ps left at data_entry[52]
    5_1_grt:       no overflow, 19.95% of the routing resource used (M2 43.0%, M7 0.3%)
                   setup +10.1 ps after repair, 273 hold buffers, hold at its 15 ps margin
    5_2_route:     23175 violations after iteration 0, 2586, 1543, 37, 4, 4, 0
                   1 h 32 min at a peak of 28.7 GB
    5_5_eco:       own extraction: worst setup +9.63 ps, worst hold +5.26 ps
                   (flow SDC with the shift margins); nothing to repair, 0 nets rerouted
    6_final:       83557 cells without taps and fill, SLVT 14.6%, 11191 um2

The placed setup miss of r03 is gone. The worst placed path is now the read data of a
ring macro into the word flag of the input stage, 5.85 ps short with ideal clocks,
well inside the 50 ps allowed at placement.

The first ECO attempt on this database resized one cell for the 10 ps setup margin
and rerouted 5 nets. The router then stopped at iteration 2 with ``[ERROR DRT-1231]
Pin u_lo_loop.lo_power[1]$_DFF_P_/SI does not have access point``, on a net that the
ECO had not touched. The ECO now repairs misses alone, with no margin, so a database
that meets timing passes through it unchanged.

The first sign-off run on this database failed ``structure``: ten port nets
(``cfg_clk``, ``scan_in[7:0]`` and one more) had two drivers, and ten hold cells had an
undriven input. The post-CTS port buffers had moved each port onto a new net named
``NAMEport``, so the written netlist gave the port's name to the buffered side. The
ECO stage now renames the nets, which changes no shape of the layout.

Clock tree
----------

``make clock-tree-report`` on ``4_cts.odb`` (placement parasitics, clock wires on M5),
each corner alone, func mode:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Select output (ps)
     - Insertion (ps)
     - Skew (ps)
   * - ``dsp_clk`` SS
     - 151.6
     - 447.1
     - 73.2
   * - ``tone_clk`` SS
     - 185.3
     - 384.2
     - 79.6
   * - ``dsp_clk`` FF
     - 96.9
     - 305.3
     - 58.4
   * - ``tone_clk`` FF
     - 114.4
     - 269.1
     - 77.0

The latest ``dsp_clk`` sink is a macro read clock pin (447.1 ps), about 30 ps behind
the latest register. The placement shows where the time before the gates goes:

* Both selects sit near x = 130 um, between the west clock pins (x = 0) and the
  ``scan_clk`` pin on the north edge (x = 150 um), which pulls them east.
* The tree builder moves each branch gate to its registers: the tone gate went from
  beside its select (133.8, 108.5) to (76.5, 119.9), so the tone clock runs 130 um east
  to the select and 57 um back west to the gate.
* Ahead of the dsp select, two buffers on fanout 1 follow the pin's wire buffer, and
  two tree levels join the select to the six gates.

A fourth tree trial, on this run's placement, held every branch gate at the centroid
of its registers and each select beside its gates before the tree was built (SS,
func, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion (ps), gates placed by the tree builder
     - Insertion (ps), gates and select held
     - Skew (ps), held
   * - ``tone_clk``
     - 384.2
     - 340.6
     - 72.9
   * - ``dsp_clk``
     - 447.1
     - 474.7
     - 64.4

Held at its registers on the west side (x = 26 um), the tone controller meets 350 ps.
The dsp gates spread from x = 63 to 188 um when held, and the select's net to them
then costs more than it saves. The next clock run takes the tone placement and keeps
the dsp gates where the tree builder puts them, with the select moved to them after
the tree is built and the fanout-1 buffers of the trunk removed.

Sign-off
--------

The routed database of this run was lost to a rebuild of the global route before
the ECO stage with the port-net pass could run on it (the stamps of every later stage
change with the post-CTS hook). The finished database of the run (``6_final.odb``,
from the ECO stage of commit baec322, which changed nothing) was therefore copied to
``build/flow_r04`` and given the port-net pass of ``flow/port_nets.tcl`` by a script,
with its netlist written again. This is the database judged below. The pass renames
16 nets and moves no shape.

``signoff run signoff/shrx.toml -D results=build/flow_r04/results/asap7/shrx/base
--record`` at ``-j 12`` took 23 minutes:

::

    SIGNOFF FAIL shrx (not signed off): 24 passed; failed: ir, electrical, record;
      open: slack, clocks
    figures: synth_cells=79847 core_area_um2=30949 cell_area_um2=11191 power_mw=79.055
      setup_slack_ns=0.009286 hold_slack_ns=-0.036331 timed_endpoints=50367

    FAIL ir, electrical, record: only "nothing fails under the pending row: remove
         the row"; the rows are removed, and --only electrical,ir then passes both
    OPEN slack  output_hold/shift/FF: -0.036331 ns, ring_out[7] to scan_out[7], 1 endpoint
    OPEN clocks slew/func/TT: 66.697 ps (at most 60), tone_write_pointer[2]/CLK, 2 pins
    PASS structure, gatesim (24 of 24), drc, lvs, equiv, rtl, crossings, mutants,
         coverage, routing, power, grid, macros, placement, corners, parasitics, sdc,
         constrained, exceptions, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - placed setup WNS (ps)
     - -66.7
     - -5.85
   * - setup at SS (ps)
     - -5.5
     - +9.3
   * - shift hold (ps)
     - -68.0 at ``scan_in``, -41.7 at ``scan_out``
     - -36.3 at ``scan_out[7]`` alone
   * - ports without a buffer
     - 15
     - 0
   * - static IR drop
     - VDD 2.51%
     - passes on both rails
   * - clock slew at TT (ps)
     - 110 at 5 pins
     - 66.7 at 2 pins
   * - ``dsp_clk`` insertion, skew at SS (ps)
     - 449.7, 101.2
     - 424.9, 78.5
   * - ``tone_clk`` insertion, skew at SS (ps)
     - 349.9, 48.7
     - 348.7, 64.3
   * - idle power ratio
     - 14.05%
     - 12.83%

The remaining hold miss is the end of the cfg chain. In shift the cfg registers take
``scan_clk`` through the cfg test mux, far ahead of the dsp trees, while the flow's
margin at the scan outputs is counted from the dsp registers' mean. The remaining
slew is on the same tone pointer registers as in r03, now on a leaf near them but
still long.

Project's own checks on this database
-------------------------------------

::

    make own-checks FINAL_NETLIST, FINAL_ODB, FINAL_SPEF of build/flow_r04:
      scan-sim PASS: 8 chains, 7694 scan flops, 1473 shift cycles
      testmode-sim PASS: cell models, capture, handover, r5, s4
      four-state PASS: no X or Z on 96 signals
      clock-tree-report FAIL: dsp_clk insertion 424.9 ps at SS (skew 78.5 ps ok);
        tone_clk 348.7 ps, skew 64.3 ps; FF dsp 294.8 / 64.5, tone 240.1 / 61.1
      idle-power PASS: workload 54.553 mW, port down 6.998 mW, ratio 12.83%

The SPEF read by the last two checks predates the port-net pass, so its 16 port nets
carry the old names and are estimated. A rerun of the whole chain with the pass in
the ECO stage has not been made.

