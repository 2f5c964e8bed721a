name,figure,value
shrx,bench_words_per_cycle,1
shrx,cell_area_um2,11203.4
shrx,core_area_um2,29591
shrx,die_area_um2,30354.2
shrx,excepted_endpoints,10378
shrx,exceptions,18
shrx,hold_slack_ns,0.0008
shrx,max_delays_ns,16
shrx,period_ns,1
shrx,power_mw,79.1237
shrx,setup_slack_ns,0.004125
shrx,synth_cells,80326
shrx,timed_endpoints,50439
shrx,wire_length_um,494859
shrx_1_1,bench_words_per_cycle,1
shrx_1_1,cell_area_um2,11314.9
shrx_1_1,core_area_um2,29591
shrx_1_1,die_area_um2,30354.2
shrx_1_1,excepted_endpoints,10414
shrx_1_1,exceptions,18
shrx_1_1,hold_slack_ns,0.005608
shrx_1_1,max_delays_ns,16
shrx_1_1,period_ns,1
shrx_1_1,power_mw,79.0586
shrx_1_1,setup_slack_ns,0.006432
shrx_1_1,synth_cells,81219
shrx_1_1,timed_endpoints,50541
shrx_1_1,wire_length_um,500486
