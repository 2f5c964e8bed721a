r03: first run to GDS at UPDATE_SAMPLES = 1
===========================================

The whole flow (``make gds``, ``NUM_CORES = 8``) on the RTL of commit 53f719e with
the flow of commit c906f81 (clock tree hooks, flow SDC with ``scan_en`` free). It ran
from synthesis to GDS in 2 hours 35 minutes, 1 hour 22 minutes of it in detailed
routing at a peak of 28 GB. The ECO stage (commit 6d95a02) and the sign-off run
followed on the routed database.

.. image:: images/r03_route.png

What the tools reported
-----------------------

::

    synth_stat:    79460 cells, 1.43E+04 um2 (UPDATE_SAMPLES = 1; 83893 at 2 in r02)
    3_place:       78025 cells and 5183 taps, core 215.46 x 143.64 um
                   setup WNS -66.67 ps, TNS -350.4 ps, ideal clocks, SS, func
                   worst path: data_lookback_low -> read address -> bank read enable
                   u_ring_x.bank[0].u_bank.u_ram/ren_in
    4_1_cts:       before repair WNS -81.9 ps (31 endpoints), after +8.4 ps
                   hold: 4452 endpoints, worst -63.6 ps, 3086 hold buffers, +2.7% area
    5_1_grt:       no overflow, 19.9% of the routing resource used (M2 43.7%, M7 0.3%)
                   setup WNS +1.0 ps after repair, 565 more hold buffers, hold met
    5_2_route:     23383 violations after iteration 0, 2659, 1660, 30, 1, 0
    6_final:       83677 cells without taps and fill: 4632 hold cells (4067 HB),
                   533 clock buffers; RVT 70.2%, LVT 16.5%, SLVT 13.3%
    6_report:      flow IR estimate at SS with default activity: 238 mW,
                   worst drop 96 mV (15.3%), average 12.6 mV

Clock tree
----------

The trial on the r02 placement (LVT buffers, stock settings) put the registers
about 440 ps behind the clock pins at SS. It also showed the macro clock pins hung
straight on a register leaf arriving 350 ps after the flops, through a 213 fF leaf
wire, which drove the macro-input hold misses to -301 ps and 1.2 ns of hold cells on
one path. Each macro clock pin now gets its own buffer beside the macro, a sibling of
the nearest leaf buffer, which took that hold miss to -4 ps before repair ended.

Measured with ``make clock-tree-report`` on ``4_cts.odb`` (placement parasitics,
clock wires on M5), each corner loaded alone:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Select output (ps)
     - Insertion (ps)
     - Skew (ps)
   * - ``dsp_clk`` SS
     - 152
     - 455
     - 85
   * - ``tone_clk`` SS
     - 195
     - 373
     - 44
   * - ``dsp_clk`` FF
     - 98
     - 322
     - 75
   * - ``tone_clk`` FF
     - 122
     - 259
     - 39

Three ways to shorten the tree were tried on the same placement, with the tree
alone (no repair) and the same script:

.. list-table::
   :header-rows: 1

   * - Tree
     - ``dsp_clk`` insertion at SS (ps)
     - ``dsp_clk`` skew at SS (ps)
   * - LVT buffers (platform default)
     - 489
     - about 150
   * - SLVT buffers (kept)
     - 455
     - 85
   * - SLVT buffers and a root buffer at each clock pin
     - 435
     - 84, but the tone controller's flops lost their balancing (244)
   * - same, with clusters of 30 sinks
     - 463
     - 111

The insertion at SS stays about 100 ps over the specification's 350 ps. About
150 ps of it lies ahead of the select, in the pin's wire, the trunk and the delay
buffers that balance the controller's own flops, and 4 buffer levels follow each
branch gate. Reaching 350 ps needs the controllers and their trunk placed near the
west clock pins, and fewer levels behind the gates, which is the next clock work.

Diagnosis and fixes
-------------------

* The flow SDC now leaves ``scan_en`` free, so the enable net is buffered and the
  shift paths get hold repair. That is most of the 3,651 hold cells: 4,452 hold
  endpoints at CTS against 3,925 in the trial, where only the functional paths were
  timed.
* The placed setup miss (-66.7 ps) is the data read address: the lookback register,
  the subtraction from the write pointer and the bank decode to the read enable in
  one cycle. Repair after the tree closes it, with 1 ps left after global routing.
  Precomputing the read address a cycle ahead would take it out of the placement
  figure.
* Ports: the sign-off run found 15 ports that meet logic without a buffer (the
  scan ports, wired after the port buffers, and ``test_mode``, under case
  analysis). The ECO stage adds a buffer at each.
* Shift hold: the register ring shadows reach the D pins of the dsp copy through the
  cfg and dsp trees, which are 250 ps apart in shift. In shift those flops take their
  scan input, so the shift SDC now cuts hold on those paths alone, with its reason.

Sign-off
--------

``signoff run signoff/shrx.toml`` on the r03 database, with the sign-off
configuration and constraints of commit 7ad9d14, took 85 minutes at ``-j 3``:

::

    SIGNOFF FAIL shrx (not signed off): 23 passed; failed: gatesim, ir, slack, clocks,
      electrical, record
    figures: synth_cells=79444 core_area_um2=30949 cell_area_um2=11170
      wire_length_um=4.8881e+05 power_mw=165.75 setup_slack_ns=-0.005489
      hold_slack_ns=-0.067995 timed_endpoints=50355 exceptions=18

    FAIL ir     drop/VDD: 3.862 % (at most 2), 27 mV at macro_clock_buffer_27 (106.65, 2.97)
                drop/VSS: 3.7477 % (at most 2), 26.2 mV at macro_clock_buffer_6 (79.866, 142.56)
    FAIL slack  setup/func/SS: -0.005489 ns, data_in[37] to data_entry[32]; 3 endpoints
                hold/shift/SS: -0.067995 ns, scan_in[4] to u_tone_read_control.counter[8]/SI
                output_hold/shift/FF: -0.041712 ns, ring_out[7] to scan_out[7]
    FAIL clocks slew/func/TT: 110.06 ps (at most 60), tone_write_pointer[1]/CLK; 5 of 7716 pins
    FAIL electrical port_buffers: 15 ports meet logic with no buffer or pad between
    FAIL gatesim every run: mismatch in dsp cycle 1 from random starts
    PASS mutants (26 of 30, 19 of 20), coverage, equiv, rtl, crossings, drc, lvs, routing,
         power, macros, grid, placement, constrained, sdc, exceptions, corners, parasitics

A first timing-only run on the same database also failed shift hold by 112 ps on 98
endpoints, from the register ring shadows into the dsp copy. Those are cut in shift
by commit 7ad9d14, with the scan flush as its proof, and no longer appear.

* IR drop. The flow's own estimate at 238 mW showed the same spread, and 6,015
  instances lie over 14 mV in the sign-off map. The drop is spread over the grid
  below M9 rather than at one cell, so the fix is a denser grid (wider M5 and M6
  straps and more M7 to M9 straps), which needs a new run from the floorplan.
* Gate-level runs. From a random start the internal reset came one edge late: the
  reset pins were low from time zero, so the netlist's asynchronous set saw no
  falling edge. The bench now lowers them at 100 ps.
* Clock slew. Five tone write pointer flops sit on one long leaf; the tree builder
  needs a slew target for the next run.
* The ECO stage (port buffers, delay cells at the scan outputs, setup and hold
  repair on its own extraction) reached detailed routing with 990,553 markers
  at 30% of the first iteration and then stopped with a segmentation fault. Its
  extraction before repair did correlate: -5.0 ps worst setup against the
  sign-off's -5.5 ps. The stage was cut back to the port buffers and taken out of
  the chain to the GDS.

Project's own checks on the routed netlist
------------------------------------------

::

    make testmode-sim NETLIST=6_final.v: PASS cell models, capture, handover, r5, s4
      handover: 47880 pulses checked, 0 runts; 484 of 484 clock nets with all 3
      scan_clk pulses after each capture, 7730 register clock pins
    make scan-sim NETLIST=6_final.v: SCAN CHAINS PASS: 8 chains, 7692 scan flops;
      SCAN FLUSH PASS: 8 chains, 7692 flops, 1473 shift cycles
    make clock-tree-report (6_final with its SPEF), each corner alone:
      dsp_clk  SS insertion 449.7 ps, skew 101.2 ps   FF 332.4 ps, 97.1 ps
      tone_clk SS insertion 349.9 ps, skew 48.7 ps    FF 243.5 ps, 42.8 ps
    make idle-power (6_final.v with its SPEF, typical corner):
      workload 55.175 mW, port down 7.751 mW, ratio 14.05%, 296,012 pins annotated

The skew figure leaves out the controllers' nine flops per domain, which clock only the
gate enables; the insertion figure includes them.

Reruns after the run
--------------------

* Gate-level simulation. Lowering the reset pins after time zero did not help, so the
  cause is the branch gates: from a random start their enables and the controllers'
  selects settle at the first edge with the reset pin low, and the gated output
  registers clear one edge later. With outputs judged from the second edge
  (commit 1cd55b4), ``--only gatesim`` passes all 24 runs on both netlists.
* Macro power. The kit's fakeregfile view carries placeholder energies, and 112 of
  the 166 mW were macro power. With the run-time view at the specification's 1.5 mW a
  macro, ``--only power,ir`` gives 79.7 mW and a VDD drop of 2.51% (17.6 mV at
  ``macro_clock_buffer_22``); VSS passes. The 44 instances over 14 mV all lie around
  the BUFx24 buffers that drive the macro clock pins, two side by side at each macro
  in the bottom and top edge rows.
* ECO stage with the port buffers alone (commit 4c42b29, ``build/flow_eco1``): 17
  ports buffered, 0.6 um largest move, detailed routing 264, 133 and then 0
  violations in 35 minutes at 28 GB. Finished to ``6_final`` and judged with
  ``--only placement,electrical,parasitics,slack,corners,routing,clocks``:
  placement, electrical (20 of 20), parasitics, corners and routing pass (clocks had
  not finished when this record was written); slack keeps setup
  -5.5 ps at the three data inputs, shift hold at ``scan_in`` improves from -68 to
  -33 ps, and shift output hold is now worst at ``ring_out[6]`` (-41 ps at FF).

Not run: ``make views`` and the hand-off views, ``--record``.
