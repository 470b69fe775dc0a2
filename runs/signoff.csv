name,figure,value
ptw,bench_bist_end_ns,2515.3
ptw,bench_bist_start_ns,363.3
ptw,bench_hit_interval,2
ptw,bench_hit_latency,9
ptw,bench_storm_end_ns,7637.4
ptw,bench_storm_start_ns,1489.8
ptw,cell_area_um2,14938.5
ptw,core_area_um2,43920.1
ptw,core_aspect,1.4
ptw,die_area_um2,45775.1
ptw,excepted_endpoints,12892
ptw,exceptions,50
ptw,hold_slack_ns,0.01158
ptw,max_delays_ns,54.851
ptw,period_ns,0.851
ptw,power_mw,145.366
ptw,setup_slack_ns,0.026348
ptw,synth_cells,84130
ptw,timed_endpoints,158323
ptw,wire_length_um,1.08718e+06
ptw_eco1,bench_bist_end_ns,2515.3
ptw_eco1,bench_bist_start_ns,363.3
ptw_eco1,bench_hit_interval,2
ptw_eco1,bench_hit_latency,9
ptw_eco1,bench_storm_end_ns,7637.4
ptw_eco1,bench_storm_start_ns,1489.8
ptw_eco1,cell_area_um2,14953.7
ptw_eco1,core_area_um2,43920.1
ptw_eco1,core_aspect,1.4
ptw_eco1,die_area_um2,45775.1
ptw_eco1,excepted_endpoints,12964
ptw_eco1,exceptions,50
ptw_eco1,hold_slack_ns,0.01158
ptw_eco1,max_delays_ns,54.851
ptw_eco1,period_ns,0.851
ptw_eco1,power_mw,145.383
ptw_eco1,setup_slack_ns,0.026703
ptw_eco1,synth_cells,84239
ptw_eco1,timed_endpoints,158391
ptw_eco1,wire_length_um,1.09117e+06
ptw_eco2,bench_bist_end_ns,2515.3
ptw_eco2,bench_bist_start_ns,363.3
ptw_eco2,bench_hit_interval,2
ptw_eco2,bench_hit_latency,9
ptw_eco2,bench_storm_end_ns,7637.4
ptw_eco2,bench_storm_start_ns,1489.8
ptw_eco2,cell_area_um2,15088.6
ptw_eco2,core_area_um2,43920.1
ptw_eco2,core_aspect,1.4
ptw_eco2,die_area_um2,45775.1
ptw_eco2,excepted_endpoints,12964
ptw_eco2,exceptions,50
ptw_eco2,hold_slack_ns,0.011588
ptw_eco2,max_delays_ns,54.851
ptw_eco2,period_ns,0.851
ptw_eco2,power_mw,145.667
ptw_eco2,setup_slack_ns,0.030608
ptw_eco2,synth_cells,84239
ptw_eco2,timed_endpoints,158391
ptw_eco2,wire_length_um,1.09264e+06
ptw_eco3,bench_bist_end_ns,2519.3
ptw_eco3,bench_bist_start_ns,367.3
ptw_eco3,bench_hit_interval,2
ptw_eco3,bench_hit_latency,9
ptw_eco3,bench_storm_end_ns,7641.7
ptw_eco3,bench_storm_start_ns,1494.1
ptw_eco3,cell_area_um2,15088.6
ptw_eco3,core_area_um2,43920.1
ptw_eco3,core_aspect,1.4
ptw_eco3,die_area_um2,45775.1
ptw_eco3,excepted_endpoints,12968
ptw_eco3,exceptions,50
ptw_eco3,hold_slack_ns,0.011588
ptw_eco3,max_delays_ns,54.851
ptw_eco3,period_ns,0.851
ptw_eco3,power_mw,145.667
ptw_eco3,setup_slack_ns,0.030608
ptw_eco3,synth_cells,84268
ptw_eco3,timed_endpoints,158399
ptw_eco3,wire_length_um,1.09282e+06
ptw_release14,bench_bist_end_ns,2519.3
ptw_release14,bench_bist_start_ns,367.3
ptw_release14,bench_hit_interval,2
ptw_release14,bench_hit_latency,9
ptw_release14,bench_storm_end_ns,7615.3
ptw_release14,bench_storm_start_ns,1556.2
ptw_release14,cell_area_um2,15262.4
ptw_release14,core_area_um2,43920.1
ptw_release14,core_aspect,1.4
ptw_release14,die_area_um2,45775.1
ptw_release14,excepted_endpoints,12972
ptw_release14,exceptions,50
ptw_release14,hold_slack_ns,0.003912
ptw_release14,max_delays_ns,54.851
ptw_release14,period_ns,0.851
ptw_release14,power_mw,146.201
ptw_release14,setup_slack_ns,0.039534
ptw_release14,synth_cells,84783
ptw_release14,timed_endpoints,159123
ptw_release14,wire_length_um,1.13928e+06
