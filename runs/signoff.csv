name,figure,value
nerja_egs,bench_bank_round_trip_cycles,7
nerja_egs,bench_cycles_per_kplacement,2000
nerja_egs,bench_request_grant_cycles,10
nerja_egs,cell_area_um2,15193.4
nerja_egs,core_area_um2,63322.7
nerja_egs,die_area_um2,65536
nerja_egs,excepted_endpoints,3488
nerja_egs,exceptions,10
nerja_egs,hold_slack_ns,0.005548
nerja_egs,max_delays_ns,11.1765
nerja_egs,period_ns,1.1765
nerja_egs,power_mw,88.9661
nerja_egs,setup_slack_ns,0.047854
nerja_egs,synth_cells,78618
nerja_egs,timed_endpoints,69992
nerja_egs,wire_length_um,909504
