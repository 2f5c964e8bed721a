name,figure,value
shrx,bench_words_per_cycle,1
shrx,cell_area_um2,11190.6
shrx,core_area_um2,30948.7
shrx,die_area_um2,31729
shrx,excepted_endpoints,10308
shrx,exceptions,18
shrx,hold_slack_ns,-0.036331
shrx,max_delays_ns,16
shrx,period_ns,1
shrx,power_mw,79.0545
shrx,setup_slack_ns,0.009286
shrx,synth_cells,79847
shrx,timed_endpoints,50367
shrx,wire_length_um,487282
