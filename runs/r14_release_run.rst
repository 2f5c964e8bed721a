r14: the rebuild with the trunk rule's wider spacing, stopped in global routing
================================================================================

``make signoff SIGNOFF_FLAGS=--record`` of commit 950d464 (RTL of 510611d) from a clean clone with
an empty ``build/``, ``NUM_CORES = 8``, started at 07:58 on a new machine of the same kind (15
cores, 47 GB). It is r13's flow with the clock trunk rule at triple spacing on M6 and M7 (96 nm in
place of 64 nm, record r13). Synthesis to placement took 9 minutes and the tree 19. Global routing
then stopped the run at 08:32:

::

    Layer     Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M6          495197    66620     13.45%        1 /  0 /  45
    M7          527605     6935      1.31%        0 /  2 / 127
    Total      3972871   851633     21.44%        1 /  2 / 172
    [ERROR GRT-0116] Global routing finished with congestion.

    congestion.rpt: three cells, each of 0.57 um
      Horizontal  capacity 21, usage 99   (111.72, 63.27) - (112.29, 63.84)
      Horizontal  capacity 24, usage 99   (111.15, 63.27) - (111.72, 63.84)
      Vertical    capacity 24, usage 99   (111.15, 62.13) - (111.72, 62.70)

No detailed routing, ECO, sign-off, project check or view ran.

.. image:: images/r14_cts.png
   :width: 480

The tree's database of r14 (``4_cts``), coloured by unit.

Where and why
-------------

The three cells hold the dsp controller: the select and its buffer, the flop buffer on which the
``dsp_clk`` trunk ends, the six gates and the branch balance buffers, at (112.8, 63.2) um, the
centre of the domain's 7,310 registers. Their guides on M6 and M7 are all clock nets: the trunk
``dsp_clk_trunk_0`` (rule ``clock_trunk``), two branch roots with the tree's own double-spacing rule
(``filter_clock``, ``dsp_branch_clock_5``) and the balance nets. A VSS strap of the grid, 0.54 um wide,
runs on M7 at x = 111.51 to 112.05 um, through these cells.

Global routing was run again on r14's tree database with the trunk rule changed in a copy, each for
about 6 minutes on 7 or 8 threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk spacing on M6 and M7
     - Reserve of M6 and M7
     - Overflow (M6 / M7 / total)
   * - r14 as run
     - 96 nm
     - 0.25 (the platform's)
     - 45 / 127 / 172
   * - spacing at the table's value
     - 72 nm
     - 0.25
     - 45 / 127 / 172
   * - r13's rule
     - 64 nm
     - 0.25
     - 0 / 0 / 0
   * - reserve lowered
     - 96 nm
     - 0.15
     - 46 / 129 / 175
   * - reserve lowered further
     - 96 nm
     - 0.10
     - 45 / 130 / 175

So 72 nm and 96 nm cost the same (both bar the two nearest 64 nm tracks on each side of a 96 nm
trunk, where 64 nm barred one), the layers' reserve is not what runs out, and the cells at the
strap cannot take the trunk's landing beside the root's other clock nets. Lowering the spacing
back is not a fix, since the sign-off's deck asks 72 nm (record r13).

Fix
---

Commit 333bc8b moves each controller's root to the middle of the gap between the M7 straps on
either side of it in x, and between the M6 straps in y. For ``dsp_clk`` that is from (112.80, 63.20)
to (114.48, 63.89) um, 2.4 um from the VSS and the VDD strap of the pair; for ``tone_clk`` from
(29.20, 110.10) to (28.08, 112.49) um (figures of the procedure on this grid, read before the run;
the run's log gives its own). The tree is built anew from the moved roots, so its insertion and
skew are those of run r15, which has this fix.
