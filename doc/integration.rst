SHRX integration notes
======================

The SHRX slice is handed over as one flat ASAP7 hard block, ``shrx``, with
sixteen ``fakeregfile_128x64`` ring macros inside. Data enters on the west edge
from the data and tone converters, runs east through the rings, the LO loop, the
mixer and the MIMO, and leaves on the east edge for the FEC decoder. The register
ring and the test ports sit on the north edge. The chip places 56 slices, and
every slice is the same block with the same views.

These notes give what the chip team needs to place, connect, time and test the
block. The function is defined in the *SHRX receiver slice specification* and the
port behaviour in the *SHRX interface notes*. Both are cited below by section.

Hand-off views
--------------

``make views`` writes the views from the routed database into ``build/views/``,
and ``make views-check`` loads each of them in a fresh tool session and writes
``build/views/check/summary.txt``. In run r16, the run of release 1.1, every view
below was written from the routed database and each loaded in a fresh tool
session (VIEWS CHECK PASS).

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - File
     - Contents
     - Basis
   * - ``shrx.gds``
     - layout, with the macro cells empty as the kit ships them
     - routed database
   * - ``shrx.lef``
     - abstract: size, signal pins on their edges, supply pins on M9,
       obstructions over the core on every layer that the block uses
     - routed database
   * - ``shrx.v``
     - netlist without tap, fill and decap cells
     - routed database
   * - ``shrx_slow.lib``, ``shrx_fast.lib``
     - func-mode timing model at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C),
       each written in a session that loads only its own corner
     - estimate
   * - ``shrx_slow.spef``, ``shrx_fast.spef``
     - extraction for each corner
     - routed database
   * - ``shrx_func.sdc``, ``shrx_shift.sdc``, ``shrx_capture.sdc``
     - constraints of each mode, written flat against ``shrx.v``, in ps and fF
     - routed database

What in the views is an estimate:

* Both timing models rest on the macros' timing view, which is typical only and
  serves every corner. The constraints derate the macros by 10% against 5% for
  the cells to cover it. Each model says so in its header.
* The kit has one set of extraction rules, so the fast SPEF has the same
  resistances and capacitances as the slow one.
* The static IR drop and the power figures count each macro at 1.5 mW, which is
  an assumption of the requirements and not a figure of the macro's view.
* The GDS holds no layout inside the macros, so a chip-level DRC or LVS sees them
  as black boxes.

The timing models are written without the input drivers and without clock source
latency, so that the chip's own drivers and clock sources apply. They carry the
block's clock tree, so the clock pins' insertion delay is inside every arc.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north edge. No
pin is on the south edge, which the data ring macros line. Each group is packed on
the track grid within its stretch, in the order given, from south to north on the
west and east edges and from west to east on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 14 22 44 10 10

   * - Edge
     - Stretch
     - Pins
     - Layer
     - Count
   * - west
     - lower half
     - ``data_in[0]`` to ``data_in[127]``, ``data_valid``, ``dsp_rst_n``
     - M4
     - 130
   * - west
     - 4 um at the middle
     - ``dsp_clk``, ``tone_clk``
     - M4
     - 2
   * - west
     - upper half
     - ``tone_in[0]`` to ``tone_in[127]``, ``tone_rst_n``, ``tone_valid``
     - M4
     - 130
   * - east
     - whole edge
     - ``fec_data[0]`` to ``fec_data[95]``, ``fec_valid``
     - M4
     - 97
   * - north
     - 4 um at the middle of the core
     - ``scan_clk``
     - M5
     - 1
   * - north
     - from the east end of the tone macro row to the east corner
     - ``cfg_clk``, ``cfg_rst_n``, ``ring_in[0]`` to ``ring_in[7]``,
       ``ring_out[0]`` to ``ring_out[7]``, ``ring_shift``, ``ring_update``,
       ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to
       ``scan_out[7]``, ``test_mode``
     - M5
     - 38

Inside the block, signals and clocks route on M1 to M7, and M8 and M9 carry only
the supply mesh. The abstract obstructs every layer that the block uses over the
whole block, so the chip routes nothing across it.

Supply
------

``VDD`` and ``VSS`` are pins on the block's M9 straps, which run north to south
across the core. Each strap is 1.6 um wide, the straps of one net repeat
every 21.6 um, and a ``VSS`` strap lies 5.4 um beside each ``VDD`` strap. The chip's
grid connects to them from above.

The block has a single supply. The static IR-drop limit is 2% per rail (*SHRX
implementation plan*, Power grid). The block was analysed as a single level that
owns the whole limit, counted from its M9 pins with ideal supplies there. Drops in
a hierarchy add, so the chip must keep its own drop to the block's M9 pins within
what the block leaves over. The share used by the block, from the sign-off of
run r16 (release 1.1):

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 32 20

   * - Rail
     - Static drop
     - Drop
     - Share of the 2% limit used
     - Sign-off
   * - ``VDD``
     - 1.487%
     - 10.40 mV
     - 74%
     - pass
   * - ``VSS``
     - 1.826%
     - 12.80 mV
     - 91%
     - pass

The drop is computed at the sustained workload's power at the typical corner,
with each of the sixteen macros drawing 1.5 mW (24 mW in all). The kit's macro
view has a placeholder internal power, so the sign-off reads a copy of it with
that power set to zero and adds the 1.5 mW per macro instead.

With traffic stopped, idle gating stops five of the six dsp branches
(specification, Idle gating). The target for the per-port idle budget is a
standard-cell power of at most 15% of full load, measured by ``make idle-power``
on the routed netlist with its own extraction at the typical corner, from the
activity of the sustained workload and of a port-down run. Run r16 gave 11.47%
(6.259 mW against 54.556 mW).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - Clock
     - Period
     - Pin
     - Relation
   * - ``dsp_clk``
     - 1.000 ns
     - west, middle
     - main clock, from the data converter
   * - ``tone_clk``
     - 1.000 ns
     - west, middle
     - same reference as ``dsp_clk`` with an unknown phase, timed as
       asynchronous
   * - ``cfg_clk``
     - 5.000 ns
     - north
     - asynchronous to both fast clocks
   * - ``scan_clk``
     - 10.000 ns
     - north, middle
     - shift only, and the cfg registers in test mode

Each fast clock passes through its own clock controller, a select between the
functional clock and ``scan_clk`` followed by one clock gate per branch, and then
through the block's tree. Skew within each fast domain must be at most 80 ps and
the insertion delay at most 350 ps, from the pin through controller and gates to
every sink, macro clock pins included, in func and capture at both corners. The
converters' budgets assume this. Setup uncertainty is 3% of each period and hold
uncertainty 10 ps.

The figures below are those of run r16 (release 1.1), printed by
``scripts/integration_figures.py``, which writes this table and the supply and
scan chain tables from the clock tree report (``make clock-tree-report``) and the
sign-off report. Insertion is the latest sink's arrival and skew the spread over
the sinks behind the branch gates, both in ps with the constraints' derates. Mean
arrival is the sign-off's mean over the registers, which the port budgets count
from.

.. list-table::
   :header-rows: 1
   :widths: 14 10 13 13 13 13 13 13

   * - Clock
     - Mode
     - Insertion SS
     - Skew SS
     - Mean arrival SS
     - Insertion FF
     - Skew FF
     - Mean arrival FF
   * - ``dsp_clk``
     - func
     - 315.7
     - 57.7
     - 270.7
     - 222.8
     - 53.9
     - 183.0
   * - ``dsp_clk``
     - capture
     - 315.7
     - 57.7
     - 270.7
     - 222.8
     - 53.9
     - 183.0
   * - ``tone_clk``
     - func
     - 278.4
     - 73.4
     - 193.9
     - 198.8
     - 73.5
     - 135.7
   * - ``tone_clk``
     - capture
     - 278.4
     - 73.4
     - 193.9
     - 198.8
     - 73.5
     - 135.7

Both fast clocks meet the insertion and skew limits at both corners in run r16,
and the worst clock slew at a register is 42.4 ps at the typical corner (limit
60 ps).

Port timing
-----------

Every budget is an external delay counted from the mean clock arrival at the port
registers of its group, not from the clock pin (interface notes, Port timing). The
block's insertion delay therefore lies inside the block's share, and the budgets
hold for the converter and FEC designs only while that delay stays within its
limit of 350 ps. The minimum external delay is 0 for every group.

.. list-table::
   :header-rows: 1
   :widths: 20 30 12 18 20

   * - Group
     - Ports
     - Clock
     - Maximum external delay
     - Modes
   * - data inputs
     - ``data_valid``, ``data_in``
     - ``dsp_clk``
     - 450 ps
     - func, capture
   * - tone inputs
     - ``tone_valid``, ``tone_in``
     - ``tone_clk``
     - 500 ps
     - func, capture
   * - FEC outputs
     - ``fec_valid``, ``fec_data``
     - ``dsp_clk``
     - 450 ps
     - func, capture
   * - ring ports
     - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_out``
     - ``cfg_clk``
     - 2.0 ns each way
     - func
   * - scan ports
     - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 2.5 ns each way
     - shift

In shift every port group is timed against ``scan_clk`` with the same budgets, and
in capture the ring ports are timed against ``scan_clk``, which clocks the cfg
registers there.

Every input, the clock inputs included, is timed as driven by a
``BUFx4_ASAP7_75t_R``, and every output as loaded with 4 fF. A weaker driver or a
heavier load than these must be timed by the chip with the views.

The reset pins are asynchronous and have no budget. Inside the block they are
bounded to 5 ns, with no hold check. ``scan_en`` and ``test_mode`` are constants
in each mode's constraints (case analysis), and ``scan_en`` is bounded to 5 ns in
the flow.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop synchronizer. Every other register resets synchronously, so the
domain's clock must run while its reset is low (specification, Resets).

.. list-table::
   :header-rows: 1
   :widths: 14 20 30 36

   * - Reset
     - Minimum assertion
     - First transfer accepted
     - Meanwhile
   * - ``dsp_rst_n``
     - 4 ``dsp_clk`` cycles
     - data word sampled at the 514th ``dsp_clk`` edge after the pin rises, but
       with ``Ld`` = 0 and ``Lt`` of 256 or more, the first data word paired is
       the one sampled at the 515th edge
     - the data rings fill with markers, ``fec_valid`` is low
   * - ``tone_rst_n``
     - 4 ``tone_clk`` cycles
     - tone word sampled at the 514th ``tone_clk`` edge after the pin rises
     - the tone rings fill with markers, no word is valid at the FEC
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - ``ring_shift`` and ``ring_update`` sampled at the third ``cfg_clk`` edge
       after the pin rises
     - the chain and shadows take their reset values, traffic goes on

The resets may be asserted together or alone, and released in any order. Two
rules bind the chip's reset and configuration sequencer:

* No ``ring_update`` may be sampled between 510 and 520 ``dsp_clk`` cycles after
  ``dsp_rst_n`` rises, because the dsp copy of the settings takes the shadows at
  the end of the dsp reset without synchronization (interface notes, Requests
  that meet).
* Two ``ring_update`` pulses are at least four ``cfg_clk`` cycles apart (interface
  notes, Register ring).

Test protocol
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mode
     - ``test_mode``
     - ``scan_en``
   * - func
     - 0
     - 0
   * - shift
     - 1
     - 1
   * - capture
     - 1
     - 0

In shift, ``scan_clk`` clocks every chain at 100 MHz. In capture, each fast
controller gives exactly two full-rate pulses of its own clock to every branch,
7 to 9 fast cycles after ``scan_en`` falls, and then closes its gates. When
``scan_en`` rises, each controller keeps its gates closed while its select moves
back to ``scan_clk``, and then reopens them for shift. The tester must keep to
these rules (specification, Test modes):

* Both functional clocks run throughout test mode.
* ``scan_en`` stays low for at least 16 fast cycles.
* ``scan_clk`` is low from the last shift edge until 20 fast cycles after
  ``scan_en`` rises again. Shift resumes with the next ``scan_clk`` edge.
* ``test_mode`` changes only while ``scan_en`` is high, ``scan_clk`` is quiet and
  all three resets are held low, and the resets stay low for at least their
  minimum length after the change.
* After power-up, ``test_mode`` stays low while both functional clocks run for at
  least four cycles, and then rises under the rule for changing it.

In test mode the reset synchronizers are bypassed from the pins, the tone rings
are not written and macro read data is unknown, so no capture crosses between
clocks. The cfg registers see no capture edge, because ``scan_clk`` is held low
around the fast pulses, and are covered by shift alone. The controllers' own
flops, the reset synchronizers and the macros are outside the chains.

The two-pulse behaviour and the return to shift are checked by a zero-delay
simulation of the netlist (``make testmode-sim NETLIST=...``), which writes a
table of pulses per controller and capture, the shortest high and low phase seen,
and the shift pulses after each return. On the routed netlists of runs r10 and
r16 it gave the table below, and the synthesized netlists gave the same pulses. The capture
case runs four captures at one phase, the handover sweep twenty captures with the
scan enable's fall stepped over a fast cycle, and review cases R5 and S4 their own
sequences. Times are in ps, and the first pulse in fast cycles after ``scan_en``
falls.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 10 10 10 14 8 12

   * - Test
     - Clock
     - Captures
     - Pulses each
     - High min
     - Low min
     - First pulse
     - Runts
     - Shift pulses after return
   * - capture
     - ``dsp_clk``
     - 4
     - 2
     - 500
     - 500
     - 7.25
     - 0
     - 3 of 3, 4 of 4 returns
   * - capture
     - ``tone_clk``
     - 4
     - 2
     - 500
     - 500
     - 7.70
     - 0
     - 3 of 3, 4 of 4 returns
   * - handover
     - ``dsp_clk``
     - 20
     - 2
     - 500
     - 500
     - 7.00 to 7.95
     - 0
     - 3 of 3, 20 of 20 returns
   * - handover
     - ``tone_clk``
     - 20
     - 2
     - 500
     - 500
     - 7.00 to 7.95
     - 0
     - 3 of 3, 20 of 20 returns
   * - R5
     - ``dsp_clk``
     - 3
     - 2
     - 500
     - 500
     - 7.50
     - 0
     - 3 of 3, 3 of 3 returns
   * - R5
     - ``tone_clk``
     - 3
     - 2
     - 500
     - 500
     - 7.20 to 7.80
     - 0
     - 3 of 3, 3 of 3 returns
   * - S4
     - ``dsp_clk``
     - 8
     - 2
     - 500
     - 500
     - 7.50
     - 0
     - 3 of 3, 8 of 8 returns
   * - S4
     - ``tone_clk``
     - 8
     - 2
     - 500
     - 500
     - 7.00 to 7.88
     - 0
     - 3 of 3, 8 of 8 returns

The cfg registers, behind their test mux, see no fast pulse in any capture and
every shift pulse after each return.

Scan chains
-----------

There are eight chains. Bits 0 to 5 of ``scan_in`` and ``scan_out`` carry the six
dsp chains, bit 6 the tone chain and bit 7 the cfg chain. No chain crosses between
clock domains. The dsp chains are balanced and set the shift time, at 10 ns per
flop of the longest chain, so a full load takes about 12.2 us. The lengths below
are those of run r16, printed by ``scripts/integration_figures.py`` from the
flow's chain report. The chains are stitched at placement and later stages keep
them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Clock domain
     - Flops
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``dsp_clk``
     - 1,220
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``dsp_clk``
     - 1,221
   * - ``scan_in[2]``, ``scan_out[2]``
     - ``dsp_clk``
     - 1,221
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``dsp_clk``
     - 1,220
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``dsp_clk``
     - 1,221
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``dsp_clk``
     - 1,221
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``tone_clk``
     - 148
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 251
