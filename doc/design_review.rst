SHRX design review
==================

The plan of the SHRX slice was reviewed twice before design work. Each finding
below is a failing case that was worked through the plan, and the plan and the
*SHRX receiver slice specification* now carry its fix. No requirement was eased.
R1 to R12 come from the first review and S1 to S5 from the second. A third review
covered the blind acquisition and the least step of the gain loop, from the
specification and the plan alone, and gave T1 to T11. Its reviewer worked with a
simplified model of the update, so each of its cases was measured again in the
reference model, and the table gives those figures. A T entry that is not fixed in
the specification or the model is marked open.

A fourth review covered release 1.1, the rounding of the MIMO update and the dead
band of the gain loop, from the specification and the plan alone, and gave U1 to
U11. Its reviewer worked the cases by hand arithmetic and a small model of the
gain loop written from the specification, without the RTL or the reference model.

Severity is high where the block would fail its function, a test or a target in
normal use, medium where it would fail in some conditions, and low where the
fault would only weaken a result or hide a fault in simulation.

Testbench runs are named as in the testbench. Netlist simulations run on the
synthesized and the routed netlist with ``make testmode-sim NETLIST=...``. Model checks are property checks
of the reference model in ``model/check_model.py``. Runs and scripts that
do not exist yet are marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 33 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 99.99% of the tone in copy A at 20 dB SNR, a gain per copy lifts the
       noise of copy B to full scale, the weights settle at equal magnitudes and
       the LO phase error reaches about 37 degrees rms.
     - high
     - DC removal per copy on the word sums after the ring, and one gain for both
       copies driven by the power of both.
     - bench ``tone_split`` over a B:A tone power ratio of 0 to -40 dB at 20 dB
       SNR, and the model check R1 over the same sweep
   * - R2
     - Synchronizer delay, a collision at data age 0 and conditioning latency on
       the tone path left about 1,017 to 1,020 of the 1,023 offsets reachable, so
       data 511 words ahead of its tone missed by 3 to 7 words.
     - high
     - Conditioning after the ring, data ages 0 to 514 through a bypass and a
       three-word delay, tone ages 3 to 511 through a dsp read counter seeded from
       the synchronized Gray pointer.
     - bench ``span_positive`` and ``span_negative`` at alignments of +510,
       +511, -511 and -510 words at tone phases of 300 and 999 ps, and the model
       check R2 R11 over the lookback extremes at tone phases of 1, 300 and 999 ps
   * - R3
     - With rings that counted valid words, a 2,000-cycle data outage with tone
       running paired stale data with tone 2,000 words away, and the first reads
       after a reset hit slots never written.
     - high
     - Rings indexed by time, marker words for cycles without a valid word, a
       marker fill after each reset, and a word used only when data and tone are
       both valid.
     - bench ``port_down``, ``reset_each`` and ``reset_together``, and planned: a
       netlist run of ``reset_together`` from all-ones and random macro contents
   * - R4
     - After an even number of ``ring_update`` pulses a dsp reset left the dsp
       copy on defaults while the ring held programmed values, and a cfg reset
       could load reset shadows in mid-traffic.
     - high
     - The dsp copy loads the shadows when its reset ends, and a cfg reset
       returns the shadows to defaults and makes one update after it ends.
     - bench ``reset_each`` after one and after two updates, bench
       ``ring_update``
   * - R5
     - In capture a tone pulse could write a tone macro while a dsp pulse read the
       same address, so the captured value depended on the pulse order and STA
       could not see it.
     - high
     - The tone rings are not written in test mode, and macro read data is treated
       as unknown.
     - controller netlist simulation ``r5`` (``make testmode-sim``): tone pulses
       0.3 ns early and 0.3 ns late with equal addresses give equal read registers
   * - R6
     - Select, pulse gate, root buffer and branch gate took about 165 ps at SS,
       which left about 185 ps for a tree that needs about 300 ps from a
       west-edge root.
     - high
     - One gate per branch with the pulse window in its enable, a plain AO22
       select, SLVT controller, gates and trunk, and the root at the sinks'
       centroid fed by a trunk.
     - ``make clock-tree-report`` on the routed r03 database: at SS the
       insertion is 449.7 ps for ``dsp_clk`` and 349.9 ps for ``tone_clk``, 332.4
       and 243.5 ps at FF, so the limit is still missed for ``dsp_clk`` (open)
   * - R7
     - Gated branches of very different size, built branch by branch, left about
       165 ps of skew against the 80 ps target.
     - high
     - After CTS the short branches get delay buffers at their roots to match the
       longest branch, ahead of timing repair.
     - ``make clock-tree-report`` with each branch's latency on the routed r03
       database: skew 101.2 ps for ``dsp_clk`` at SS, 97.1 ps at FF, 48.7 and
       42.8 ps for ``tone_clk``.
       The tree builder's own balancing is used, and the delay buffers at the
       short branches' roots are not built yet (open)
   * - R8
     - Hold padding at about 80 timed inputs per macro, shift hold and 8 to 24%
       growth to routing put the first outline at 57 to 64% utilization and
       53,000 to 57,000 placed cells.
     - medium
     - Outline and ``UPDATE_SAMPLES`` set from the first run through CTS and hold
       repair, HB cells kept for hold repair, per-macro read registers dropped.
     - runs r02 and r03, and ``scripts/check_floorplan.py`` in CI (utilization
       and outline). At ``UPDATE_SAMPLES`` = 1 the block has 83,677 cells after
       routing, against the plan's 53,000 to 57,000
   * - R9
     - On a channel rotated by 45 degrees with 90 degrees of phase, 12 of 16 model
       seeds left two outputs on one tributary after 120,000 words.
     - medium
     - Constrained complex start phases, then the free update, with a guard that
       reloads rows when two outputs agree over a window.
     - bench ``mimo_start`` on that channel, and the model check R9 over 100
       random Jones matrices and phases
   * - R10
     - With a slicer amplitude of 24 and 4 LSB rms noise about 3% of outputs
       exceed 31.5, and a wrap turns +32 into -32 at the FEC.
     - medium
     - Round, then saturate symmetrically to +-31, with the sign, the decision at
       zero and the error before saturation stated in the interface notes.
     - bench ``saturation``
   * - R11
     - Separate lookbacks for X and Y, or for tone copies A and B, could misalign
       the MIMO inputs or weaken the combining.
     - low
     - One lookback for the data rings and one for the tone rings.
     - bench ``span_positive`` and ``span_negative``
   * - R12
     - The kit's macro model is single-port and ORs writes, so it hides reads of an
       address being written.
     - low
     - The project's own two-clock model of the macro, which corrupts a read of an
       address being written in either clock.
     - bench ``span_positive`` and ``span_negative`` at the legal extremes, and
       ``make macro-collision``: reads within 100 ps of a write to their address
       come back inverted, 57 other reads clean, seen failing on a model without
       the collision logic
   * - S1
     - After capture the select sits on ``dsp_clk`` with the gates closed. When
       ``scan_en`` rises, gate enables that arrive before the select moves let a
       ``dsp_clk`` edge through as a runt, which zero-delay simulation and STA
       both miss.
     - high
     - The controller sequences both handovers: close the gates, wait, move the
       select, wait, reopen. Only ``scan_clk`` must be quiet.
     - controller netlist simulation ``handover``: dsp and tone phases swept over
       a period in 50 ps steps through both handovers, no runt; bench
       ``test_mode`` at RTL
   * - S2
     - With the tone wholly in copy B the reset weights (1, 0) give a zero LO and
       a zero gradient, so the weights never move.
     - high
     - A null guard that replaces the weights by their orthogonal pair after a
       run of words with a null LO.
     - bench ``tone_split`` with the tone wholly in copy B from a dsp reset, and
       the model check R1 with the tone wholly in B
   * - S3
     - When XI and XQ settle on one source, a guard that reloads only the Y rows
       leaves the X pair collapsed.
     - medium
     - When XI and XQ agree, the XQ row is first set to the rotation of the XI
       row, then the Y rows are derived from the repaired X rows.
     - model check S3: converged, held through port-down, then a 45 degree phase
       move, with the X repair seen to matter when the complex phases are skipped
   * - S4
     - Both controllers fire from one ``scan_en`` fall, so a dsp synchronizer
       captures the tone write pointer across clocks during at-speed test.
     - high
     - In test mode the Gray pointer and the tone fill flag that enter dsp
       synchronizers are held at zero.
     - controller netlist simulation ``s4``: every dsp register equal over eight
       tone phases in capture
   * - S5
     - The Y rows derived from the X rows are fixed only up to a common phase, so
       at 22.5 degrees Y starts 45 degrees off, where YI and YQ can collapse.
     - medium
     - A complex Y phase, in which YI adapts as a complex row and YQ follows as
       its rotation.
     - bench ``mimo_start``, and model check S5 over common phases of 0 to 90
       degrees. It fails: at 22.5 and 67.5 degrees about 2 to 3% of seeds leave a
       Y output on a mix of three tributaries, with no pair agreeing, so the guard
       does not act (open, listed with the spurious lock)
   * - T1
     - In the free phase an output can settle on a mix of three tributaries at
       about ``A/2`` each, with 25% decision errors and no pair agreeing. In the
       reference model at the testbench settings none of 500 startups (100 each on
       the 45 degree channel at 0 and 90 degrees and at link noise 3 and 12, and on
       random channels at 12) stayed above 1%, but 3 reached 1.0 to 1.4% in the
       first window from word 576.
     - high
     - No change to the design, since the reference model showed no lasting wrong
       lock. The specification states the measured acquisition and its conditions.
       A dispersion test in the guard was not adopted.
     - model check T1: lasting wrong lock passes, seen failing with a
       decision-directed start. T1 acquisition fails in 3 of 500 startups (open).
   * - T2
     - The step limits allowed blind steps that fail acquisition, and a larger
       ``UPDATE_SAMPLES`` does not shorten it. At the testbench settings and
       ``UPDATE_SAMPLES`` 2, 9 of 10 random startups were late. A decision-directed
       step of 0.19 diverged, under the stated limit of 0.29.
     - high
     - ``p`` defined as the mean square of one real MIMO input (198), a blind rule
       of 0.04 and a decision-directed limit of 0.15 in the specification, with the
       testbench settings valid only at ``UPDATE_SAMPLES`` 1.
     - model check T2 at each ``UPDATE_SAMPLES``: the edge setting passes and the
       next step fails, for both steps and for the phase length
   * - T3
     - Without noise the blind error is exactly zero at some mixed points. In the
       reference model none of 100 startups on the 45 degree, 90 degree channel
       without link noise was late, because the rounding of the input and the
       phase walk of the link move the outputs.
     - medium
     - The statement in the specification is corrected and the claim limited to the
       conditions measured. No dither was added.
     - model check T3, seen failing with a decision-directed start
   * - T4
     - The acquisition claim gave no channel set, noise, level, window or
       statistic, and the MIMO input level is set by ``mix_shift`` and the LO, not
       by the gain loop.
     - medium
     - The specification states the conditions, the level window of 8 to 15.5 per
       part at ``A`` = 16 and how ``mix_shift`` and ``agc_target`` set the level.
     - model checks T1 and R9 at a level of 14, model check T4 at both ends of the
       level window with the link noise scaled to the level, and bench
       ``level_low`` (level 8 on an identity channel, one coefficient near 2.0) and
       ``level_high`` (level 15.5 with every tributary at half weight on each part),
       which pass. Model check T4 fails at both ends (open). Over 700 startups at
       each end (100 per channel and noise level) the errors stay at 1% or more over
       the last 1,000 of 2,500 words in 2 at level 8 and 3 at 15.5, and reach 1% in
       some window from word 576 in 8 and 31. Level 14 gives none and 3 of 500
   * - T5
     - The least step of +-1 with the five-word delay makes the gain cycle. In the
       reference model a full-scale tone at ``agc_shift`` 12 gives ``G`` 25 to 40
       and ``|T|`` 48 to 83 (10.7% rms), the nominal tone 4.1% rms. Without the
       least step the swing is 2.1% but ``|T|`` settles 1.3 to 2.5 dB low.
     - medium
     - Proposed, not made: no step while ``8 |E|`` is below the target, keeping the
       least step outside it. A copy of the model gave 2.5% rms at full scale and
       2.3% at the nominal tone, with the same stability limit (open).
     - model check T5, which fails at full scale (open)
   * - T6
     - The specification gave no limit for ``agc_shift``. In the reference model a
       full-scale tone is stable at 10 and not at 9, the nominal tone at 9 and not
       at 8.
     - medium
     - A gain loop limit in Step sizes, ``2^agc_shift`` above
       ``112 * sqrt(agc_target)``, and a note in the register table.
     - model check T6 at the edge and one step beyond
   * - T7
     - The cycle of a phase advance, the count, the update form, the derived rows,
       the guard window and the words in flight at a reload were not defined.
     - medium
     - A table of the cycle of each event in the specification, as the model does
       it. Words in flight are applied, and limits compare with "at least".
     - bench ``phase_boundaries`` (both advances after 256 counted words with a gap
       just ahead and words that are not ok among the three behind, then both
       advances in the first word after a reset at ``start_words`` 0),
       ``start_words_change`` (lowered below the count in complex X, raised within
       complex Y, MIMO stopped beyond the old limit, then lowered) and
       ``collapse_reload`` (ok and not-ok words in flight across a reload, and a
       reload in the word that ends complex Y, which wins). All pass, and the
       generator confirms each event in the model. In a copy of the model an
       advance one word late changed 4,628 of the 8,000 expected cycles of
       ``phase_boundaries``, and a shift chosen at the update instead of carried
       with the word changed 2,937 of ``start_words_change``
   * - T8
     - Independent tributaries agree over a window by chance. The reference model
       reloaded 4 times in 400,000 converged words at ``collapse_window`` 1, and
       19 times in 4,000 words at 4 with the same payload on two tributaries.
     - medium
     - ``collapse_window`` of at least 4 in operation, and the payload assumption,
       in the specification and in the interface notes, section Register ring.
     - model check T8 on two channels: 20 and 18 reloads in 4,000 words with the
       same payload at ``collapse_window`` 4, each after a window in which a pair
       agrees at ``fec_data``, with complex Y, count 0 and the complement rows after
       it, decision errors below 1% from 320 words after the last reload, and no
       reload in 20,000 words of independent data. It fails with the guard stopped.
       Bench ``same_payload`` (22 reloads, none before or after, errors 0) passes
   * - T9
     - ``D`` rounds toward minus infinity, which biases the coefficients above a
       shift of 8. On an identity channel the reference model settles the
       off-diagonal coefficients at -22 (``mimo_shift`` 12) and -43 (16), against
       1 and -1 with rounding to nearest in a copy of the model.
     - low
     - The bias is stated in the specification. Rounding to nearest is proposed and
       not made, since it changes the RTL and every expected output (open).
     - model check T9, which fails (open)
   * - T10
     - The ranges of ``sat20``, ``sat127`` and ``sat31`` and the widths of ``S``,
       ``D`` and ``y`` were not given.
     - low
     - A table of ranges and widths in the specification. ``sat20`` is symmetric,
       so the negations in the derived rows cannot overflow.
     - bench ``coefficient_limit``: every X row reaches +-524,287, and 26 reloads
       negate coefficients at both limits into the derived rows. It passes. In a
       copy of the model with ``sat20`` down to -2^19 and a wrapping negation, 4,898
       of its 6,000 expected cycles change
   * - T11
     - A target above 252 cannot be reached by a tone that stays in one copy near 0
       degrees. In the reference model a tone turning by 0.1 degree per sample or
       more settles at every target up to 255, and a tone that stops turning is
       removed by the DC removal.
     - low
     - The headroom statement is corrected and the limit explained. No cap, because
       none was needed in the model.
     - model check T11 at a target of 255 with tones of 48 and 127 per sample in copy
       A, turning by 0.1 and 1 degree per sample: the gain settles inside its range
       and ``P_T`` within 0.4% of the target, and a tone that does not turn pins the
       gain at 1023. Bench ``agc_target_max`` (target 255 by the ring, ``mix_shift``
       9, tone turning 0.1 degree per sample) passes, with ``G`` 180 to 233 and
       ``P_T`` within 0.1% of the target over its last 2,000 cycles
   * - U1
     - In the complex phases the step of the XI row is ``D`` of a combined sum. With
       a blind shift of 9, ``S00`` = 1 and the other sums 0, the step is 1, but 16
       round bits taken from the free sums give 0, and ``D(1) + D(1)`` = 2 where
       ``D(2)`` = 1.
     - high
     - The RTL chooses the combined sums for the 16 step registers in cycle
       ``m + 5`` from the phase that the accumulate of ``m + 6`` uses, so each
       round bit is taken from the step of its entry in the word's own form. The
       plan now says so.
     - bench ``update_rounding_blind``: complex X and Y at blind shifts of 9 and
       11, with 2,454 step entries whose combined sum rounds otherwise than their
       own sum. It passes on the patched RTL and fails on release 1.0's
   * - U2
     - Every bench case runs at ``mimo_shift`` 7 and ``blind_step`` 4, and the
       reset values give a blind shift of 8. Rounding changes ``D`` only above 8,
       so the cases of 1.0 give the same outputs in 1.1 and a mutant that drops the
       round bits survives every one.
     - high
     - Cases at ``mimo_shift`` 9 and 12 in the free phase, a blind shift of 9 or
       more, a reload with words in flight at 12, a blind shift of 0 with negative
       sums, shifts of 24 and 31, and accumulators at +-524,287 with a round bit of
       1. The 1.1 figure of model check T9 is stated.
     - bench ``update_rounding_free``, ``update_rounding_blind``,
       ``update_shift_ends`` and ``update_saturation``, which pass on the patched
       RTL and fail on release 1.0's (475 to 2,635 expected words differ in each).
       Mutants on the patched RTL: 26 of 30 and 19 of 20 caught, the five
       survivors of release 1.0, none of them in a changed unit. Weak spot: of 21
       faulty copies of the 1.1 model run against the new cases, every one
       differed, but three only in a few words (the round bit taken with the shift
       of ``m + 6``: 19 and 12 words; derived rows from the unrounded rows: 6 and 7;
       saturation down to -2^19: 3), so a small change of stimulus could lose them
   * - U3
     - With an ok word in every cycle, five corrections are in flight when the gain
       enters the band. At the default target a full-scale tone without noise
       cycles with ``G`` 29 to 36 about a band of 31 to 34, a target of 8 with the
       nominal tone 26 to 35, and a target of 5 with a full-scale tone 4 to 14. The
       claim that the gain rests once ``G`` is above 8 was wrong.
     - medium
     - The specification now says that the gain rests reliably where the band spans
       about five gain units (``G`` of about 40 or more), from a target of about
       100 at full scale and 14 at the nominal tone, and that it may cycle below.
     - planned: model check T5 on the patched model at 25 dB SNR, and the figures of
       the specification's gain table for 1.1
   * - U4
     - At a target of 64 and ``E`` = +100, inside the band, the specification still
       said that a positive ``E`` always moves the gain up.
     - low
     - The sentence now says a positive ``E`` outside the band.
     - this review of the text
   * - U5
     - At ``E`` = +512 with a target of 64 the end of the band is outside it, so
       ``K`` = 1, but the plan did not say that its compares are strict.
     - low
     - The plan compares ``P_T`` strictly with ``56 * agc_target`` and
       ``72 * agc_target``, beside the subtraction that forms ``E``.
     - bench ``agc_band_ends``: ``P_T`` held at each end of the band and one
       inside it at targets 1, 4, 5, 64 and 255, a step at every end word and none
       inside. It passes on the patched RTL and fails on release 1.0's
   * - U6
     - The round bit changes the next state of all 320 accumulator bits, the
       derived rows included, so the ECO replaces the whole accumulate stage, and
       the slacks quoted for the released placement do not hold for the new cells.
     - medium
     - The plan now says that the accumulate stage is replaced whole, that the
       cone counts are reported before placement and bound the ECO's own targets,
       and that the slacks after the ECO are read at sign-off.
     - planned: the ECO's run record
   * - U7
     - The plan gave a 24-bit carry chain as the reason against an incrementer, but
       the round bit is 1 only from a shift of 9 on, where the step is at most 16
       bits wide.
     - low
     - The plan now argues with 16 bits, which still do not fit in the 45 ps of
       the step stage.
     - this review of the text
   * - U8
     - At a blind shift of 0 (``mimo_shift`` 4, ``blind_step`` 4) and ``x`` = -1,
       "bit ``s - 1``" is undefined, and a 5-bit index that wraps to 31 picks the
       sign bit and gives ``D`` = -255 instead of -256.
     - low
     - The specification and the plan now say that the round bit is 0 for shifts of
       8 or less.
     - bench ``update_rounding_blind``: 291 complex updates at a blind shift of 0
       with a negative combined sum. It passes on the patched RTL
   * - U9
     - Sixteen new flops on the chain that holds the step registers make that chain
       16 flops longer than the others.
     - low
     - The plan spreads them over the six dsp chains, three or two to a chain at
       the chains' ends. The way from a chain's end to its round bits and back
       has a buffer at each end, so that the functional nets there carry one
       input pin.
     - ``make eco1-stage`` and ``make eco1-stage-scan-sim`` in run eco1_stage_chains
       (after global routing and repair, not detail-routed): chains 0 and 1 go from
       1,218 to 1,220 flops and chains 2 to 5 to 1,221, and the scan flush passes
       through all eight chains (7,722 flops) of the repaired database's netlist.
       A copy with the scan input of ``round_bit[0]`` cut fails the trace and the
       flush on chain 1 (``make eco1-stage-scan-sim-fails``). Planned: the flush on the
       routed database of 1.1
   * - U10
     - The frozen table of the plan excepted only the removed gates and the new
       registers, while the repair on touched nets can resize unchanged drivers.
     - low
     - The stage lists every unchanged cell that it resizes or buffers, with its
       reason. The frozen check reports none of them, since a swap to a cell of the
       same width keeps the cell's place, and it fails on an exception that matches
       no change, so they are bounded by the goal on ``cells_resized`` instead.
     - frozen check of the ECO's sign-off configuration on the repaired database at
       global route: all items pass with the removed cells and the 16 round bits
       excepted, and 9 resized cells counted; ``make eco1-frozen-fails``. Not yet
       run on a routed database of the ECO
   * - U11
     - The plan quoted slacks from run r10 while its size section still called r04
       the last run through routing.
     - low
     - The size section now names r10 as the run of release 1.0.
     - this review of the text
