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
