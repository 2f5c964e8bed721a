r02: placement after the area work
==================================

The flow through placement (``make place``, ``NUM_CORES = 8``) on commit 4db39e1,
after the narrower tone, LO and mixer widths and the paired partial products in the
MIMO units. It took 30 minutes. The controllers' free branches now take their
functional gate enable through a flop, so the floorplan check finds no untimed
endpoint.

What the tools reported
-----------------------

::

    synth_stat:    83893 cells, 1.48E+04 um2
    floorplan.py:  core 218.700 x 145.800 um, planned utilization 53% with growth 1.16
    3_5_place_dp:  87895 instances with taps, 82664 cells without, 11,085 um2 of cells
                   setup wns -32.72 ps, tns -32.72 ps (one endpoint), hold ws -6.56 ps,
                   clocks ideal, SS 0.63 V 100 C, func mode
    worst path:    ring read data -> marker check -> idle compare -> u_input_stage.open
    check_floorplan.py: core 218.70 x 145.80 um, aspect 1.500; placed utilization
                   48.4% (limit 53%); every other floorplan and scan item passes
    Vt mix:        RVT 74.5%, LVT 16.9%, SLVT 8.5% of 82,664 cells

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - Synthesized cells
     - 119,558
     - 83,893
   * - Placed cells (taps included)
     - 124,139
     - 87,895
   * - Core (um)
     - 247.86 x 165.24
     - 218.70 x 145.80
   * - Setup WNS / TNS at SS, func (ps)
     - -169.6 / -473
     - -32.7 / -32.7

Diagnosis
---------

* The placed slack is within 5% of the period. The one failing endpoint is the
  idle compare, which takes the ring read data through the marker check and the
  idle counter compare in the cycle of the read. Registering the compare one cycle
  earlier (from the counter alone) removes it.
* The scan enable is not buffered yet: the report shows a slew of about 65 ns at
  the SE pins, because the chains are stitched after the resizer has run. The
  repair after stitching is the next flow change.
* The block is still about twice the planned 42,000 logic cells, so the core is
  219 x 146 um rather than 192 x 128 um. The largest remaining parts are the MIMO
  filter (about 20,000 cells), the MIMO update (about 17,500 at UPDATE_SAMPLES = 2),
  the mixer (about 17,700, of which 1,024 flops are the data delay) and the LO loop
  (about 13,500).
* Clock tree, routing and every check after placement were not run.

.. image:: images/r02_place.png

Colours as in r01: rings and input stage blue, tone conditioning yellow, LO loop
orange, mixer green, MIMO filter purple, MIMO update red, other logic grey, macros
dark blue.
