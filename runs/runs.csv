run,commit,stage_reached,synth_cells,placed_cells,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,core_um
r01_trial_place,fe372e2 with registered gate enables,3_place,119558,124139,48.9,-169.6,-473,-3.3 (ideal clocks),not routed,not routed,247.86 x 165.24
r02_place,4db39e1,3_place,83893,87895,48.4,-32.7,-32.7,-6.6 (ideal clocks),not routed,not routed,218.70 x 145.80
r03_route,53f719e (sign-off configuration 7ad9d14),GDS and full sign-off (FAIL: gatesim ir slack clocks electrical record),79460,83677 (plus 5183 taps),51.1,-5.5 (SS func),-10.1,-68.0 (SS shift; func and capture met),0,0 (router); drc check passed,215.46 x 143.64
r04_route,f47fd74 RTL with the flow of b800e35 (port-net pass applied by script to the final database),GDS and full sign-off (FAIL: rows to remove for ir electrical record; open: slack clocks),79863,83557 (plus 5183 taps),51.2,+9.3 (SS func),0,-36.3 (FF shift output hold at scan_out[7]; func and capture met),0,0 (router); drc check passed,215.46 x 143.64
r05_cts_trial,f47fd74 RTL with the flow of 9ca3953 (three hook fixes applied to the tree database by script),5_1_grt (stopped before detailed routing),79863,78216,50.4,+10.2 (SS func at global route after repair),0,+15.0 (repair margin; shift +0.03 at the tree),0,not routed,210.76 x 140.40
r06_clean_build,8ae48c1 (checkout moved to 20a0ff1 before the ECO stage; not reached),5_2_route (stopped in iteration 16 with 30 Rect Only violations on M5),80342,78825,50.5,+10.2 (SS func at global route after repair),0,+15.0 (repair margin),0,30 (router; stalled),211.09 x 140.40 (die 30400 um2 over the goal)
r07_cts_partial,f1977c7,4_cts (global routing running when recorded; cut off by the end of the session),80342,not recorded,not recorded,+10.6 (SS func at the tree after repair),0,"+11.5 func; shift ports mended (scan_out[7] -66.30 to +0.84), -44.92 at register inputs in shift",not reached,not routed,210.76 x 140.40 (die 30354 um2)
r08_clean_run,bfb40fc,6_final (whole make signoff),80326,84065,53.5 (cell and macro area over the core),-2.7 (SS func at sign-off),-2.7,+6.2 (FF),0,"0 router; sign-off drc 4 (M6.W.3, M7.W.3 at the scan_clk trunk)",210.76 x 140.40 (die 30354 um2)
r09_clean_run,3b6ffd6 (place at 9da00dd and the tree at d6cfeb2 with the same stage inputs; views and sign-off by hand on the first ECO pass),6_final (whole flow; sign-off and checks on a copy),80326,84042,53.5 (cell and macro area over the core),+4.2 (SS func at sign-off),0,+4.9 (FF),0,0 router; sign-off drc 0,210.76 x 140.40 (die 30354 um2)
r10_clean_run,53fea65,6_final (one uninterrupted make signoff; SIGNOFF PASS),80326,84065,53.6 (cell and macro area over the core),+4.1 (SS func at sign-off),0,+0.8 (FF),0,0 router; sign-off drc 0,210.76 x 140.40 (die 30354 um2)
r11_release_run,df4f214,5_4_eco_first (stopped: DRT-1231 on two untouched pins then 163 router violations; no sign-off),80326,not counted,not read,-5.5 (flow view of the routed extraction before the ECO),not read,+3.9 (FF; same view),0,0 router after detailed routing; 163 in the ECO,210.76 x 140.40 (die 30354 um2)
eco1_stage_global_route,scripts of the commit that adds this row (ECO stage of release 1.1 on r10's routed database),eco1_4_repair (repair after incremental global routing; not detail-routed),80930 instances in the patched synthesis (80342 in the released one by the same count),not counted,not read,+5.1 (SS func on the stage's estimate; +11.2 into the changed registers),0,+0.8 (FF; released path into u_ring_a.bank[0]),0,not routed,210.76 x 140.40 (die 30354 um2)
r12_release_run,bfc37eb,5_4_eco_first (stopped: 163 router violations left after the reroute of every signal net; no sign-off),80326,not counted,not read,-5.5 (flow view of the routed extraction before the ECO),not read,+3.9 (FF; same view),0,0 router after detailed routing; 163 in the ECO,210.76 x 140.40 (die 30354 um2)
eco1_stage_chains,scripts of the commit that adds this row (ECO stage of release 1.1 on r10's routed database; round bits at the ends of the dsp chains),eco1_4_repair (repair after incremental global routing; not detail-routed),80930 instances in the patched synthesis (80342 in the released one by the same count),not counted,not read,+5.1 (SS func on the stage's estimate; +10.8 into the changed registers),0,+0.8 (FF; released path into u_ring_a.bank[0]),0,not routed,210.76 x 140.40 (die 30354 um2)
r13_release_run,36f2ed5,sign-off (SIGNOFF FAIL on routing: one M6 spacing fault beside the scan_clk trunk; 27 items passed; every project check and view passed),80326,84106,not read,+11.8 (SS func and capture; sign-off slack),0,+5.1 (FF; sign-off slack),0,0 router; 1 sign-off rule (Metal_Spacing/M6),210.76 x 140.40 (die 30354 um2)
r14_release_run,950d464,5_1_grt (stopped: GRT-0116 overflow 172 on M6 and M7 at the dsp controller),80326,not counted,not read,not read,not read,not read,45 on M6 and 127 on M7,not routed,210.76 x 140.40 (die 30354 um2)
eco1_stage_r15,7953d5d (ECO stage of release 1.1 on run r15's routed database; round bits through round_carry),eco1_4_repair (repair after incremental global routing; not detail-routed),80511 in the patched synthesis (80326 released),85063 (84106 at the start),not read,-17.2 (SS func on the stage's estimate; into changed registers),-107.6,+6.2 (FF; +12.3 into the ring macros),0,not routed,210.76 x 140.40 (die 30354 um2)
r15_release_run,333bc8b,sign-off (SIGNOFF FAIL on routing: four M6 spacing faults beside the scan_clk trunks; 27 items passed),80326,84090,53.6 (routed),+10.3 (SS func and capture; sign-off slack),0,+6.3 (FF; sign-off slack),0,0 router; 4 sign-off rule (Metal_Spacing/M6),210.76 x 140.40 (die 30354 um2)
r16_release_run,3465fd5 resumed at e62cedc; skew stage and final steps of c3fa682 (release 1.1 by the whole flow),sign-off (SIGNOFF PASS shrx_1_1: 28 items; every project check and view passed; tone_clk skew 73.4 ps after the skew stage),81219,84864,53.9 (routed),+6.4 (SS func and capture; sign-off slack),0,+5.6 (FF; sign-off slack),0,0 router; 0 sign-off,210.76 x 140.40 (die 30354 um2)
r17_clean_run,21c3a16 (the flow of c3fa682; make signoff from an empty build in two sittings),sign-off (SIGNOFF PASS shrx_1_1: 29 passed; every project check and view passed; final DEF and routed netlist equal to r16's byte for byte),81219,84864,53.9 (routed; same DEF as r16),+6.4 (SS func and capture; sign-off slack),0,+5.6 (FF; sign-off slack),0,0 router; 0 sign-off,210.76 x 140.40 (die 30354 um2)
r18_release_run,193149b (release 1.0.1; make signoff-release from an empty build in three sittings; sign-off steps by hand side by side),sign-off (SIGNOFF FAIL on routing: one M6 spacing fault beside the tone_clk trunk; 28 items passed; every project check and view passed),80326,84108,53.6 (routed),+11.8 (SS func and capture; sign-off slack),0,+5.2 (FF; sign-off slack),0,1 sign-off (M6 spacing),210.76 x 140.40 (die 30354 um2)
