SHRX design review
==================

The plan of the SHRX slice was reviewed twice before design work. Each finding
below is a failing case that was worked through the plan, and the plan and the
*SHRX receiver slice specification* now carry its fix. No requirement was eased.
R1 to R12 come from the first review and S1 to S5 from the second.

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
