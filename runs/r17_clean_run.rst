r17: release 1.1 from an empty build (cut off by the end of the session)
=======================================================================

``make signoff`` of commit 21c3a16 in a clean clone with an empty ``build/``, ``NUM_CORES = 8``, on
a machine of 15 cores and 47 GB. The flow, constraints and patches of release 1.1 are those of
c3fa682, with which run r16 signed off. The run is to show that one ``make signoff`` repeats r16
from committed files alone. It started at 09:01. At 14:45, when this record was written, it had
written the GDS and was writing the hand-off views' mode constraints. Its sign-off step would take
about another hour, which the working session does not leave.

What the tools reported
-----------------------

Every stage compared so far gave r16's figures. The placed and tree databases are identical to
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
differs only in its date line.

A second run in the same session failed
---------------------------------------

``make signoff-release`` (release 1.0.1) was resumed at the same time in another clone, from the
stamps that an earlier session had left at the clock tree. Both runs reached detailed routing
together, and the kernel stopped release 1.0.1's router at 25 GB (``Out of memory: Killed process
... openroad.bin ... anon-rss:24742636kB``), 16 minutes into its first iteration, while r17's
router held 26 GB. One detailed route of this block takes 25 to 30 GB at 8 threads, so on this
machine only one run can be in detailed routing or in an ECO reroute at a time. Release 1.0.1 was
not started again in this session.

What is not done
----------------

- The sign-off step (``signoff run signoff/shrx_1_1.toml``, the own checks of 1.1 and the views'
  load test) has not run on r17's database, so r17 has no verdict. ``make signoff`` in a clone of
  a later commit with the same inputs, with this run's ``build/``, resumes from the stamps.
- Release 1.0.1 (``make signoff-release``) is still not signed off.
