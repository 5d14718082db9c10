name,figure,value
nerja_egs,bench_bank_round_trip_cycles,7
nerja_egs,bench_cycles_per_kplacement,2000
nerja_egs,bench_request_grant_cycles,10
nerja_egs,cell_area_um2,11465.3
nerja_egs,core_area_um2,48315.1
nerja_egs,die_area_um2,50265.6
nerja_egs,excepted_endpoints,2824
nerja_egs,exceptions,10
nerja_egs,hold_slack_ns,0.006843
nerja_egs,max_delays_ns,11.1765
nerja_egs,period_ns,1.1765
nerja_egs,power_mw,70.194
nerja_egs,setup_slack_ns,0.046397
nerja_egs,synth_cells,59790
nerja_egs,timed_endpoints,53662
nerja_egs,wire_length_um,683290
nerja_egs_16b,bench_bank_round_trip_cycles,7
nerja_egs_16b,bench_cycles_per_kplacement,2000
nerja_egs_16b,bench_request_grant_cycles,10
nerja_egs_16b,cell_area_um2,15343
nerja_egs_16b,core_area_um2,63214
nerja_egs_16b,die_area_um2,65433.6
nerja_egs_16b,excepted_endpoints,3566
nerja_egs_16b,exceptions,10
nerja_egs_16b,hold_slack_ns,0.009142
nerja_egs_16b,max_delays_ns,11.1765
nerja_egs_16b,period_ns,1.1765
nerja_egs_16b,power_mw,89.1768
nerja_egs_16b,setup_slack_ns,0.048692
nerja_egs_16b,synth_cells,79464
nerja_egs_16b,timed_endpoints,70276
nerja_egs_16b,wire_length_um,927258
nerja_egs_1ghz,bench_bank_round_trip_cycles,7
nerja_egs_1ghz,bench_cycles_per_kplacement,2000
nerja_egs_1ghz,bench_request_grant_cycles,10
nerja_egs_1ghz,cell_area_um2,11954.1
nerja_egs_1ghz,core_area_um2,48315.1
nerja_egs_1ghz,die_area_um2,50265.6
nerja_egs_1ghz,excepted_endpoints,2902
nerja_egs_1ghz,exceptions,10
nerja_egs_1ghz,hold_slack_ns,0.008337
nerja_egs_1ghz,max_delays_ns,11
nerja_egs_1ghz,period_ns,1
nerja_egs_1ghz,placements_per_us,500
nerja_egs_1ghz,power_mw,82.5527
nerja_egs_1ghz,setup_slack_ns,0.039978
nerja_egs_1ghz,synth_cells,61939
nerja_egs_1ghz,timed_endpoints,53942
nerja_egs_1ghz,wire_length_um,702273
nerja_egs_eco1,bench_bank_round_trip_cycles,7
nerja_egs_eco1,bench_cycles_per_kplacement,2000
nerja_egs_eco1,bench_request_grant_cycles,10
nerja_egs_eco1,cell_area_um2,11495.4
nerja_egs_eco1,core_area_um2,48315.1
nerja_egs_eco1,die_area_um2,50265.6
nerja_egs_eco1,excepted_endpoints,2894
nerja_egs_eco1,exceptions,10
nerja_egs_eco1,hold_slack_ns,0.006839
nerja_egs_eco1,max_delays_ns,11.1765
nerja_egs_eco1,period_ns,1.1765
nerja_egs_eco1,power_mw,70.2506
nerja_egs_eco1,setup_slack_ns,0.045221
nerja_egs_eco1,synth_cells,59687
nerja_egs_eco1,timed_endpoints,53799
nerja_egs_eco1,wire_length_um,689934
nerja_egs_eco2,bench_bank_round_trip_cycles,7
nerja_egs_eco2,bench_cycles_per_kplacement,2000
nerja_egs_eco2,bench_request_grant_cycles,10
nerja_egs_eco2,cell_area_um2,11495.4
nerja_egs_eco2,core_area_um2,48315.1
nerja_egs_eco2,die_area_um2,50265.6
nerja_egs_eco2,excepted_endpoints,2894
nerja_egs_eco2,exceptions,10
nerja_egs_eco2,hold_slack_ns,0.006795
nerja_egs_eco2,max_delays_ns,11.1765
nerja_egs_eco2,period_ns,1.1765
nerja_egs_eco2,power_mw,70.2498
nerja_egs_eco2,setup_slack_ns,0.045895
nerja_egs_eco2,synth_cells,59687
nerja_egs_eco2,timed_endpoints,53799
nerja_egs_eco2,wire_length_um,689930
