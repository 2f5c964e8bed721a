SHRX receiver slice specification
=================================

The SHRX slice is one flat ASAP7 block that recovers four real tributaries from a
self-homodyne coherent receiver. It takes an X/Y data stream and two
polarization-diverse copies of the transmitted tone, aligns them in four SRAM ring
buffers, conditions the tone, combines the two tone copies into one local
oscillator (LO) estimate per word, mixes both data tributaries down with that LO
and separates the polarizations with an adaptive 4x4 real MIMO. It runs at
1.0 GHz and moves one 128-bit word per cycle without backpressure.

This document is the specification that the RTL, the reference model and the
testbench follow. The port-level behaviour is also collected in the SHRX interface
notes. Where the architecture plan and this document differ, this document is the
one that was built.

This text describes release 1.1. It differs from release 1.0 in five places, and
each of them says what 1.0 does:

* the tone read counter, which is loaded in the cycle that ends a dsp reset (Rings
  and alignment),
* the dead band of the gain loop (Tone conditioning),
* the null guard count, which changes only on ok words (LO loop),
* the rounding of the MIMO update (MIMO filter and update),
* the tone rings, which are not written while the tone reset is asserted (Resets).

The RTL of release 1.0 is kept as it was built. Release 1.1 is laid out from the
patched RTL by a new run of the flow.

Clocks and domains
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``dsp_clk``
     - 1.000 ns
     - data input, every ring read side, the whole datapath, the FEC output
   * - ``tone_clk``
     - 1.000 ns
     - tone input and the write side of the tone rings
   * - ``cfg_clk``
     - 5.000 ns
     - register ring and its shadow registers
   * - ``scan_clk``
     - 10.000 ns
     - every scan chain in shift, and the cfg domain in both test modes

``tone_clk`` shares the reference of ``dsp_clk`` but has an unknown phase, so the
two are treated as asynchronous. ``cfg_clk`` is asynchronous to both. While
``test_mode`` is low, ``scan_clk`` reaches no register, so it may run or stop
freely in functional mode.

Each fast domain has a clock controller (``clock_control``) at its root, described
under Test modes. In functional mode the controller passes its clock to one gate
per branch. The dsp domain has six branches:

.. list-table::
   :header-rows: 1

   * - Branch
     - Contents
     - Gated when idle
   * - free
     - data input registers, both sides of the data rings, the read side of the
       tone rings, pointers, read registers, idle logic, the dsp copy of the
       register ring
     - never
   * - tone
     - ``tone_condition``
     - yes
   * - lo
     - ``lo_loop``
     - yes
   * - mixer
     - ``mixer``
     - yes
   * - filter
     - ``mimo_filter`` with the output registers
     - yes
   * - update
     - ``mimo_update``
     - yes

The tone domain has one branch, which is never gated.

Word formats
------------

A word carries four complex samples per tributary. Sample ``k`` (0 to 3) of a
tributary sits at bits ``[16k+15:16k]`` of its 64-bit half, with I in the low byte
and Q in the high byte, both two's complement.

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits ``[63:0]``
     - Bits ``[127:64]``
   * - ``data_in``
     - tributary X
     - tributary Y
   * - ``tone_in``
     - tone copy A
     - tone copy B

``fec_data`` carries 16 soft values of 6 bits. Output tributary ``t`` (0 = XI,
1 = XQ, 2 = YI, 3 = YQ), sample ``k`` sits at ``[24t+6k+5:24t+6k]``, two's
complement, in the range -31 to +31. ``fec_data`` is all zeros in every cycle in
which ``fec_valid`` is low.

Input clamp and marker words
----------------------------

Every input byte of value -128 is replaced by -127 in the input register. The ring
entry of a cycle without a valid input (``data_valid`` or ``tone_valid`` low, or
the domain in reset) is a marker word: in each 64-bit half, sample 0 I is -128 and
every other byte is 0. A 64-bit half read from a ring is valid when its sample 0 I
is not -128. The data word is valid when its X half is valid, and the tone word is
valid when its A half is valid (the two halves are always written together).

A word is used, for the output and for every adaptive loop, only when its data word
and its tone word are both valid. This flag is called ``ok`` below and travels with
the word through the pipeline.

Rings and alignment
-------------------

Four rings hold the last 512 words of X, Y, tone A and tone B. Each ring is four
``fakeregfile_128x64`` macros behind the ``ring_ram`` wrapper, banked by address
bits ``[8:7]``. X and Y share one write pointer and one read address, as do A and
B. Write pointers advance in every cycle of their clock, valid or not.

The data read address is the write pointer plus a read offset. The offset and the
early and bypass flags of the data read are worked out from the data lookback in the
cfg domain, when the shadow registers load, and the dsp copy takes them with the
other settings. They are therefore in force in exactly the cycles in which the data
lookback would be, and the address is one 9-bit add from the write pointer.

Cycles are numbered per clock. Data word ``n`` is the word held by the data input
register in dsp cycle ``n``. The ring read registers hold the aligned pair that the
datapath takes in dsp cycle ``a``. Its data word is

``data word index = a - 2 - Ld``

where ``Ld`` is the data lookback (0 to 514). Its tone word is the word that the
tone input register held ``Lt`` tone cycles before the tone cycle in progress at
dsp edge ``a - 2``, where ``Lt`` is the tone lookback (3 to 511). With zero delay
and the tone edges lagging the dsp edges by less than one period, the tone cycle in
progress at dsp edge ``e`` is the one that began at the last tone edge before
``e``.

The read paths that realize these ages are:

.. list-table::
   :header-rows: 1

   * - Lookback
     - Read
   * - ``Ld = 0``
     - bypass from the data input register through two registers
   * - ``Ld`` 1 to 511
     - ring read, address issued in cycle ``a - 2``
   * - ``Ld`` 512 to 514
     - ring read of age ``Ld - 3`` issued in cycle ``a - 5``, then three registers
   * - ``Lt`` 3 to 255
     - ring read, address issued in cycle ``a - 2``
   * - ``Lt`` 256 to 511
     - ring read of the same word issued in cycle ``a - 3``, then one register

The early reads keep the oldest slots away from their next write. A data word of
age 511 is read one cycle before its slot is written again in the same clock. A
tone word of age 511 is read about one cycle before its slot is rewritten in the
other clock, whatever the phase.

The dsp side keeps a tone read counter ``R`` that tracks the tone write pointer.
The tone domain registers the Gray code of its write pointer, and the dsp domain
takes it through a two-flop synchronizer. ``R`` is loaded from that synchronized
value (plus a constant that gives the ages above) once after each reset of either
domain, and then counts in every dsp cycle. The tone domain also raises a fill flag
when its marker fill ends (see Resets), which the dsp domain takes through its own
two-flop synchronizer. ``R`` is loaded at the end of the first dsp cycle in which
the synchronized fill flag is high and the dsp domain is out of reset or in the
cycle that ends its reset, and not again until the flag has fallen or the dsp
domain has been reset. Tone reads are issued from the cycle after the load, so
after a dsp reset the first cycle out of reset already issues one when the tone
fill is complete. ``R`` counts as not loaded in every cycle in which the dsp domain
is in reset and in every cycle that follows one with the synchronized fill flag
low. A tone word whose read address was issued while ``R`` was not loaded is taken
as a marker. The two clocks share one reference, so ``R`` never drifts. In hardware
the one-cycle uncertainty of the synchronizer makes the tone age ``Lt`` or
``Lt - 1``. This is the residual that the requirements accept.

With ``Ld`` = 0 and ``Lt`` of 256 or more, the early tone read of the first data
word after a dsp reset is issued in the cycle that ends the reset and delivers a
marker, so the first word paired is the next one. In release 1.0 ``R`` is loaded
only at the end of a cycle in which the dsp domain is out of reset. The first cycle
out of a dsp reset then issues no tone read, so with ``Ld`` = 0 the first data word
after the reset leaves with ``fec_valid`` low, and at ``Lt`` of 256 or more the
second one too.

The relative alignment is ``Ld - Lt`` words and spans -511 to +511. Each read uses the lookback in force in the cycle in which its address is issued.
The path that fills the read register for cycle ``a`` is chosen by the lookback in
force in cycle ``a - 2``. On the data extension path that is the read issued in cycle
``a - 5``, under the lookback of that cycle, and on the early tone path the read
issued in cycle ``a - 3``. So after a change that crosses from one path to another,
a word or two can be a neighbour of the intended one. They are still whole words
and are judged by their markers. A read issued while the dsp domain is in reset, or
through the bypass when no ring read was issued, delivers a marker.

Tone conditioning
-----------------

The LO loop needs only word sums, so conditioning acts on the sum of the four
samples of each tone copy.

* Word sums ``SA = sum(A_k)`` and ``SB = sum(B_k)``, I and Q separately, 10-bit.
* DC removal per copy with a leaky mean ``M`` (18-bit signed, 8 fraction bits) for
  each of ``SA.I``, ``SA.Q``, ``SB.I``, ``SB.Q``::

      C = sat10(S - (M >>> 8))
      if ok and dc_enable:  M <= M + (((S <<< 8) - M) >>> dc_shift)

* One gain ``G`` (10-bit unsigned, 256 = 1.0, reset 64) for both copies::

      T = sat8((C * G + 128) >>> 8)

* The gain follows the power of both copies, with a step of at least one outside a
  dead band about the target::

      P_T = TA.I^2 + TA.Q^2 + TB.I^2 + TB.Q^2            (16-bit unsigned)
      E   = (agc_target <<< 6) - P_T                     (17-bit signed)
      B   = 8 * |E| < (agc_target <<< 6)                  (dead band)
      K   = B ? 0 : (E > 0 and (E >>> agc_shift) == 0) ? 1 : (E >>> agc_shift)
      if ok and agc_enable:  G <= satu10(G + K)

``>>>`` is an arithmetic shift right (rounding toward minus infinity), ``sat10``
saturates to -511..+511, ``sat8`` to -127..+127 and ``satu10`` to 0..1023. A gain
per copy would lift a copy that holds almost no tone to full scale, so one gain
serves both.

A gain of 0 gives ``T = 0`` and ``P_T = 0``, so ``E`` is the whole target. Without
the least step, ``E >>> agc_shift`` would be 0 for ``agc_shift`` of 13 or more at the
default target, and the gain would stay at 0. A positive ``E`` outside the dead band
therefore always moves the gain up by at least one. A negative ``E`` needs no such
rule, because the shift rounds it down to -1 or less.

The dead band holds the gain while ``P_T`` is within one eighth of the target
power, that is while ``-(agc_target <<< 3) < E < (agc_target <<< 3)``, or
``56 * agc_target < P_T < 72 * agc_target``. Both ends are outside the band, and a
target of 0 has no band. A gain of 0 gives ``E`` equal to the whole target power,
which is outside the band for every target above 0, so the least step still lifts
a zero gain.

One unit of ``G`` moves ``P_T`` by about ``2 P_T / G``, and the band is ``P_T / 4``
wide, so it spans about ``G / 8`` gain units. With an ok word in every cycle, five
corrections are in flight when the gain enters the band, and the gain comes to rest
reliably only where the band spans about five units, that is a settled ``G`` of
about 40 or more. A full-scale tone settles at about ``4 * sqrt(agc_target)`` and
the nominal tone of 48 at about ``10.6 * sqrt(agc_target)``, so that holds from a
target of about 100 for a full-scale tone and about 14 for the nominal one. Below
that the gain may still rest when the tone noise or gaps between ok words slow it,
and otherwise it cycles about the band, with a smaller swing than in release 1.0.
At targets of 4 or less the band is narrower than one unit, and the gain cycles
as in release 1.0.

Release 1.0 has no dead band. There ``K`` is the least step or the shifted error
down to an ``E`` of exactly 0, and once ``|E|`` is below ``2^agc_shift`` the gain
steps by one unit in each ok word about its target.

The default target of 4096 puts ``|T|`` near 64, which leaves 6 dB of headroom in
the 8-bit parts. The headroom shrinks as the target rises and is gone at 252
(``|T|`` = 127). Above 252 a tone that stayed in one copy near 0 degrees could not
reach the target, because ``P_T`` is then at most 127^2 = 16,129 against
253 * 64 = 16,192. A tone that stops turning is taken out by the DC removal, and in
the reference model the gain settles at every target up to 255 with a tone turning
by 0.1 degree per sample or more, so the whole register range may be used. The
reset gain of 1/4 brings a tone of about 48 per sample to within 3 dB of the
default level from the first word.

The correction of a word acts on the gain five words later. In release 1.0 the
unit steps near the target therefore make the gain cycle about it, and in 1.1 the
dead band holds it in most conditions. After settling, the reference model gives
(tone in copy A turning by 1 degree per sample with a phase walk of 0.002 rad rms
per sample, 25 dB SNR, ``dc_shift`` 8, default target, model check T5 on each
release's model):

.. list-table::
   :header-rows: 1

   * - Tone per sample
     - ``agc_shift``
     - ``G``, 1.1
     - ``|T|``, 1.1
     - rms deviation of ``|T|``, 1.1
     - ``G``, 1.0
     - ``|T|``, 1.0
     - rms deviation of ``|T|``, 1.0
   * - 127 (full scale)
     - 12
     - 31 to 35
     - 59 to 71
     - 2.5%
     - 25 to 40
     - 48 to 83
     - 10.7%
   * - 127
     - 10
     - 31 to 35
     - 59 to 71
     - 2.5%
     - 22 to 39
     - 43 to 81
     - 13.0%
   * - 48 (nominal)
     - 12
     - 84 to 86
     - 58 to 69
     - 2.3%
     - 77 to 93
     - 56 to 72
     - 4.1%

These figures come from one noise sequence. Over 40 noise sequences the release
1.1 model gave a median of 2.7% at full scale and ``agc_shift`` 12, and 5 of the 40
exceeded 5% (7.6% at most), because the band spans only about four gain units at
``G`` near 32 and unit steps in flight can carry the gain across it. At
``agc_shift`` 10 the median was 3.8% and 18 of 40 exceeded 5%. The nominal tone gave
2.1 to 2.3%. The stability limits under Step sizes are the same in both releases.

The tone noise alone accounts for about 2.5%. The mixer output, and so the MIMO
input level, follows ``|T|`` by the same ratio.

Timing in dsp cycles, for the word aligned in cycle ``a``:

* ``M`` is a one-cycle loop. The word in cycle ``a + 1`` uses the value of ``M``
  that the previous words left, and updates it.
* ``T`` holds the word in cycle ``a + 5``. The gain applied to it is the value of
  ``G`` in cycle ``a + 2``. The word's own correction of ``G`` is made at the end
  of cycle ``a + 7``, so it first affects the word aligned in cycle ``a + 6``.
* The dead band is decided from the word's own ``E`` in the cycle that forms
  ``K``, so a word in the band makes a correction of 0 at the end of cycle
  ``a + 7``. The loop keeps its length.
* ``P_T`` of the word is passed to the LO loop, where it is available in cycle
  ``a + 7``.

LO loop
-------

The LO estimate of the word is a weighted sum of the two conditioned copies, with
complex weights ``wA`` and ``wB`` (12-bit signed parts, 1024 = 1.0, reset
``wA = 1.0``, ``wB = 0``)::

    LO = sat8((wA * TA + wB * TB + 512) >>> 10)         (each part, -127..+127)

The weights follow the normalized gradient (Oja's rule) that maximizes ``|LO|^2``
and keeps ``|w|`` near 1::

    p   = |LO'|^2 >>> 6                                (9-bit unsigned)
    gA  = LO * conj(TA) - ((p * wA) >>> 4)
    wA <= sat12(wA + ((gA + 2^(lo_shift-1)) >>> lo_shift))      (same for B)

where ``LO'`` is the LO of the most recent ok word at least two words earlier. All
products are complex, and each part is shifted and saturated separately (sat12 is
-2047..+2047). There is no rounding term when ``lo_shift`` is 0.

The step is rounded to nearest. With 10 fraction bits a step that rounds toward
minus infinity biases every weight part by several units, which turns the LO by 9
to 12 degrees rms in the reference model.

Timing, for the word aligned in cycle ``a``:

* ``TA``, ``TB`` enter the loop in cycle ``a + 5`` and meet the weights of that
  cycle, ``W(a + 5)``.
* ``LO`` is registered in cycle ``a + 8`` and goes to the mixer.
* The update ``W(a + 11) = sat(W(a + 10) + step)`` is made at the end of cycle
  ``a + 10``, from the word's ``LO``, ``T`` and ``W(a + 5)``. The loop closes in six
  cycles: two for the combining multiplies, one for the sum, two for the gradient
  multiplies and one for the saturating accumulate.
* ``p`` for the update of word ``a`` comes from word ``a - 2`` or the last ok word
  before it, and is 0 when no ok word has set it since the reset. It is updated
  only by ok words.

Null guard. With the whole tone in copy B, the reset weights give ``LO = 0``, the
gradient is zero and the weights never move. The same holds for any fixed start
against its orthogonal polarization. Each ok word is therefore tested::

    null = ((|LO|^2 >>> 6) <<< null_shift) < (P_T >>> 6)

A counter counts consecutive ok words with ``null`` set and clears on an ok word
without it. When it reaches at least ``16 * null_words``, the weights are replaced
by the orthogonal pair ``wA <= -conj(wB)``, ``wB <= conj(wA)`` at the end of cycle
``a + 10`` of that word (instead of its update), and the counter clears. The guard
acts only while ``lo_enable`` and ``null_enable`` are both set and ``null_words``
is not 0. While it is stopped, an ok word clears the counter, and the counter
holds when no ok word passes.

In release 1.0 the counter clears in every cycle in which the lo branch clock runs
while the guard is stopped. With idle gating on, a count can therefore survive a
stop of the guard in which no ok word passes, and with gating off it is lost.

Mixer
-----

Both tributaries are multiplied by the conjugate of the LO of the same word and
rounded to 6 bits::

    v = sat31((x * conj(LO) + 2^(mix_shift-1)) >>> mix_shift)

per part, for the four X samples and the four Y samples (no rounding term when
``mix_shift`` is 0). The data word is delayed by registers to meet its LO, so the
mixed word ``v`` is registered in cycle ``a + 11``.

MIMO filter and update
----------------------

The mixed word gives four sample vectors ``v(k) = (XI, XQ, YI, YQ)``, k = 0 to 3.
Each output ``i`` (0 = XI, 1 = XQ, 2 = YI, 3 = YQ) is::

    y(i,k) = (sum_j c(i,j) * v(j,k) + 512) >>> 10          (rounded, not saturated)
    fec(i,k) = sat31(y(i,k))

The coefficient accumulators ``C(i,j)`` are 20-bit signed (262144 = 1.0) and the
filter uses ``c(i,j) = C(i,j) >>> 8`` (12-bit, 1024 = 1.0). They reset to the
identity.

The slicer takes the QPSK decision and the error from the rounded value before
saturation. A value of exactly zero is decided positive. In the free phase the error
is decision directed::

    d(i,k) = y(i,k) >= 0 ? +A : -A               (A = slicer_amplitude)
    e(i,k) = sat127(d(i,k) - y(i,k))

In the complex phases (see below) the error is blind. It is the output times the sign
of its modulus error ``A^2 - y^2``, taken on each real output::

    e(i,k) = sat127(|y(i,k)| < A ? y(i,k) : |y(i,k)| > A ? -y(i,k) : 0)

This is a sign-error form of the multimodulus algorithm. It costs a compare of
``|y|`` against ``A``, a negation and a select in the slicer stage, next to the
decision-directed error, and no multiplier. A decision-directed error is also zero on average at points where
an output carries a mix of tributaries, and from the identity start the update can
settle there with up to 25% decision errors and no pair of outputs agreeing. The
blind error is zero on average where each real output carries one tributary at
amplitude ``A``, which also fixes the output phase to a multiple of 90 degrees.
Without noise it is also zero at some mixed points. An output
``y = (A/2)(s1 + s2)`` takes only the values 0 and ``+-A``, so its blind error is
exactly 0 in every sample. Link noise, the rounding of the input samples to
integers and the phase walk of the link move the outputs off such points. The
acquisition figures below hold only for the conditions under which they were
measured, which include a link without added noise.

The update sums over the first ``UPDATE_SAMPLES`` samples of the word::

    S(i,j) = sum_{k < UPDATE_SAMPLES} e(i,k) * v(j,k)
    D(x)   = ((x <<< 8) + r) >>> s        r = s > 0 ? 2^(s - 1) : 0
    C(i,j) <= sat20(C(i,j) + D(S(i,j)))                   (free phase)

The shift ``s`` is ``mimo_shift`` for a decision-directed error and the blind shift
``max(mimo_shift - blind_step, 0)`` for a blind error. The blind error does not
shrink near the solution, so it gets the larger step to acquire, and the
decision-directed update that follows settles the coefficients with the smaller one.

``D`` rounds to nearest, with halves toward plus infinity, at every shift and in
every update form below. For a shift of 9 or more, ``D`` equals
``(x <<< 8) >>> s`` plus bit ``s - 1`` of ``x <<< 8`` (its sign bit from a shift of
25 on), so the rounding needs no wider sum. A shift of 8 or less leaves no
fraction, so there the round bit is 0 and ``D`` is as in release 1.0. From a shift
of 24 on, ``D`` is 0 for every sum. Halves toward plus infinity leave a mean error of
+1/4 of a step's least bit at a shift of 9 and +1/32 at 12, against -1/4 and
-15/32 with the rounding of release 1.0. The update is still made at the end of
cycle ``m + 6``, so the coefficient loop keeps its eight cycles.

In release 1.0 ``r`` is 0, so ``D`` rounds toward minus infinity. Above a shift of 8
this biases every coefficient downward. On an identity channel at ``mimo_shift`` 12
the reference model settles the off-diagonal coefficients near -22 (1024 = 1.0)
with the rounding of 1.0 and near +0.6 with that of 1.1 (model check T9 on each
release's model, words 20,001 to 40,000).

The quantities of the update have these ranges. ``sat127`` saturates to
-127..+127, ``sat31`` to -31..+31 and ``sat20`` to -524,287..+524,287. ``sat20`` is
symmetric, so an accumulator never holds -2^19 and the negations in the derived
rows below stay in range.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - Signed width
   * - ``c(i,j)``
     - -2048..+2047
     - 12 bits
   * - ``y(i,k)``
     - -248..+248
     - 9 bits
   * - ``e(i,k)``
     - -127..+127
     - 8 bits
   * - ``e * v``
     - -3,937..+3,937
     - 13 bits
   * - ``S(i,j)``
     - ``UPDATE_SAMPLES`` times that
     - 13, 14, 15, 15 bits at ``UPDATE_SAMPLES`` 1 to 4
   * - complex step sums (two ``S`` each)
     - twice that of ``S``
     - one bit more than ``S``
   * - ``x <<< 8`` in ``D``
     - 256 times that of ``x``
     - 8 bits more than ``x`` (24 bits at most)
   * - ``C(i,j)``
     - -524,287..+524,287
     - 20 bits

Timing, for the word aligned in cycle ``a`` (mixed word in cycle ``m = a + 11``):

* The filter uses per-lane replicas of the coefficients, loaded in every cycle, so
  the word uses the accumulator values of cycle ``m - 1``.
* ``fec_data`` and ``fec_valid`` hold the word in cycle ``m + 4 = a + 15``.
* The update of the word is made at the end of cycle ``m + 6``. The loop closes in
  eight cycles: replica, two filter multiply stages, adder tree and rounding,
  slicer and error, two update multiply stages and the saturating accumulate.

The phase register holds the phase in which the last word was counted, complex X
after a reset and complex Y after a reload. For an ok word mixed in cycle ``m`` the
update unit acts as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - ``m + 3``
     - The error is blind when the phase register holds complex X or complex Y. The
       flag travels with the word.
   * - ``m + 5``
     - The shift is chosen by the flag (blind or decision-directed), and
       ``mimo_shift``, ``blind_step``, ``start_words`` and ``collapse_window`` are
       taken.
   * - ``m + 6``
     - MIMO enable and collapse guard enable are taken. With MIMO disabled nothing
       below happens, so the word is not counted and the phase, its count, the guard
       window and the coefficients hold.
   * - end of ``m + 6``, first
     - Phase advance. When the count of the current phase is at least
       ``256 * start_words`` (the word's own value), complex X moves to complex Y and
       complex Y moves to free, each with a count of 0. With ``start_words`` 0 both
       moves happen in one word.
   * - end of ``m + 6``, then
     - The guard window counts the word when the phase after any advance is complex
       Y or free, the guard is enabled and ``collapse_window`` is not 0. Otherwise
       the window restarts. The window ends when its count is at least
       ``16 * collapse_window`` (the word's own value), and then restarts.
   * - end of ``m + 6``, last
     - If a window ended with a pair agreeing, the rows are reloaded instead of the
       update, the phase becomes complex Y with a count of 0 and the word is not
       counted. Otherwise the update is made in the form of the phase after any
       advance, the derived rows are written from the updated rows in the same
       edge, and the word is counted if that phase is complex X or complex Y.

The update form is taken from the phase register when the word is accumulated and
does not travel with the word. The words in flight at a phase advance or a reload
(up to three ok words past ``m + 3``) keep their error and shift, are not dropped,
and are applied in full at their own ``m + 6`` in the form of the new phase. The
first words counted in a new phase (up to four) therefore have the error and the
shift of the old one, and with ``start_words`` 0 the first words after a reset are
blind. Because both limits are compared with "at least", lowering ``start_words``
or ``collapse_window`` below the current count ends the phase or the window at the
next ok word.

Start and collapse guard. Each output adapts on its own error, so two outputs can
settle on one source. The update therefore runs in three phases, counted in ok
words:

.. list-table::
   :header-rows: 1

   * - Phase
     - Length
     - Error
     - X rows
     - Y rows
   * - complex X
     - ``256 * start_words``
     - blind
     - complex update of the XI row, XQ row set to its 90 degree rotation
     - set to the orthogonal complement of the X rows
   * - complex Y
     - ``256 * start_words``
     - blind
     - complex update as before
     - complex update of the YI row, YQ row set to its 90 degree rotation
   * - free
     - until the next reset or reload
     - decision directed
     - free update
     - free update

With the XI row written as ``(aR, aI, bR, bI)`` the rows that are derived are::

    rotation(XI)   = (-aI, aR, -bI, bR)
    complement YI  = (-bR, bI, aR, -aI)
    complement YQ  = (-bI, -bR, aI, aR)

The complex updates combine the sums before the shift::

    X step = D(S00 + S11, S01 - S10, S02 + S13, S03 - S12)
    Y step = D(S20 + S31, S21 - S30, S22 + S33, S23 - S32)

The complex Y phase exists because the complement fixes the Y rows only up to a
common phase. With a common phase of 22.5 degrees the complement leaves Y 45
degrees off, where YI and YQ can later collapse onto one source.

The collapse guard watches the sample 0 decisions of the six pairs of outputs over
windows of ``16 * collapse_window`` ok words, in the complex Y and free phases. A
pair agrees when its two signs are equal in every word of the window, or opposite
in every word. At the end of a window in which some pair agrees, the accumulators
are reloaded at the end of cycle ``m + 6`` of the last word, instead of its update:

* if XI and XQ agree, the XQ row is set to the rotation of the XI row and the Y rows
  to the complement of the repaired X rows;
* otherwise the Y rows are set to the complement of the X rows;
* in both cases the phase returns to the start of complex Y.

Two independent tributaries agree over a window of ``N = 16 * collapse_window``
words with probability ``2^(1 - N)``, so some pair of the six does with probability
about ``12 * 2^-N``. At ``collapse_window`` 1 a spurious reload comes about every
87,000 ok words (the reference model gave 4 in 400,000 words on a converged
channel), at 2 about every 10^10 and at 4 practically never. In operation
``collapse_window`` must therefore be at least 4. The testbench cases use 2, which
their length allows. The guard assumes that the tributaries carry independent data.
Two tributaries with the same payload agree in every window, and the reference model
then reloads 31 times in 4,000 words at ``collapse_window`` 4 (19 in release 1.0).

The guard is still needed with the blind start. In the free phase the four rows
adapt apart, and a phase step of 45 degrees on a converged channel can move XI and
XQ onto one tributary, with no reset to start a blind phase again.

Each slice settles on its own rotation and X/Y swap of the transmitted
tributaries, which the FEC side resolves (see the interface notes).

Acquisition. The complex phases use the blind shift
``s_b = max(mimo_shift - blind_step, 0)``. Each complex phase must be long enough
for a row to turn by up to 45 degrees, and the blind step must be small enough for
the rows to settle close enough for the decision-directed update to take over::

    256 * start_words >= 2^(s_b + 5)
    2^-(10 + s_b) * UPDATE_SAMPLES * p <= 0.04

Here ``p`` is the mean square of one real MIMO input (one part of ``v``), 198 at the
level given below. A larger ``UPDATE_SAMPLES`` makes the blind step larger, so it
needs a larger ``s_b``. The settings of the testbench cases (``mimo_shift`` 7,
``blind_step`` 4, ``start_words`` 1) meet both rules only at ``UPDATE_SAMPLES`` 1. At
2 and 3 they need ``blind_step`` 3 and ``start_words`` 2, and at 4 ``blind_step`` 2
and ``start_words`` 4. With a tone turning by 0.1 degree per sample, some startups at
``UPDATE_SAMPLES`` 3 settle with an output at a mixed point at these settings;
``blind_step`` 2 and ``start_words`` 4 acquire there. The reset values (12, 4, 32)
meet both rules at every ``UPDATE_SAMPLES``.

With both rules met, the decision errors are intended to stay below 1% in every
250-word window from ``512 * start_words + 64`` ok words after a reset, and from
``256 * start_words + 64`` ok words after a reload. That is 576 ok words with the
testbench settings and 16,448 with the reset values. The claim is stated for these
conditions:

.. list-table::
   :header-rows: 1

   * - Item
     - Condition
   * - channel
     - unitary Jones matrices without PDL: the 45 degree rotation at 0 and at 90
       degrees of phase, and random matrices (rotation, both retardances and the
       common phase drawn uniformly)
   * - MIMO input level
     - tributary amplitude about 14 per real part (56 at ``data_in``, ``|LO|`` near
       64 at the default target, ``mix_shift`` 8), ``A`` = 16
   * - link noise
     - 3 or 12 LSB rms per part at ``data_in`` (0.75 or 3 at the MIMO input), and
       none on the 90 degree channel
   * - tone
     - 48 per sample, 25 dB SNR, in copy A on the 45 degree channels, split at
       random on the random channels
   * - tone rotation
     - 1 degree per sample, with a phase walk of 0.002 rad rms per sample;
       ``dc_shift`` 8
   * - statistic
     - decision errors of the four outputs against the sent tributaries under the
       best signed permutation, in each 250-word window from the acquisition time

In the reference model at the testbench settings no startup out of 100 per channel
and noise level stayed above 1% over its last 1,000 of 2,500 words, and none of
100 without link noise on the 90 degree channel was late. In the first
window from word 576, 3 of 500 startups reached 1.0 to 1.4% (one of them at 3 LSB
rms on the 90 degree channel), and all were below 1% from word 826. The 576-word
figure is therefore not met in every startup.

The rules follow from the step. A blind update moves a coefficient by at most
``|y| |v| 2^-(10 + s_b)``, about ``2^-(2 + s_b)`` of full scale with ``|y|`` and
``|v|`` near ``A = 16``, and the complex update adds two such terms. An output that
starts halfway between two tributaries needs its row turned by 45 degrees, about 0.7
of full scale. The mean drift is about a tenth of the largest step, so the X rows
settle within about ``2^(s_b + 4)`` updates (on the 45 degree channel 300 words at
``s_b`` = 4, 550 at 5 and 1,000 at 6), and the Y rows need no longer once the X rows
are in place. In the reference model, at ``start_words`` 1 and ``UPDATE_SAMPLES`` 1,
blind shifts of 3 to 5 acquired in all of 20 random startups, 6 was late in up to 2
of 20 and 7 in 2 to 3 of 20, so the length rule keeps a margin of about four. The step rule has no such
margin. Its largest step passes at each ``UPDATE_SAMPLES`` and twice that step is
late in most startups. The blind error leaves a jitter of the order of its own step,
so the errors fall below 1% within about 64 words after the free phase takes over.

The MIMO input level must suit ``A``. The coefficients reach +-2.0, so an output
reaches ``A`` only from a tributary amplitude of ``A/2`` or more per part. A channel
that adds two tributaries in phase doubles a part, and ``v`` saturates at 31, so the
amplitude must stay at 15.5 or less. At ``A`` = 16 the window is 8 to 15.5, about
5.8 dB. A tributary of amplitude ``x`` per part at ``data_in`` gives about
``x * |LO| / 2^mix_shift`` at the MIMO input, with ``|LO|`` near
``8 * sqrt(agc_target)``. One step of ``mix_shift`` is 6 dB, wider than the window,
so ``mix_shift`` sets the level within a factor of two and ``agc_target`` trims it
(``|LO|`` moves with its square root). The step limits below then apply at the new
``P_T`` and ``p``. Only the level of 14 has been run.

Step sizes
----------

The steps are powers of two. ``P_T`` is taken at the AGC target and ``p`` is the
mean square of one real MIMO input, as under Acquisition. Stability needs:

* LO loop: ``2^-(lo_shift + 10) * P_T`` below 2^-2, so ``lo_shift`` of 5 or more at
  the default target.
* MIMO, decision-directed: ``2^-(10 + mimo_shift) * UPDATE_SAMPLES * p`` at most
  0.15. In the reference model 0.097 and 0.145 stay stable, and 0.19 and more drive
  the coefficients to +-2.0 at every ``UPDATE_SAMPLES``. At ``p`` = 198 that is
  ``mimo_shift`` of at least 1, 2, 2 and 3 at ``UPDATE_SAMPLES`` 1 to 4.
* MIMO, blind: the step rule under Acquisition, which is stricter.
* Gain: one unit of ``G`` moves ``P_T`` by about ``2 P_T / G``, and the correction
  acts five words later, so ``2 * 64 * agc_target / (G * 2^agc_shift)`` must stay
  below ``2 sin(pi/22)`` = 0.28, with ``G`` the settled gain. The smallest gain comes
  with a full-scale tone (127 per sample), about ``4 * sqrt(agc_target)``. So
  ``2^agc_shift`` must exceed ``112 * sqrt(agc_target)``, which is ``agc_shift`` of
  at least 10 up to a target of 83 and at least 11 above it. In the reference model
  at the default target a full-scale tone is stable at 10 and not at 9, where the
  gain swings between 0 and 65, and the nominal tone of 48 is stable at 9 and not
  at 8.

Register ring
-------------

Eighteen byte registers form a daisy chain on ``cfg_clk``. In a cycle with
``ring_shift`` high every register takes the byte of its predecessor, register 0
takes ``ring_in``, and ``ring_out`` shows register 17. A cycle with ``ring_update``
high (and ``ring_shift`` low) copies the chain into the shadow registers and toggles
the update flag. ``ring_shift`` and ``ring_update`` together act as ``ring_shift``
alone.

The dsp domain synchronizes the flag with two flops and keeps the previous
synchronized value in a third. At the dsp edge at which the second and third differ,
the dsp copy takes the shadows, so the new values are in force from the next cycle.
While the dsp domain is in reset its copy holds the reset values. The copy takes
the shadows at the edge that ends the dsp reset, and that load is not synchronized,
so no ``ring_update`` may be sampled between 510 and 520 dsp cycles after
``dsp_rst_n`` rises. The shadows must not change while a load can be in progress,
so two ``ring_update`` cycles are at least four ``cfg_clk`` cycles apart. A cfg reset
returns the chain, the shadows and the flag to their reset values (flag 0). The
first cfg edge after the reset ends (the third rising edge after the pin rises)
toggles the flag, as a ``ring_update`` would, while the shadows hold their reset
values. ``ring_shift`` and ``ring_update`` are taken from that edge on. A
``ring_update`` at that edge gives one toggle for both, and a later one keeps the
four-cycle spacing from the automatic update. The dsp copy
loads whenever it sees the flag change, so it may load the reset values once during
a cfg reset and loads them again after it. Every domain ends up with the reset
values whatever number of updates came before.

.. list-table::
   :header-rows: 1

   * - Reg
     - Name
     - Bits used
     - Reset
     - Meaning
   * - 0
     - ``dc_shift``
     - [3:0]
     - 6
     - DC mean step, 0 to 15
   * - 1
     - ``agc_shift``
     - [4:0]
     - 12
     - gain step (at least 10 at the default target)
   * - 2
     - ``agc_target``
     - [7:0]
     - 64
     - target of ``P_T`` in units of 64
   * - 3
     - ``lo_shift``
     - [4:0]
     - 8
     - LO loop step
   * - 4
     - ``mix_shift``
     - [4:0]
     - 8
     - mixer output scale
   * - 5
     - ``mimo_shift``, ``blind_step``
     - [4:0], [7:5]
     - 12, 4 (0x8C)
     - MIMO step, and its reduction for a blind error
   * - 6
     - ``slicer_amplitude``
     - [4:0]
     - 16
     - decision amplitude ``A``
   * - 7
     - ``data_lookback_low``
     - [7:0]
     - 0
     - ``Ld`` bits 7:0
   * - 8
     - ``data_lookback_high``
     - [1:0]
     - 0
     - ``Ld`` bits 9:8 (values above 514 read as 514)
   * - 9
     - ``tone_lookback_low``
     - [7:0]
     - 3
     - ``Lt`` bits 7:0
   * - 10
     - ``tone_lookback_high``
     - [0]
     - 0
     - ``Lt`` bit 8 (values below 3 read as 3)
   * - 11
     - ``start_words``
     - [7:0]
     - 32
     - length of each complex phase, in units of 256 ok words (0 skips it)
   * - 12
     - ``collapse_window``
     - [7:0]
     - 8
     - guard window in units of 16 ok words (0 stops the guard, at least 4 in
       operation)
   * - 13
     - ``null_words``
     - [7:0]
     - 16
     - LO null guard count in units of 16 ok words (0 stops the guard)
   * - 14
     - ``null_shift``
     - [3:0]
     - 4
     - LO null guard threshold
   * - 15
     - ``idle_threshold``
     - [7:0]
     - 32
     - idle cycles before the branch gates close (at least 24 are used)
   * - 16
     - ``gate_enable``
     - [0]
     - 1
     - idle gating on
   * - 17
     - ``adapt_enable``
     - [5:0]
     - 0x3F
     - bit 0 DC, 1 gain, 2 LO loop, 3 LO null guard, 4 MIMO, 5 collapse guard

Each unit takes a setting in a fixed cycle of the word, counted from the cycle ``a``
in which the word is aligned, and uses the value in force in that cycle. The cycles
are those of the pipeline registers in which the settings act, so a word that is in
the pipeline during a load of the dsp copy can use the old values in its early
stages and the new ones in its later stages.

.. list-table::
   :header-rows: 1

   * - Setting
     - Taken in cycle
   * - ``dc_shift``, DC enable
     - ``a + 2``
   * - ``agc_target``, ``agc_shift``
     - ``a + 6``
   * - gain enable, ``null_shift``
     - ``a + 7``
   * - ``mix_shift``
     - ``a + 8``
   * - ``lo_shift``
     - ``a + 9``
   * - LO loop enable, LO null guard enable, ``null_words``
     - ``a + 10``
   * - ``slicer_amplitude``
     - ``a + 14``
   * - ``mimo_shift``, ``blind_step``, ``start_words``, ``collapse_window``
     - ``a + 16``
   * - MIMO enable, collapse guard enable
     - ``a + 17``

The lookbacks are taken in the cycle in which a read is issued (see Rings and
alignment), and ``idle_threshold`` and ``gate_enable`` in every cycle.

Idle gating
-----------

When no ok word has reached the ring read registers for ``max(idle_threshold, 24)``
cycles and ``gate_enable`` is set, the five gated branches stop. The 24-cycle floor
covers the pipeline from the read registers to the output, so the pipeline has
drained of ok words when the gates close. An ok word that is about to reach the read
registers reopens the gates one cycle before it enters the first gated stage.

Every adaptive state holds while no ok word passes, and every pipeline register of
a gated branch holds only values of words that were not ok when it stops. Gating
therefore changes no output and no state that a later ok word can see. This is the
property that the testbench checks by running the same traffic with gating on and
comparing against the reference model, which does not gate. In release 1.0 the null
guard's count is the exception (see LO loop).

Resets
------

Each domain has its own active-low reset pin, asserted asynchronously and released
through a two-flop synchronizer built on ``DFFASRHQNx1``. All other registers reset
synchronously, because no ASAP7 scan flop has an asynchronous reset. In test mode
the synchronizers are bypassed from the pins.

Each ring-writing domain ends its reset with a marker fill. While the synchronized
reset is asserted the write pointer holds 0. After it is released, the write
pointer counts from 0 and writes markers for 512 cycles while the input port is
ignored. The domain's reset ends after the fill. The first port word accepted is
the one sampled at the 514th rising edge of the domain's clock after the pin rises
(two edges for the synchronizer and 512 for the fill). The dsp datapath is held in
reset until the same point. The fill follows the release, not the assertion,
because a counter that starts from an unknown state cannot be sequenced while it
is held in reset.

The data rings are written in every cycle, so slot 0 is written with markers while
the dsp reset is asserted. Their reader is the dsp domain itself, which reads
markers while it is in reset. The tone rings are not written while the synchronized
tone reset is asserted, so the tone reads that the dsp domain issues before it
stops reading (see Rings and alignment) still find the words written before the
reset. The tone write enable is a register, so the asynchronous assertion reaches
the macros' enables only in the tone cycle after a release, in which the release
itself enables the fill's first write. There it can spoil only that marker write to
slot 0, which the next fill rewrites before the dsp side reads the rings again. At
the tone edge at which an assertion arrives, the enable still allows the write of
the word accepted before it.

In release 1.0 the tone rings are written in every cycle, like the data rings, so
slot 0 is written with markers while the tone reset is asserted. A read of slot 0
that the dsp domain issues before it stops reading can then return a marker, or
data of neither word when it meets the marker write, in place of the word written
before the reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Reset ends
     - Effect on the other domains
   * - ``dsp_rst_n``
     - 4 ``dsp_clk`` cycles
     - 514 dsp cycles after the pin rises
     - tone keeps writing, cfg keeps its chain
   * - ``tone_rst_n``
     - 4 ``tone_clk`` cycles
     - 514 tone cycles after the pin rises
     - dsp tone reads deliver markers from the cycle after the synchronized fill
       flag falls until ``R`` is loaded again after the tone fill, so no word is ok
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - at the third ``cfg_clk`` edge after the pin rises (automatic update)
     - the dsp copy ends on the reset values (it may load them once during the reset
       and loads them again after the automatic update)

A dsp reset returns every dsp register to its reset value: gain 1/4, weights
``(1, 0)``, MIMO identity in the complex X phase, DC means 0, idle counter 0. The
first ok word after the reset is judged from reset state, so the outcome does not
depend on what came before.

Test modes
----------

.. list-table::
   :header-rows: 1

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

Each fast controller is an AO22 select between its functional clock and
``scan_clk``, followed by one ICG per branch. The controller's own flops run on the
functional clock before the select and are not scanned. In test mode it sequences
every handover so that no runt pulse reaches a branch:

1. On the synchronized fall of ``scan_en`` the gates are closed, and two cycles
   later the select moves to the functional clock.
2. Two cycles after that, every branch gate opens for exactly two full-rate pulses
   and then closes.
3. On the synchronized rise of ``scan_en`` the gates stay closed, the select moves
   to ``scan_clk`` two cycles later, and the gates reopen for shift two cycles after
   that.

The functional clocks must run in test mode, and ``scan_clk`` must be low from the
last shift edge until 20 fast cycles after ``scan_en`` rises again. The two capture
pulses come 7 to 9 fast cycles after ``scan_en`` falls. The tester keeps
``scan_en`` low for at least 16 fast cycles. ``test_mode`` changes only while
``scan_en`` is high, ``scan_clk`` is quiet and all three resets are held low, and
the resets stay low for at least their minimum length after the change. After
power-up, ``test_mode`` stays low while both functional clocks run for at least
four cycles, and then rises under the rule for changing it. The sequencer flops of
each controller are set only while ``test_mode`` is low, and after a start in test
mode they would run on from their power-up state.

``test_mode`` moves the select and the gate enables directly, without the
sequence above, because the controller's sequencer only runs in test mode. A
change while a functional clock is high can therefore give one short pulse on its
branches. The netlist simulation shows it at 9 of 20 tone clock phases when
``test_mode`` falls. A register that the pulse upsets is set again by the
full-rate edges of the reset that follows, which is longer than every pipeline,
and the rings are rewritten by the marker fill, so no state survives the pulse. Scan data is
never taken across a ``test_mode`` change.

In test mode the tone rings are not written, and the Gray pointer and the tone fill
flag that enter dsp synchronizers are held at zero, so no capture crosses between
clocks. Macro read data is unknown in test. ``cfg_clk`` reaches the cfg registers
through a plain test mux to ``scan_clk``.
