r01: first placement of the full RTL
====================================

The first run of the whole block through global and detailed placement, on the RTL
of commit fe372e2 with one change to ``clock_control`` (below). It ran in a scratch
folder with ``NUM_CORES = 8`` and took about 50 minutes. Its purpose was to see the
size, the outline and the placed timing at SS before the area work.

What the tools reported
-----------------------

::

    synth_stat:   119558 cells, 1.91E+04 um2
    floorplan.py: cell area 14699 um2, macro area 4494 um2
                  core 247.860 x 165.240 um, planned utilization 53% with growth 1.16
    3_5_place_dp: instance count 124139 (taps included), utilization 0.489
                  setup ws -169.648 ps, tns -473 ps, hold ws -3.32 ps (ideal clocks)
    worst path:   macro read -> marker check -> idle compare -> u_input_stage.open

Diagnosis
---------

* The block is about 2.4 times the plan's 42,000 logic cells. The arithmetic widths
  of the first specification were generous, and without full-adder cells a 12 x 6
  product maps to about 380 cells. The outline that the floorplan script derives
  from the measured area is 248 x 165 um, against the plan's 192 x 128 um.
* The first attempt stopped at the floorplan check. The free dsp branch and the tone
  branch had a constant functional gate enable, so OpenSTA passed no clock through
  their ICGs and 2,428 endpoints were untimed in func mode. For this run the enable
  was registered. The committed fix takes the enable through the controller's
  ``select_function`` flop instead, which keeps the gate timing of the RTL.
* The worst path ends at the idle logic, one cycle from a macro read through the
  bank mux and the marker compare.

What followed
-------------

* Narrower tone, gain, weight, LO and mixer widths (specification, model and RTL
  together), and paired partial products with one adder tree per output in the MIMO
  units. Synthesized cells fell from 119,054 to about 80,000 (see r02).
* The idle compare stays on the list for the next RTL pass.

.. image:: images/r01_trial_place.png

The picture shows standard cells coloured by unit (rings and input stage blue,
tone conditioning yellow, LO loop orange, mixer green, MIMO filter purple, MIMO
update red, buffers and flattened logic grey) and the sixteen macros in dark blue.
