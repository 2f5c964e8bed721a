r17: release 1.1 from an empty build, SIGNOFF PASS, r16 repeated
================================================================

``make signoff`` of commit 21c3a16 in a clean clone with an empty ``build/``, ``NUM_CORES = 8``, on
a machine of 15 cores and 47 GB. The flow, constraints and patches of release 1.1 are those of
c3fa682, with which run r16 signed off. The run is to show that one ``make signoff`` repeats r16
from committed files alone. It started at 09:01 on 2026-12-26. At 14:45 it had written the GDS
and was writing the hand-off views' mode constraints when the working session ended and stopped
it. In the next session (15:49 to 17:24) the same ``make signoff`` was started again in a new
clone of 21c3a16 with the same ``build/``: it found every stage up to the final database done by
its stamps, wrote all the hand-off views again and ran the sign-off step. The run is therefore one
``make signoff`` from an empty ``build/`` in two sittings, with no command in between.

What the tools reported
-----------------------

Every stage through the skew stage gave r16's figures. The placed and tree databases are identical to
r16's byte for byte; from global routing on the databases differ in their bytes, while the
figures that the stages print are the same::

    1_2_yosys      5 min                      r16: 7 min
    4_1_cts        21 min                     r16: 21 min
    5_1_grt        overflow 0, 635,840 um of wire
    5_2_route      0 violations after 75 minutes, 27.9 GB peak       r16: 93 minutes, 27.8 GB
    ECO pass 1     worst slack +10.37 ps setup, -0.95 ps hold; 14 hold buffers (+7.14 ps);
                   all 85,065 signal nets rerouted, routed on try 1   r16: the same
    ECO pass 2     worst slack +8.35 ps setup, -12.37 ps hold; 99 hold buffers (+5.50 ps);
                   all 85,164 signal nets rerouted, routed on try 1 (96 minutes, 29.4 GB peak)
                                                                      r16: the same, 83 minutes
    Skew stage     tone_clk 94.6 -> 73.4 ps at SS in the same four swaps; dsp_clk 57.7 ps, untouched

The final DEF (``6_final.def``) and the routed netlist (``6_final.v``) equal r16's byte for byte,
so the layout is r16's, and so is the picture (``images/r16_final.png``, which the picture script
drew again from r17's final database to the same bytes). The databases and the SPEF differ in
their bytes only, the SPEF in its date line. Of the hand-off views written by then, the LEF, the
netlist and both Liberty timing models equal r16's byte for byte, and the SPEF of each corner
differs only in its date line (the second sitting wrote them again; see below).

A second run in the same session failed
---------------------------------------

``make signoff-release`` (release 1.0.1) was resumed at the same time in another clone, from the
stamps that an earlier session had left at the clock tree. Both runs reached detailed routing
together, and the kernel stopped release 1.0.1's router at 25 GB (``Out of memory: Killed process
... openroad.bin ... anon-rss:24742636kB``), 16 minutes into its first iteration, while r17's
router held 26 GB. One detailed route of this block takes 25 to 30 GB at 8 threads, so on this
machine only one run can be in detailed routing or in an ECO reroute at a time. Release 1.0.1 was
not started again in this session.

The sign-off step
-----------------

``signoff run signoff/shrx_1_1.toml`` on r17's database (``build/signoff/shrx_1_1``, 2,047 s)::

    SIGNOFF PASS shrx_1_1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    note: survivor 11 (all): .../eco1/rtl/input_stage.sv:37: bit 16 of a constant inverted ...
    note: survivor 93 (control): .../eco1/rtl/input_stage.sv:62: u_input_stage.quiet_next[0] stuck at 0

Of the 114 figures in its report, 113 equal r16's (``setup_slack_ns`` 0.006432,
``hold_slack_ns`` 0.005608, ``ir_drop_pct`` 1.826, ``clock_slew_ps`` 42.384,
``placed_cells`` 84,864, ``utilisation_pct`` 53.93, ``drc_violations`` 0 among them). The one
that differs is the RTL simulation's run time, 9.6 s against 8.6 s. The report's input digests
differ from r16's for the synthesized netlist, whose ``src`` attributes name the build folder
(with the folder's name replaced the two are equal), and for the GDS and the database.

The project's checks of 1.1 then passed on the same database (``OWN CHECKS PASSED: check-floorplan
scan-sim testmode-sim eco1-testmode-sim-synthesized eco1-four-state macro-collision
clock-tree-report eco1-idle-power``), with r16's figures: scan flush through 8 chains and 7,723
flops in 1,477 shift cycles; ``dsp_clk`` skew 57.7 ps at SS and 53.9 ps at FF with insertion
315.7 and 222.8 ps, ``tone_clk`` skew 73.4 and 73.5 ps with insertion 278.4 and 198.8 ps; idle
power 11.47% (6.259 against 54.556 mW). ``VIEWS CHECK PASS`` closed the run, with worst slack in
the loaded views of +5.9 ps setup at SS and +5.6 ps hold at FF (func).

The views of this sitting against r16's: the LEF, the netlist, both Liberty models and the three
mode constraints equal r16's byte for byte, each SPEF differs only in its ``*DATE`` line, the
views' README only in the database path that it names. The GDS (``6_final.gds`` and the views'
copy) differs in bytes; read record by record, both files hold 12,634,268 records that are equal
except for the dates in their 223 ``BGNLIB`` and ``BGNSTR`` records. So r17 gave r16's layout,
views and verdict from committed files.

What is not done
----------------

- The release bars (``--release``) were run on r16's database, not on r17's.
- Release 1.0.1 (``make signoff-release``) is still not signed off.
