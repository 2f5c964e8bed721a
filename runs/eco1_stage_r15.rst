eco1_stage_r15: the ECO stage of release 1.1 on run r15's routed database
=========================================================================

``make eco1-stage ECO1_RELEASED=<r15's results>`` of commit 7953d5d (RTL patch with the round bits
in the ``round_carry`` form, commit 628e55a) in a clone of its own, started at 12:14 when r15's
final database, extraction and GDS were written, while r15's views and sign-off ran. The stage ran
through timing repair after incremental global routing in 11 minutes; its logic check
(``eco1-verify``) followed. Nothing was detail-routed, and no sign-off of 1.1 ran.

.. image:: images/eco1_stage_r15.png
   :width: 480

The stage's repaired database (``eco1_4_repair``), coloured by unit.

Figures
-------

::

    patched synthesis                      80,511 cells (release 1.0: 80,326)
    released synthesis rebuilt             byte for byte the released netlist (eco1-synth-check)
    changed registers                      338 (192 coefficients, 128 accumulator words, 18 gain_step)
    added registers                        16 round bits, 2 or 3 at the end of each of the six dsp chains
                                           (chains 0 and 1: 1,218 -> 1,220 flops; 2 to 5: 1,218 -> 1,221)
    patch cells inserted                   4,828 (+16 flops, +12 scan buffers: 4,856 placed)
    layout cells removed                   4,078 of the 4,994 in the old cones
    new cone nets matched to layout nets   1,616 (968 candidates refuted by ABC)
    released buffer trees taking new loads 1,403 new loads on 274 trees
    cells, fill and taps left out          84,106 at the start, 85,063 after the repair
    touched nets at global routing         6,891 (1,921 with wires destroyed)
    released cells touched by the repair   45 (resized in place or buffered)
    logic of the repaired database         0 of 17,966 compared points differ from the patched
                                           synthesis (eco1-verify; 8 scan outputs left out; 256
                                           registers that synthesis named otherwise paired by logic)

Timing on the stage's estimate (released nets from r15's extraction, touched nets from global
routes), setup at SS and hold at FF:

::

    at global route, before repair   setup -119.0 ps (TNS -5,603.8 ps)   into changed registers -119.0
                                     hold at FF +6.2 ps; into ring macros +12.3
    after the repairs                setup -20.3 ps (TNS -51.3 ps)
    after legalization and reroute   setup -17.2 ps (TNS -107.6 ps), 10 dsp endpoints below 0:
                                     coefficients[177] -17.2, round_bit[4] -16.9, round_bit[5] -14.9,
                                     coefficients[54] -14.8, coefficients[21] -14.1, ...
                                     hold at FF +6.2 ps; into ring macros +12.3; into changed registers +30.9

So on r15's database the stage misses its setup aim (10 ps) and zero by 17.2 ps on the new paths.
The repair may not resize a released cell beyond its own width or move it, removes no buffer and
clones no gate; its first setup repair had to set back 10 released cells that it had resized.

Against the stage's earlier runs
--------------------------------

The same stage with other forms of the same RTL change, on run r13's routed database (trials
whose databases were lost with r13's machine and are not kept):

.. list-table::
   :header-rows: 1

   * - Round bits in the RTL patch
     - Patched synthesis
     - Setup into the changed registers after repair
     - Four-state run (Icarus)
   * - packed 4 by 4 array, written in the loops
     - 80,914 cells
     - +10.3 ps (r13's database)
     - does not compile
   * - one 16-bit vector, entry 4i+j
     - 80,819 cells
     - -124.7 ps (r13's database)
     - passes
   * - packed array, one process a bit, read through ``round_carry``
     - 80,511 cells
     - -17.2 ps (r15's database, this run)
     - passes

Equal RTL function gives three netlists, and with them three patches whose new paths differ by
more than 130 ps after the same repair. The stage's repair, held to the new cells and to released
cells of their own width, does not close paths of this kind, so the miss is the stage's and not
the form's. What was not tried: a timing-driven place step for the new cells, gate cloning and
buffer removal on new cells only, and a patched synthesis with the flow's timing target tightened
for the changed cones.
