r15: the rebuild of release 1.0.1 with the trunk fixes, four spacing faults at the scan_clk trunks
=================================================================================================

``make signoff-release SIGNOFF_FLAGS=--record`` of commit 333bc8b (RTL of 510611d) from a clean
clone with an empty ``build/``, ``NUM_CORES = 8``, started at 08:48 on the machine of r14, to 13:18 (270 minutes). It is
``make signoff`` of that commit's release part; ``make signoff`` of later commits runs
``make signoff-eco1`` after it, and the ECO stage ran apart on this run's database (record
eco1_stage_r15). The flow is r13's with the trunk
rule at triple spacing (950d464) and each clock root between the power straps (333bc8b).

The steps
---------

Synthesis, floorplan and placement gave r14's databases byte for byte (``3_place.odb`` md5
e6e69089...). The tree placed the roots as the fix says::

    dsp_clk: root moved from (112.798, 63.208) to (114.480, 63.885) um, between the straps of M7 and M6
    tone_clk: root moved from (29.152, 110.116) to (28.080, 112.485) um, between the straps of M7 and M6

Global routing ended without overflow (M6 0, M7 0, total 0; r14: 45, 127, 172). Detailed routing
ended at 0 violations (23,478, 2,769, 1,612, 68, 2, 2, 0) at about 10:15.

::

    ECO pass 1: worst slack +10.77 ps setup, +6.22 ps hold on the routed extraction (r13: -5.54, +3.94)
                1 clock buffer moved out of a macro channel; 20 slew nets mended (6 split, 11 sized,
                3 buffered); 7 hold buffers (least hold +7.33 ps); 104 nets changed
                every signal net torn up: 22,418 -> 0 violations, routed on try 1 (41 minutes, 27.0 GB peak)
    ECO pass 2: worst slack +13.62 ps setup, +3.30 ps hold on the first pass's extraction
                8 hold buffers (least hold +5.74 ps)
                every signal net torn up: 22,472 -> 0 violations, routed on try 1
    final database at 12:10, views written, sign-off from 12:24 to 12:46

.. image:: images/r15_route.png
   :width: 480

Routed database of r15 (``6_final``), coloured by unit.

Sign-off
--------

SIGNOFF FAIL on one item, ``routing``; 27 items passed (not applicable: frozen, antenna, rebuilt,
levels, faults, record)::

    fail rules/Metal_Spacing/M6: 4 in .../signoff/shrx/routing/violations.txt
      _011430_ and scan_clk_trunk_cfg_0 at 104.582 137.952 um
      net11355 and scan_clk_trunk_cfg_0 at 104.352 137.792 um
      net11355 and scan_clk_trunk_tone_0 at 102.816 137.696 um
      net11910 and scan_clk_trunk_tone_0 at 102.726 137.536 um
    note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

.. list-table:: Figures of the passed items (sign-off report of r15), against r13 and r10
   :header-rows: 1

   * - Figure
     - r10
     - r13
     - r15
   * - Setup, SS, func and capture
     - +4.1 ps
     - +11.8 ps
     - +10.3 ps (``data_in[126]`` to ``data_entry[120]``)
   * - Setup, SS, shift
     - +251.2 ps
     - not read
     - +259.5 ps
   * - Hold, FF, every mode
     - +0.8 ps (into a ring macro)
     - +5.1 ps
     - +6.3 ps (a scan input in ``u_mixer``); +26.7 ps at SS
   * - Signal slew, worst at SS / FF
     - 279.6 / 265.9 ps
     - 287.9 / 255.5 ps
     - 294.7 / 258.5 ps, 0 pins over 320 ps
   * - Clock slew at TT
     - 47.6 ps
     - 45.3 ps
     - 46.0 ps
   * - Static IR drop, VDD / VSS
     - 1.48% / 1.64%
     - 1.49% / 1.64%
     - 1.49% / 1.63%
   * - Cells after routing
     - 84,065
     - 84,106
     - 84,090
   * - Power (sign-off estimate)
     - 79.12 mW
     - 79.07 mW
     - 79.05 mW
   * - Wire length
     - 494,859 um
     - 493,380 um
     - 493,114 um

Unchanged: 80,326 synthesized cells, DRC 0 (on 66 of 330 windows), mutants 26 of 30 and 19 of 20,
coverage 99.67% of lines and 98.94% of branches, bench 24 of 24 gate-level cases, die 30,354 um2.

The project's checks on the same database all passed (``OWN CHECKS PASSED``): the floorplan check,
the scan flush (8 chains, 7,706 flops, 1,474 shift cycles), the controller simulation on the routed
and the synthesized netlist, the four-state run, the macro collision test, the clock-tree report
and the idle power (11.46%: 6.256 mW with the ports held against 54.579 mW on the workload). Every
hand-off view loaded (``VIEWS CHECK PASS``). The make ended with status 2 for the sign-off's fail.

.. list-table:: Clock tree (``make clock-tree-report``), insertion and skew, against r13
   :header-rows: 1

   * - Domain, corner
     - r13
     - r15
   * - ``dsp_clk``, SS
     - 322.7 / 61.0 ps
     - 322.6 / 60.7 ps
   * - ``dsp_clk``, FF
     - 236.4 / 65.0 ps
     - 235.4 / 64.2 ps
   * - ``tone_clk``, SS
     - 254.0 / 60.7 ps
     - 252.3 / 63.5 ps
   * - ``tone_clk``, FF
     - 174.7 / 45.0 ps
     - 172.6 / 47.0 ps

So moving the roots by up to 2.6 um left the trees' insertion and skew within 3 ps of r13's
(limits 350 and 80 ps).

Where the four faults lie
-------------------------

All four are on M6 at the north edge, where the three ``scan_clk`` trunks leave their buffers
beside the pin, 64 nm from a trunk wire. In the sign-off's net file the trunk
``scan_clk_trunk_tone_0`` has an M6 segment from x = 101.712 to 103.740 um at y = 137.616 um,
96 nm wide (y 137.568 to 137.664, off the 64 nm track grid), and ``net11910`` runs under it with
its top edge at 137.504 um: 64 nm apart over 2 um, where the kit's table asks 72 nm beside a wire
wider than 33 nm. The rule's spacing on that layer was 96 nm, so the router left a wire nearer
than both its own rule and the kit's table.

``drt::check_drc`` on the same area of r15's databases (``5_3_fillcell`` before the ECO,
``5_4_eco_first`` and ``6_final``; the rule dropped, kept, or kept with its spacing set to 0)
found no marker at all, while the sign-off, which writes the nets to DEF and reads them back
holding rule nets to the LEF's spacing, finds the four. So the router's own check does not see
this pair at the spacing table's value, and with the wider spacing r13's one fault became four.
The trunk rule's spacing is therefore not the lever; what is left for the next run:

- keep the trunks' off-track segments away from the buffers' pins: start each scan_clk trunk on
  a buffer of its own placed on an M6 track, or spread the three start buffers, which now sit
  on one point beside the pin;
- or have a step after routing measure wires within 72 nm of a trunk's wide shapes (the
  measure of the trial in record r13) and move them with an obstruction beside the trunk during
  their reroute, since a reroute alone left them at 64 nm in that trial.
