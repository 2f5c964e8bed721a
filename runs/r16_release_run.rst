r16: the first layout of release 1.1 by the whole flow, read at the first ECO pass
==================================================================================

``make signoff`` of commit 3465fd5 from a clean clone with an empty ``build/``, ``NUM_CORES = 8``,
started at 20:40 on a new machine of 15 cores. It builds the patched copy of release 1.1 (the
rounding, the dead band and the three mends of 6eccb32), runs the flow on its RTL and judges the
result with ``signoff/shrx_1_1.toml``. The bench of commit 4d72432, which adds the cases of the three
mends, was pulled into the clone at 21:35, before any sign-off step; it changes no flow input. The
``scan_clk`` trunks have the least width in this run (``scan_trunk`` rule, 3465fd5), the dsp and tone
trunks triple width, as in r15.

The run had not ended when this record was written: its second ECO pass was still routing. The
sign-off of its final database has not run. To read the first pass's result, its database
(``5_4_eco_first.odb``) was copied to a folder of its own, taken through the flow's final steps and
GDS there (``do-finish do-gds``, 4 threads), and judged with ``signoff run signoff/shrx_1_1.toml -D
results=...`` (the early read below). That database is not the release's.

The steps
---------

Synthesis of the patched RTL gave 81,235 cells (release 1.0: 80,326; the ECO stage's synthesis
of 1.1 before the mends: 80,511), placement 52% of the core. The tree placed the roots where r15's
were::

    dsp_clk: root moved from (112.192, 62.471) to (114.480, 63.885) um, between the straps of M7 and M6
    tone_clk: root moved from (25.615, 114.415) to (28.080, 112.485) um, between the straps of M7 and M6

Global routing ended without overflow. Detailed routing ended at 0 violations (24,188, 2,938,
1,872, 59, 3, 3, 0) after 93 minutes at 27.8 GB. The routed DEF has no tapered M6 or M7 wire on a
triple-width trunk, and the ``scan_clk`` trunks are at the least width throughout.

::

    ECO pass 1: worst slack +10.37 ps setup, -0.95 ps hold on the routed extraction
                10 clock buffers moved out of macro channels (3 to 24 um, six of them tone_clk's);
                15 slew nets mended (7 split, 6 sized, 2 buffered); 14 hold buffers
                every signal net torn up: 23,488 -> 0 violations, routed on try 1 (88 minutes)
    ECO pass 2: worst slack +8.35 ps setup, -12.37 ps hold on the first pass's extraction
                (u_ring_b.bank[2] wdata_in[5]); 2 cells swapped to a faster Vt, 99 hold buffers
                (least hold +5.14 ps); every signal net torn up, routing when this record was written

The first pass moved six of the tone tree's buffers out of the channels between the ring macros,
by up to 24 um, and so moved the tone macros' clock against the ``tone_entry`` flops that write them.
Its repair timed those paths on the old wires, and the second pass's extraction shows the miss that
the early read found as well.

.. image:: images/r16_pass1_route.png
   :width: 480

First ECO pass's database of r16 after the final steps, coloured by unit.

Early read of the first pass
----------------------------

``signoff run signoff/shrx_1_1.toml -D results=...`` on the first pass's database after the final
steps, 4 threads, 00:49 to 01:47. Note that the clone's patched copy (``build/eco1``) was still the one
of 3465fd5 at that point, since ``make signoff`` takes the copy again only ahead of its own sign-off
step. So bench, gatesim, coverage and mutants here ran without the four cases of the three mends and
with the reference model before its three patches.

SIGNOFF FAIL on two items, ``slack`` and ``record``; 27 items passed (not applicable: frozen, antenna,
rebuilt, levels, faults)::

    FAIL  slack        60 of 63 items passed
        fail hold/func/FF: -0.012368 ns (at least 0), tone_entry[69]$_SDFF_PP0_/QN to
             u_ring_b.bank[2].u_bank.u_ram/wdata_in[5]; 40 of 16710 endpoints miss, by 0.1798 ns in all
        (the same in shift and capture)
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for shrx_1_1: run once with --record, and commit it
    PASS  routing      5 of 5 items passed

.. list-table:: Figures of the early read, against r15 (release 1.0.1)
   :header-rows: 1

   * - Figure
     - r15
     - r16, first ECO pass
   * - Routing faults
     - 4 (M6 spacing at the ``scan_clk`` trunks)
     - 0
   * - Setup, SS, func and capture
     - +10.3 ps
     - +2.1 ps (``data_in[11]`` to ``data_entry[11]``)
   * - Setup, SS, shift
     - +259.5 ps
     - +278.0 ps
   * - Hold, FF, every mode
     - +6.3 ps
     - -12.4 ps (into ``u_ring_b``'s write data); +15.1 ps at SS
   * - Clock slew at TT
     - 46.0 ps
     - 42.3 ps
   * - Static IR drop, worst rail
     - 1.63%
     - 1.83%
   * - Power
     - 79.05 mW
     - 79.05 mW
   * - Cells after routing (``placed_cells``)
     - 84,090
     - 84,765
   * - Wire length
     - 493,114 um
     - 500,371 um
   * - Mutants (all, control)
     - 26 of 30, 19 of 20 (release 1.0.1's RTL)
     - 26 of 30, 17 of 20 on 1.1's RTL (survivors 99 and 101 new)

The routing item passed with the ``scan_clk`` trunks at the least width, where r13 and r15 failed on
M6 spacing beside them. The hold miss is the first pass's move of the tone tree's buffers, which the
second pass reads on its own extraction (-12.37 ps at the same endpoint) and repairs. The setup
margin of +2.1 ps on an input port path is below the ECO's aim of 10 ps; the second pass read +8.35
ps on its extraction and took it to +11.76 ps by two swaps to a faster Vt.

Mutant 99 of this draw (``u_tone_sequencer.writing`` stuck at 1) survived. It gives the tone rings
the write enable of release 1.1 before the mend, on which the case ``tone_reset_slot`` fails (run in
the bench of commit 4d72432 on an RTL copy without the mend), and that case was not in this read's
copy. It has not been run as a mutant against the new cases. Mutant 101 (``'!test_mode'`` stuck at 1 in the
same enable) survived as well: it writes the tone rings in test mode, and the marker fill after the
next reset rewrites every slot before a read, so no port shows it; it needs a testbench check of the
enable in test mode, which has not been written. The other survivors (4, 11, 14, 19 and 93) are the
five of release 1.0 (row ``mutant_survivors``; 19 makes the change of r10's survivor 20).

The ``record`` item needs a row of figures for the configuration ``shrx_1_1`` in
``runs/signoff.csv``, which only a full sign-off run with ``--record`` writes; none has run.

What is not done
----------------

- The second ECO pass, the final steps, the views, the sign-off and the project's own checks of
  r16's own final database. The flow now keeps each ECO pass's database (8cb40d1), so ``make
  signoff`` on this build resumes at the second pass.
- The project's own checks (scan flush, controller simulation, clock-tree report, idle power) did
  not run on the early read's database.
