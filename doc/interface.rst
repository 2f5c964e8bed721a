SHRX interface notes
====================

The SHRX slice takes one 128-bit data word and one 128-bit tone word per cycle
and sends one word of sixteen 6-bit soft values per cycle to the FEC decoder,
with no backpressure. Its settings are held in eighteen byte registers on a ring
that is daisy-chained through the slices. These notes give what is seen at the
ports and in the registers. The function behind them is defined in the *SHRX
receiver slice specification*, which is cited below by section.

Cycles are counted per clock. Cycle ``c`` of a clock is the interval that follows
its rising edge ``c``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 12 54

   * - Name
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``dsp_clk``
     - in
     - 1
     -
     - data converter clock, period 1.000 ns
   * - ``dsp_rst_n``
     - in
     - 1
     - async
     - dsp domain reset, active low
   * - ``data_valid``
     - in
     - 1
     - ``dsp_clk``
     - ``data_in`` holds a word
   * - ``data_in``
     - in
     - 128
     - ``dsp_clk``
     - tributaries X and Y
   * - ``tone_clk``
     - in
     - 1
     -
     - tone converter clock, period 1.000 ns, same reference as ``dsp_clk``
       with an unknown phase
   * - ``tone_rst_n``
     - in
     - 1
     - async
     - tone domain reset, active low
   * - ``tone_valid``
     - in
     - 1
     - ``tone_clk``
     - ``tone_in`` holds a word
   * - ``tone_in``
     - in
     - 128
     - ``tone_clk``
     - tone copies A and B
   * - ``fec_valid``
     - out
     - 1
     - ``dsp_clk``
     - ``fec_data`` holds a word
   * - ``fec_data``
     - out
     - 96
     - ``dsp_clk``
     - sixteen soft values
   * - ``cfg_clk``
     - in
     - 1
     -
     - register ring clock, period 5.000 ns, asynchronous to both fast clocks
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - cfg domain reset, active low
   * - ``ring_in``
     - in
     - 8
     - ``cfg_clk``
     - byte shifted into register 0
   * - ``ring_shift``
     - in
     - 1
     - ``cfg_clk``
     - shift the chain by one byte
   * - ``ring_update``
     - in
     - 1
     - ``cfg_clk``
     - copy the chain into the shadow registers
   * - ``ring_out``
     - out
     - 8
     - ``cfg_clk``
     - register 17, to the next slice's ``ring_in``
   * - ``scan_clk``
     - in
     - 1
     -
     - test clock, period 10.000 ns
   * - ``scan_en``
     - in
     - 1
     -
     - high in scan shift
   * - ``test_mode``
     - in
     - 1
     -
     - high in scan shift and at-speed capture
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - one bit per scan chain
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - one bit per scan chain, tied low until scan insertion

Port timing
-----------

Every input port, the clock inputs included, is driven by a
``BUFx4_ASAP7_75t_R``, and every output port drives a load of 4 fF.

The budgets below are external delays. Each is measured from the mean arrival of
the clock at the port registers of its group, not from the clock pin, so the
insertion delay of the clock tree lies inside the block's share. The minimum
external delay is 0 for every group, so hold at a port register depends only on
how far that register's clock arrives after the group's mean.

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 22 14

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
     - ``ring_in``, ``ring_shift``, ``ring_update`` in, ``ring_out`` out
     - ``cfg_clk``
     - 2.0 ns each way
     - func

No budget is set for the reset pins, which are asynchronous, nor for the test
pins.

Word formats
------------

Each 64-bit half of ``data_in`` and ``tone_in`` carries four complex samples,
``k`` = 0 to 3, in two's complement.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Bits
     - ``data_in``
     - ``tone_in``
   * - ``[16k+7:16k]``
     - X sample ``k``, I
     - copy A sample ``k``, I
   * - ``[16k+15:16k+8]``
     - X sample ``k``, Q
     - copy A sample ``k``, Q
   * - ``[16k+71:16k+64]``
     - Y sample ``k``, I
     - copy B sample ``k``, I
   * - ``[16k+79:16k+72]``
     - Y sample ``k``, Q
     - copy B sample ``k``, Q

An input byte of -128 is taken as -127, because -128 in sample 0 I marks a cycle
without a valid word in the rings. A word sampled with its valid low is not used,
and neither is any word sampled while its domain is in reset.

``fec_data`` carries one 6-bit soft value per output tributary and sample. Output
sample ``k`` comes from input sample ``k`` of the same data word.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Output
     - ``k`` = 0
     - ``k`` = 1
     - ``k`` = 2
     - ``k`` = 3
   * - XI
     - ``[5:0]``
     - ``[11:6]``
     - ``[17:12]``
     - ``[23:18]``
   * - XQ
     - ``[29:24]``
     - ``[35:30]``
     - ``[41:36]``
     - ``[47:42]``
   * - YI
     - ``[53:48]``
     - ``[59:54]``
     - ``[65:60]``
     - ``[71:66]``
   * - YQ
     - ``[77:72]``
     - ``[83:78]``
     - ``[89:84]``
     - ``[95:90]``

A soft value is the rounded MIMO output ``y`` saturated symmetrically, so it lies
in -31 to +31 and -32 never appears. A positive value means that the slicer
decided ``+A`` for that sample. At ``y`` = 0 the slicer also decides ``+A``, while
the soft value reads 0. The error that drives the MIMO update is taken from ``y``
before saturation, so an output held at +31 or -31 still adapts on its true
distance from the decision (specification, MIMO filter and update).

``fec_data`` is all zeros in every cycle in which ``fec_valid`` is low.

Traffic and latency
-------------------

Every data word leaves the block, one per cycle and in order. ``fec_valid`` is
high for a word when the data word and the tone word paired with it were both
valid, and low otherwise. It is high from the first such word, before the
adaptive loops have converged.

A data word sampled at dsp edge ``n`` is on ``fec_data`` in dsp cycle
``n + 17 + Ld``, where ``Ld`` is the data lookback. A change of lookback is the
only event that repeats or skips words (see Requests that meet).

When no paired word is valid for a while, the block stops the clocks of its
datapath branches. This changes no output and no state that a later word can see.

Alignment
---------

The data lookback ``Ld`` and the tone lookback ``Lt`` are the ages, in words, of
the data and tone words read from the rings for one aligned pair.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Lookback
     - Age of the word read
     - Read path
   * - ``Ld`` = 0
     - 0
     - bypass from the input register
   * - ``Ld`` = 1 to 511
     - ``Ld``
     - ring read issued two cycles ahead of the aligned cycle
   * - ``Ld`` = 512 to 514
     - ``Ld``
     - ring read issued five cycles ahead, then three registers
   * - ``Lt`` = 3 to 255
     - ``Lt``, or ``Lt - 1`` in hardware
     - ring read issued two cycles ahead
   * - ``Lt`` = 256 to 511
     - ``Lt``, or ``Lt - 1`` in hardware
     - ring read issued three cycles ahead, then one register

A programmed ``Ld`` above 514 acts as 514, and an ``Lt`` below 3 acts as 3.

Data word ``n`` is the word sampled at dsp edge ``n``, and tone word ``j`` the word
sampled at tone edge ``j``, where tone edge ``j`` is the first tone edge after
dsp edge ``j``. In zero-delay simulation data word ``n`` is paired with tone word
``n + Ld - Lt - 1``. With equal lookbacks this is the tone word sampled at the last
tone edge before dsp edge ``n``. The alignment ``Ld - Lt`` therefore spans -511 to
+511 words, and a positive alignment pairs each data word with a tone word that
arrived later.

In hardware the dsp side locates the tone write pointer through a synchronizer,
which can land on either of two neighbouring words. The tone word paired with data
word ``n`` is then ``n + Ld - Lt - 1`` or ``n + Ld - Lt``. This one-word residual
is chosen once, when the dsp side seeds its tone read counter after a reset of
either fast domain, and it holds until the next seed.

Register ring
-------------

In a ``cfg_clk`` cycle with ``ring_shift`` high, every register takes the byte of
the register before it and register 0 takes ``ring_in``. ``ring_out`` always shows
register 17. All eight bits of every register travel along the chain, whatever
the register uses, so bytes meant for slices further down pass through unchanged.
To load one slice, eighteen bytes are shifted in, the byte for register 17 first.

A cycle with ``ring_update`` high and ``ring_shift`` low is an update. It copies
the chain into the shadow registers and toggles the update flag. The dsp domain
holds its own copy of the settings, and the tone domain holds none.

.. list-table::
   :header-rows: 1
   :widths: 6 20 8 8 18 40

   * - Reg
     - Name
     - Bits
     - Reset
     - Used by
     - Meaning
   * - 0
     - ``dc_shift``
     - [3:0]
     - 0x06
     - tone conditioning
     - DC mean step, 0 to 15
   * - 1
     - ``agc_shift``
     - [4:0]
     - 0x0C
     - tone conditioning
     - gain step
   * - 2
     - ``agc_target``
     - [7:0]
     - 0x40
     - tone conditioning
     - target of the tone power ``P_T`` in units of 64
   * - 3
     - ``lo_shift``
     - [4:0]
     - 0x08
     - LO loop
     - LO weight step
   * - 4
     - ``mix_shift``
     - [4:0]
     - 0x08
     - mixer
     - mixer output scale
   * - 5
     - ``mimo_shift``, ``blind_step``
     - [4:0], [7:5]
     - 0x8C
     - MIMO update
     - MIMO step, and its reduction for a blind error
   * - 6
     - ``slicer_amplitude``
     - [4:0]
     - 0x10
     - MIMO update
     - decision amplitude ``A``
   * - 7
     - ``data_lookback_low``
     - [7:0]
     - 0x00
     - ring read
     - ``Ld`` bits 7:0
   * - 8
     - ``data_lookback_high``
     - [1:0]
     - 0x00
     - ring read
     - ``Ld`` bits 9:8
   * - 9
     - ``tone_lookback_low``
     - [7:0]
     - 0x03
     - ring read
     - ``Lt`` bits 7:0
   * - 10
     - ``tone_lookback_high``
     - [0]
     - 0x00
     - ring read
     - ``Lt`` bit 8
   * - 11
     - ``start_words``
     - [7:0]
     - 0x20
     - MIMO update
     - length of each complex start phase in units of 256 paired words, 0 skips
       the phase
   * - 12
     - ``collapse_window``
     - [7:0]
     - 0x08
     - MIMO update
     - collapse guard window in units of 16 paired words, 0 stops the guard; at
       least 4 in operation (see below)
   * - 13
     - ``null_words``
     - [7:0]
     - 0x10
     - LO loop
     - null guard count in units of 16 paired words, 0 stops the guard
   * - 14
     - ``null_shift``
     - [3:0]
     - 0x04
     - LO loop
     - null guard threshold
   * - 15
     - ``idle_threshold``
     - [7:0]
     - 0x20
     - idle logic
     - idle cycles before the branch clocks stop, values below 24 act as 24
   * - 16
     - ``gate_enable``
     - [0]
     - 0x01
     - idle logic
     - idle gating on
   * - 17
     - ``adapt_enable``
     - [5:0]
     - 0x3F
     - tone conditioning, LO loop, MIMO update
     - bit 0 DC, bit 1 gain, bit 2 LO loop, bit 3 null guard, bit 4 MIMO, bit 5
       collapse guard

Every register is used in the dsp domain. Bits outside the used field are
ignored there. The limits on the steps are given in the specification, section
Step sizes.

Two operating conditions come with the collapse guard (specification, section
MIMO filter and update):

* ``collapse_window`` must be at least 4 in operation. Two independent
  tributaries agree over a window of ``16 * collapse_window`` words by chance, so
  at 1 the guard reloads the MIMO now and then on a converged channel (the
  reference model gave 4 reloads in 400,000 words); at 4 that practically never
  happens. The reset value is 8. Values of 1 to 3 serve only short test runs.
* The guard assumes that the four tributaries carry independent payloads. Two
  tributaries with the same payload agree in every window, and the block then
  reloads again and again (31 reloads in 4,000 words at ``collapse_window`` 4 in
  the reference model of release 1.1, 19 in that of 1.0, model check T8). A link that sends the same data on two
  tributaries, such as a test pattern on both polarizations, must stop the guard
  with ``adapt_enable`` bit 5 or ``collapse_window`` 0, or scramble the
  tributaries apart.

A write takes effect as follows. Let ``E`` be the ``cfg_clk`` edge that samples
an update.

* Shifting changes only the chain. The datapath sees nothing until an update.
* The shadows take the chain at ``E``, and the update flag toggles at ``E``.
* The dsp copy takes the shadows at the third dsp edge after ``E``, or at the
  fourth when ``E`` falls close to a dsp edge. The new values are in force from
  that dsp edge on.
* Both bytes of a lookback are loaded by the same update, so a lookback never
  takes a value between its old and new settings.
* Each setting is read by its unit in the cycle in which that unit uses it, so a
  word already in the pipeline can meet old values in earlier stages and new ones
  in later stages.
* An update changes settings only. The adaptive state and the start and guard
  counters carry on.

Two updates must be at least four ``cfg_clk`` cycles apart, so ``ring_update`` is
a one-cycle pulse. Two cycles with ``ring_update`` high in a row are two updates
and break this rule.

FEC side
--------

Each slice settles on its own rotation and X/Y swap of the transmitted
tributaries, and the FEC side resolves them for each slice separately.

* The pair (XI, XQ) carries one transmitted polarization and the pair (YI, YQ)
  the other, in either order.
* Each pair is turned by its own multiple of 90 degrees. XI can therefore carry
  the transmitted I or Q of its polarization, with either sign, and XQ carries
  the other of the two with the sign that the turn gives. The same holds for YI
  and YQ.
* The start phases and every reload of the collapse guard set each pair as a
  complex-linear function of the input, so a pair is not mirrored when the free
  update begins.
* The rotation and the swap can change after a dsp reset, after a collapse reload
  and after a null swap of the LO weights.

Requests that meet
------------------

``ring_update`` during traffic
    Traffic goes on and no word is lost. The new settings take effect at the load
    described under Register ring.

``ring_shift`` and ``ring_update`` in one cycle
    The cycle acts as a shift alone. The shadows keep their values and the update
    flag does not toggle.

Two updates closer than four ``cfg_clk`` cycles
    The outcome is not defined. The dsp copy may take a mix of the two settings,
    or miss the second update.

Lookback change in flight
    Each read uses the lookback in force in the cycle in which its address is
    issued. With the new lookback in force from dsp cycle ``c``, aligned pairs up
    to cycle ``c + 1`` use the old setting. Pairs from ``c + 2`` use the new
    setting when the read path is unchanged, from ``c + 3`` for the early tone read
    and from ``c + 5`` for the early data read. A decrease of a lookback by ``d``
    skips ``d`` words of that stream, and an increase repeats ``d`` words, which are
    used again when valid. When the data lookback crosses between 511 and 512, the
    pairs of cycles ``c + 2`` to ``c + 4`` are not defined by the specification,
    and when the tone lookback crosses between 255 and 256 the pair of cycle
    ``c + 2`` is not. Every word read is whole and is judged by its marker as
    usual.

Collapse reload against a normal update
    The reload takes the place of the update of the last word of the guard window.
    The words behind it, filtered with the coefficients from before the reload,
    add their updates to the reloaded values. A reload in the same word as the end
    of a start phase wins, and the update returns to the start of complex Y.

Null swap against a normal update
    The swap to the orthogonal weight pair takes the place of the update of the
    word that completes the null count. The paired words among the five behind
    it add their steps, computed from the weights before the swap, to the swapped
    weights. Words that met the old weights leave with the old LO.

Collapse reload and null swap together
    They act on different state, the MIMO coefficients and the LO weights, and do
    not interact.

dsp reset during a configuration crossing
    A load in progress may be completed or dropped. In either case the dsp copy
    takes the shadows at the edge that ends the dsp reset, so the update is not
    lost.

cfg reset during a configuration crossing
    The dsp load completes within four dsp cycles, which is less than one
    ``cfg_clk`` period, while the shadows change only at the first ``cfg_clk``
    edge of the reset. The crossing therefore completes with the updated values,
    and the update after the reset then loads the reset values. A ``ring_update``
    sampled at an edge that already sees the reset is not made.

``ring_update`` near the end of a dsp reset
    The dsp copy takes the shadows at the end of a dsp reset without
    synchronization, so the shadows must not change around that edge. We keep
    ``ring_update`` from being sampled between 510 and 520 dsp cycles after
    ``dsp_rst_n`` rises. The outcome of an update in that window is not defined.
    An update earlier in the reset is taken up by that load.

Resets
------

Each domain has its own reset pin. A reset is asserted asynchronously and
released through a synchronizer. The domain's clock must run during the reset,
because every register except the synchronizer resets synchronously. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 13 14 25 48

   * - Reset
     - Minimum assertion
     - First transfer accepted
     - During the reset, and the other domains
   * - ``dsp_rst_n``
     - 4 ``dsp_clk`` cycles
     - the data word sampled at the 514th dsp edge after the pin rises, but with
       ``Ld`` = 0 and ``Lt`` of 256 or more, the first data word paired is the
       one sampled at the 515th edge
     - The data rings are filled with markers after the pin rises and
       ``fec_valid`` is low from the second dsp edge after the pin falls. The
       tone domain keeps writing its rings, and the cfg domain keeps its chain
       and shadows. At the edge that ends the reset the dsp copy takes the
       shadows, and the tone read counter is seeded again when the tone fill is
       complete, so the first cycle out of reset issues a tone read. With
       ``Ld`` = 0 the early tone read (``Lt`` 256 to 511) of the first word
       falls in the last cycle of the reset and delivers a marker.
   * - ``tone_rst_n``
     - 4 ``tone_clk`` cycles
     - the tone word sampled at the 514th tone edge after the pin rises
     - The tone rings are filled with markers after the pin rises. The dsp domain
       runs on. Tone reads that it issues from the third dsp edge after the first
       tone edge of the reset (the fourth in hardware) deliver markers, so no
       word is valid until it has seeded its tone read counter after the fill.
       Words whose tone read was issued earlier still use tone words written
       before the reset.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - ``ring_shift`` and ``ring_update`` sampled at the third ``cfg_clk`` edge
       after the pin rises
     - The chain and the shadows take their reset values and ``ring_out`` shows
       0x3F. The update flag clears, so a dsp copy that sees it change loads the
       reset values during the reset. The automatic update after the reset loads
       them again. Traffic goes on.

A dsp reset returns every dsp register to its reset value, so the first paired
word after it is handled from the reset state whatever came before. The
adaptive state restarts with gain 1/4, LO weights (1, 0), the MIMO identity in
the complex X phase and DC means at 0.

When the resets are asserted together, each domain follows its own row of the
table and the order of the releases is free. The dsp copy ends with the reset
values in every order. The tone read counter is seeded once the dsp domain is out
of reset and the tone fill is complete.

The cfg domain's reset ends at the third ``cfg_clk`` edge after the pin rises.
That edge makes the automatic update, and a ``ring_update`` sampled at the same
edge gives one toggle for both. The next ``ring_update`` keeps the four-cycle
spacing from the automatic one.

Test modes
----------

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

Each fast clock has a controller that selects between its functional clock and
``scan_clk`` and feeds one clock gate per branch. In test mode the controller
sequences every change of the select. It closes the gates, waits two fast cycles,
moves the select, waits two fast cycles and reopens the gates, so the select
changes only while every gate of that controller is closed. ``scan_clk`` is the
only clock that the tester must keep quiet for this.

The tester keeps to these rules:

* Both functional clocks run throughout test mode.
* ``scan_clk`` is low from the last shift edge until 20 fast cycles after
  ``scan_en`` rises again. Shift resumes with the first ``scan_clk`` edge after
  that.
* ``scan_en`` stays low for at least 16 fast cycles.
* ``test_mode`` is held constant from before the first shift until after the last
  capture. It changes only while ``scan_en`` is high, ``scan_clk`` is quiet and
  all three resets are held low (specification, section Test modes).

After ``scan_en`` falls, each controller gives exactly two full-rate pulses of its
clock to every branch, 7 to 9 fast cycles after the fall, and then closes its
gates. Both controllers act on the same fall, and the order of the dsp and tone
pulses is set by the phase of ``tone_clk`` and is free. When ``scan_en`` rises, the
gates stay closed, the select returns to ``scan_clk`` and the gates reopen for
shift.

In test mode no capture crosses between clocks:

* The tone rings are not written, and macro read data is unknown.
* The tone write pointer and the tone fill flag that enter dsp synchronizers are
  held at zero.
* The cfg registers are clocked by ``scan_clk`` through a test mux.
* The reset pins act directly, with the synchronizers bypassed.

With ``scan_clk`` held low as above, the cfg registers receive no capture edge, so
they are covered by shift alone.

The eight scan chains are six in the dsp domain, one in the tone domain and one in
the cfg domain. No chain crosses between clock domains.
