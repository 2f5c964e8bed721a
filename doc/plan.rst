SHRX implementation plan
========================

The SHRX slice is built as one flat ASAP7 block, ``shrx``, with no hardened
partition. With ``UPDATE_SAMPLES`` = 1 it holds about 80,000 standard cells after
synthesis and about 84,000 after routing (measured), and sixteen
``fakeregfile_128x64`` macros. Each of the four rings holds 512 words of 64 bits,
which is four macros of 128 words, so the sixteen macros follow from the ring
depth. The data path runs west to east, from the converters on the west edge to
the FEC on the east edge. This plan sets the floorplan, the clocks, the power
grid and the flow settings that follow from them. The function is defined in the
*SHRX receiver slice specification* and the ports in the *SHRX interface notes*.

Figures marked as estimates rest on the unit sizes below, on the abstract macro
model, which has one timing view for every corner, or on the figures of the *SHRX
design review*. Measured figures will come from the run records in ``runs/``.

Floorplan
---------

Outline
~~~~~~~

Utilization is the area of standard cells and macros over the core area, on the
routed database, without fill and tap cells. Cell area grows by 8 to 24% from
synthesis to routing (estimate), so we size the outline from the routed cell area
and fix it from the first run through CTS and hold repair.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Value
     - Basis
   * - Routed standard-cell area, about 50,000 cells at about 0.17 um2 each
     - 8,500 um2
     - estimate
   * - Macros, 16 x 8.36 um x 33.60 um
     - 4,494 um2
     - kit LEF
   * - Core at 53%, (8,500 + 4,494) / 0.53
     - 24,518 um2
     - estimate
   * - Width at 3:2, sqrt(1.5 x 24,518)
     - 191.8 um
     - estimate
   * - Height, 191.8 / 1.5
     - 127.9 um
     - estimate

We round the core to 3,556 sites of 0.054 um and 474 rows of 0.270 um, which
gives 192.02 um by 127.98 um and 24,575 um2. The utilization is then
12,994 / 24,575 = 52.9%. A change of 500 um2 in the routed cell area moves the
utilization by 2.0 points, so the outline is derived again with the same formula
once the first routed area is known.

Macro rows
~~~~~~~~~~

The tone rings take a row of eight macros along the north edge and the data rings
a row of eight along the south edge, both in the western two thirds and flush
with the core edge. The macros stand upright, 8.36 um wide and 33.60 um tall, with
every signal pin on M4 along one long side. They sit in back-to-back pairs, so
that each pin channel between two pairs serves two facing pin sides.

* South row orientations are R0 (pins west) and MY (pins east). North row
  orientations are MX (pins west) and R180 (pins east).
* Each ring takes two adjacent pairs, X then Y from the west in the south row and
  A then B in the north row.
* The write-mask pins are tied high.

A row is four pairs of 2 x 8.36 = 16.72 um and five pin channels of about 10 um
(one at each end and three between pairs), so 4 x 16.72 + 5 x 10 = 116.9 um
against the 128.0 um of the western two thirds. That leaves about 11 um at the
east end of each row. Between the rows the central band is
127.98 - 2 x 33.60 = 60.8 um tall, or about 57 um inside 2 um macro halos.

Each macro has 146 timed signal pins (two 7-bit addresses, 64 write data, 64
read data, two enables and two clocks). A channel between two facing macros
therefore carries about 292 nets. A 10 um channel holds about 277 vertical M3
tracks and 208 vertical M5 tracks, so those nets use about 60% of them before
the M5 power straps (estimate). The macros block M1 to M4 only, so M5 to M7 route
over them.

The read data of a ring goes to one read register at the ring's centre, at the
edge of the central band. A ring spans two pairs and the channel between them,
about 43 um, so the farthest read pin lies about 22 um across and 34 um along the
macro from the register. That is about 56 um, inside the 60 um route that the
read cycle allows beside the macro read (218 ps in the abstract model, estimate)
and the bank mux.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Unit
     - Cells (estimate)
     - Place
   * - ``input_stage``
     - 1,000
     - west edge
   * - ``ring_buffer`` x4
     - 3,700
     - beside the macro rows, read registers at each ring's centre
   * - ``tone_condition``
     - 1,500
     - central band
   * - ``lo_loop``
     - 6,500
     - central band, tone side
   * - ``mixer``
     - 8,500
     - central band, data side
   * - ``mimo_filter``
     - 13,000
     - east third, output registers against the east edge
   * - ``mimo_update``
     - 6,000 (3,000 a sample)
     - east third
   * - ``config_ring`` and the dsp copy of the settings
     - 1,500
     - north edge east of the tone row, beside the ring and scan pins
   * - ``clock_control`` x2, gates, reset synchronizers
     - 300
     - at each domain's sink centroid
   * - total at ``UPDATE_SAMPLES`` = 2
     - 42,000
     -

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Region
     - Area for cells
     - Cell area (estimate)
     - Density (estimate)
   * - Western two thirds, less macros and channels
     - 16,384 - 4,494 - 3,360 = 8,530 um2
     - 4,650 um2 (55% of the unit estimates)
     - 55%
   * - East third, 64 um x 128 um
     - 8,192 um2
     - 3,850 um2 (45%)
     - 47%

The split assumes that cell area follows the unit cell counts above. If
the central band runs denser than the east third once measured, the Y half of
the mixer moves east first.

Pins
~~~~

Signal pins are on M4 on the west and east edges and on M5 on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Edge
     - Pins
     - Count and length
   * - west
     - data inputs on the lower half, tone inputs on the upper half, both fast
       clocks at the middle, ``dsp_rst_n`` and ``tone_rst_n``
     - 262 pins on 128 um
   * - east
     - ``fec_valid``, ``fec_data``
     - 97 pins on 128 um
   * - north, east of the tone row
     - ``cfg_clk``, ``cfg_rst_n``, ring ports, test ports
     - 39 pins on 64 um

The west edge is the busiest, at 262 pins on about 2,660 M4 tracks, or about 10%
of them.

Clocking
--------

Each fast clock has a controller at the centroid of its sinks, fed from its west
pin by a buffered trunk. The controller is an AO22 select between the functional
clock and ``scan_clk`` followed by one ICG per branch, six for ``dsp_clk`` and one
for ``tone_clk``. The controller, the gates and the trunk use SLVT cells. The
trunk is placed by our script, and CTS builds the trees below the gates, with the
macros' clock pins on the same trees as the registers.

Insertion delay is at most 350 ps from the clock pin through controller and gate
to every sink, macro clock pins included, in func and capture and at every
corner. SS is the worst corner, and we split the budget there as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Delay at SS (estimate)
   * - trunk from the pin to the controller
     - 40 ps
   * - select (AO22)
     - 50 ps
   * - branch gate (ICG)
     - 40 ps
   * - tree from the gate to the sinks
     - 220 ps
   * - total
     - 350 ps

The dsp sinks spread over most of the core, with their centroid near the middle
(estimate). From there the farthest sink is about 160 um away, against about
255 um from a root at the west pin, which is what makes 220 ps enough for the
tree (estimate). The tone sinks are the tone input registers on the upper west
edge and the write side of the tone row, so the tone controller sits near the
west end of the tone row.

Skew within each fast domain is at most 80 ps over every sink, macro clock pins
included. The gated branches differ widely in size, from the free branch with its
input registers and ring sides to the MIMO branches in the east third. After CTS
we measure each branch's latency and give the short branches delay buffers at
their roots, just after their gates, to match the longest one. This is done ahead
of timing repair, so repair works on balanced clocks.

``cfg_clk`` reaches the cfg registers through a plain test mux to ``scan_clk``.
In shift, ``scan_clk`` reaches every fast-domain register through the same
select and gates as the functional clock.

The port budgets count from the mean clock arrival at the port registers, so the
block keeps the rest of each period after setup uncertainty (3% of the period).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Internal share
   * - data inputs
     - 1,000 - 450 - 30 = 520 ps
   * - tone inputs
     - 1,000 - 500 - 30 = 470 ps
   * - FEC outputs
     - 1,000 - 450 - 30 = 520 ps
   * - ring ports
     - 5,000 - 2,000 - 150 = 2,850 ps

The input registers therefore sit against the west edge and the output registers
against the east edge, where the route to the pin is a few microns.

Power grid
----------

* M1 and M2 rails along the standard-cell rows.
* Straps on M5 and M6. The M5 pitch stays below the macro width of 8.36 um, so
  that the M4 power pins of every macro meet at least one VDD and one VSS strap.
* A mesh on M8 and M9, with the block's supply pins on M9. Signals stay on M1 to
  M7, so M8 and M9 carry power only.

Static IR drop is at most 2% per rail, with each macro counted at 1.5 mW, or
24 mW for the sixteen. The standard-cell power comes from the activity of the
sustained workload run. In a hierarchy the IR-drop limit is shared between the
levels, because their drops add. The block is a single level, so the whole 2% is
its own, counted from its M9 supply pins.

Threshold voltages
------------------

* LVT first. Synthesis maps to LVT, flops and clock buffers included.
* RVT for recovery, on paths with slack, to cut leakage for the idle ratio.
* SLVT only on critical paths and on the controllers, gates and trunks, at most
  28% of cells. That is about 14,000 cells at the planned count (estimate).

The critical paths that we expect are the LO weight loop, the MIMO coefficient
loop, the coefficient broadcast and the macro read into the mixer.

Scan
----

Scan flops (SDFH cells of the kit) are swapped in by script after synthesis. There
are eight chains: six in the dsp domain, one in the tone domain and one in the cfg
domain. No chain crosses between clock domains, so no lockup latches are needed.
Chain lengths are balanced within each domain.

* ``scan_in[5:0]`` and ``scan_out[5:0]`` carry the dsp chains, bit 6 the tone
  chain and bit 7 the cfg chain.
* The controllers' own flops and the reset synchronizers are not scanned, and the
  macros are outside the chains.
* The cfg chain holds the register ring and its shadows, about 250 flops
  (estimate). The tone chain holds the tone input register and pointers, about
  160 flops (estimate). The dsp chains are far longer and set the shift time, at
  10 ns per bit of the longest chain.

The kit's don't-use list covers the SDF and ICG cells. We lift it for the scan
swap and for the ``clock_gate`` wrapper only.

Hold
----

Hold is closed at SS and FF in every mode, with 10 ps of uncertainty. The HB delay
cells (``HB1xp67`` to ``HB4xp67``) stay on the don't-use list for synthesis and
setup repair and are freed for hold repair only.

Every macro input needs about 30 ps of padding at FF. The abstract model asks for
50 ps of hold at every input (estimate, one view for every corner). With the
10 ps of uncertainty, and about 30 ps of clock-to-Q from a launching LVT flop at
FF with a light load (kit Liberty), that leaves 50 + 10 - 30 = 30 ps. There are 80
timed inputs per macro, 1,280 in all, which take two to five delay cells each, or
about 2,600 to 6,400 (estimate). Shift hold adds about
2,200 more (estimate), mostly where a chain passes between branches whose clocks
arrive up to the skew limit apart. We stitch each chain in placement order within
a branch where we can.

Sizing parameter
----------------

``UPDATE_SAMPLES`` (1 to 4) is the number of samples per word that feed the MIMO
update, and tracking speed follows it. The step from 1 to 2 adds about 4,400
synthesized cells.

.. list-table:: Measured at synthesis
   :header-rows: 1
   :widths: 20 40 40

   * - ``UPDATE_SAMPLES``
     - Synthesized cells
     - Run
   * - 2
     - 83,893
     - r02
   * - 1
     - 79,460
     - r03
   * - 1
     - 79,863
     - r04
   * - 1
     - 80,342
     - r06, current RTL

The first estimate, about 42,000 logic cells and 50,000 placed cells, was low
because the LO loop and the mixer came out at about twice their estimates and the
MIMO filter at about 1.7 times, while tone conditioning and the MIMO update came
out at about five times theirs. No value of the parameter brings the block near
50,000 cells, so we build with ``UPDATE_SAMPLES`` = 1, the smallest, and take the
measured size below as the plan. The design is neither padded nor cut to meet the
first estimate.

Size by unit
~~~~~~~~~~~~

The flow flattens the design before mapping, so its report has no split by unit.
For the split, ``make unit-sizes`` runs the flow's synthesis with each direct
child of ``shrx`` kept as a module and everything below it flattened, using the
same Liberty files, don't-use list, ABC script and clock period
(``flow/synth_units.tcl``).

.. list-table:: Synthesis at ``UPDATE_SAMPLES`` = 1
   :header-rows: 1
   :widths: 52 24 24

   * - Unit
     - Cells
     - Area (um2)
   * - ``input_stage``
     - 1,043
     - 133.8
   * - ``ring_buffer`` x4, without the macros
     - 4,972
     - 613.5
   * - ``write_sequencer`` x2
     - 182
     - 24.3
   * - ``data_read_control``, ``tone_read_control``
     - 320
     - 40.7
   * - ``tone_condition``
     - 8,348
     - 984.4
   * - ``lo_loop``
     - 13,594
     - 1,638.1
   * - ``mixer``
     - 17,476
     - 2,242.1
   * - ``mimo_filter``
     - 22,582
     - 2,881.1
   * - ``mimo_update``
     - 15,054
     - 1,766.5
   * - ``config_ring`` and the dsp copy of the settings
     - 1,816
     - 228.3
   * - ``clock_control`` x2, cfg clock mux, ``reset_sync`` x3
     - 140
     - 19.0
   * - top level
     - 11
     - 0.7
   * - standard cells, total
     - 85,538
     - 10,572.7
   * - ``fakeregfile_128x64`` x16
     - 16
     - 4,403.0
   * - block with the units kept
     - 85,554
     - 14,975.7
   * - block, flat (run r06)
     - 80,342
     - 14,390.2

Keeping the units apart costs 5,212 standard cells (6.5%) and 585 um2 (5.9%),
because flat synthesis optimizes across the unit ports. The flat netlist has 235
fewer flops and about 580 fewer large buffers (``BUFx4f`` and ``BUFx6f``), and ABC
maps the logic on both sides of a port differently (more ``AO21``, ``OA22`` and
``OAI22`` cells, fewer ``OA211``, ``NAND2``, ``AOI21`` and inverters). The unit
figures are therefore a little high, and the block figure is the flat count of run
r06.

Growth to routing
~~~~~~~~~~~~~~~~~

Release 1.0 was signed off on run r10, with 80,326 synthesized cells and 84,065
cells after routing. The split below comes from run r04, whose RTL predates the
blind MIMO acquisition and the least AGC step (479 synthesized cells).

.. list-table:: Run r04, ``UPDATE_SAMPLES`` = 1
   :header-rows: 1
   :widths: 30 40 30

   * - Stage
     - Cells
     - Cell area (um2)
   * - synthesis
     - 79,863
     - about 14,400 with the macros
   * - placement
     - 78,230 and 5,183 tap cells
     -
   * - routing
     - 83,557 without tap and fill cells
     - 11,191 without macros

From placement to routing the count grows by 5,327 cells (6.8%). Most of the
growth is hold repair, which run r03 counted at 4,632 cells, beside 533 clock
buffers.

Step limit
~~~~~~~~~~

At ``UPDATE_SAMPLES`` = 1 the update takes sample 0 of each word, and the tracking
time doubles at a given ``mimo_shift``. The cases keep ``mimo_shift`` as before,
which halves the step and widens the margin to the step limit.

The MIMO step limit in the specification (section Step sizes) scales with
``UPDATE_SAMPLES``, so each doubling of the parameter needs ``mimo_shift`` one
step higher to keep the same margin.

Release 1.1
-----------

Release 1.1 adds the rounding of the MIMO update and the dead band of the gain
loop, and mends three faults of the function (specification, sections MIMO filter
and update, Tone conditioning, Resets and LO loop). Release 1.0's RTL is kept as it
was built. The RTL, model, cases and testbench of 1.1 are patches in ``eco/`` that
make applies in order to a copy of the sources in ``build/eco1``.

RTL changes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Change
     - Logic
   * - update rounding
     - A round bit for each of the 16 step entries, bit ``s - 1`` of ``x <<< 8``
       for a shift of 9 or more and 0 below, is taken beside the step's shifter
       into a new register in cycle ``m + 5`` and enters the saturating
       accumulate of cycle ``m + 6`` as its carry. The step registers keep their
       values.
   * - dead band
     - Two strict compares of ``P_T`` against ``56 * agc_target`` and
       ``72 * agc_target``, beside the subtraction that forms the power error,
       force the gain step to 0. No register is added.
   * - tone ring writes
     - The write sequencer of the tone domain drives the tone rings' write enable
       from a register that follows the synchronized reset, so no slot is written
       while the reset is asserted. The release comes after an edge, so it enables
       the fill's first write itself.
   * - first word after a dsp reset
     - The tone read counter is seeded, and marked loaded, in the cycle that ends
       the dsp reset, so the first cycle out of reset issues its tone read.
   * - null count
     - The null guard's count changes on ok words alone.

The RTL picks the complex sums for the step registers in cycle ``m + 5`` from the
phase that the accumulate of ``m + 6`` uses, so each of the 16 step registers
already holds the step of its entry in the word's own form, and one round bit for
each covers the free and the complex forms. An incrementer after the step's
shifter would add no register, but the round bit is 1 only from a shift of 9 on,
where the step is at most 16 bits wide, and even a 16-bit carry chain does not fit
in the 45 ps of the step stage (run r10's step registers had 45.4 ps of slack).

The tone rings' enable stays a register because the reset pin asserts
asynchronously. Taken from the synchronized reset directly, the enable would fall
at an arbitrary point before a tone edge, and the macros' write at that edge
would see an enable that changes inside its setup window. As a register, the
enable lets the assertion reach the macros only in the tone cycle after a
release, in which the release itself enables the fill's first write. There an
assertion can spoil only that marker write to slot 0, which the next fill rewrites
before the dsp side reads the rings again. The data rings keep
their constant enable. Their reader is the dsp domain itself, which reads only
markers while it is in reset, and its fill rewrites every slot before a read uses
one.

Layout
~~~~~~

Release 1.1 is laid out by the whole flow from the patched copy, with release
1.0.1's flow scripts, floorplan and constraints (``make signoff``). The new
registers (16 round bits, the tone rings' write enable) are ordinary flops of the
flow's scan insertion. The functional ECO that makes 1.1 from release 1.0's routed
database (``eco/eco1_stage.mk`` and the scripts beside it, with the sign-off
configuration ``signoff/shrx_eco1.toml``) stays in the tree outside the build and
CI. It runs at commit 2ef25c3, before the three mends.

The first ECO pass moves large clock buffers out of the macro channels, which
lengthens the wires to some macro clock pins. In run r16 this left the tone clock's
sinks 94.6 ps apart at SS, against the limit of 80 ps. A skew stage after the
second pass (``flow/eco_skew.tcl``) therefore reads the routed database's own
extraction at SS and swaps the buffer that drives each clock's earliest sink to the
next higher threshold voltage, until the sinks behind the gates spread over at most
75 ps. A swap keeps the cell's footprint and pins, so no wire changes.

Sign-off of 1.1
~~~~~~~~~~~~~~~

The sign-off configuration of 1.1 (``signoff/shrx_1_1.toml``) has the modes,
constraints, port budgets, crossings and scan entry of release 1.0, the locked
limits, 1.1's bench, cases and model from the copy, and the flow's own synthesis of
the patched RTL as the reference for equivalence. Release 1.1 adds no crossing.
The round bits are dsp flops fed by the step registers, the dead band reads
``agc_target`` from the dsp copy of the ring, the tone rings' write enable is a
tone flop, and the tone read counter is seeded from the dsp domain's own reset
release. The project's own checks of 1.1 (``make own-checks-1-1``) take the RTL,
bench and cases from the copy.
