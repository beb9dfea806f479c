name,figure,value
cqd_bank,bench_completions_per_cycle,3.732
cqd_bank,bench_idle_latency_cycles,13
cqd_bank,bench_mbist_cycles,2565
cqd_bank,bench_storm_completions_per_cycle,3.674
cqd_bank,cell_area_um2,12422.9
cqd_bank,core_area_um2,24030.6
cqd_bank,die_area_um2,24030.6
cqd_bank,excepted_endpoints,504
cqd_bank,exceptions,5
cqd_bank,hold_slack_ns,0.011302
cqd_bank,max_delays_ns,11
cqd_bank,period_ns,1
cqd_bank,power_mw,93.4866
cqd_bank,setup_slack_ns,0.044401
cqd_bank,synth_cells,49955
cqd_bank,timed_endpoints,128535
cqd_bank,wire_length_um,568767
cqd_lane,bench_completions_per_cycle,3.732
cqd_lane,bench_idle_latency_cycles,13
cqd_lane,bench_mbist_cycles,2565
cqd_lane,bench_storm_completions_per_cycle,3.674
cqd_lane,cell_area_um2,4384.34
cqd_lane,core_area_um2,7492.84
cqd_lane,die_area_um2,7492.84
cqd_lane,excepted_endpoints,498
cqd_lane,exceptions,5
cqd_lane,hold_slack_ns,0.011676
cqd_lane,max_delays_ns,11
cqd_lane,period_ns,1
cqd_lane,power_mw,33.834
cqd_lane,setup_slack_ns,0.073957
cqd_lane,synth_cells,24346
cqd_lane,timed_endpoints,35092
cqd_lane,wire_length_um,176545
cqd_top,bench_alloc_stress_records,65920
cqd_top,bench_completions_per_cycle,3.732
cqd_top,bench_fairness_cross_worst_spread,1
cqd_top,bench_fairness_cross_worst_wait,1
cqd_top,bench_fairness_worst_spread,0
cqd_top,bench_fairness_worst_wait,1
cqd_top,bench_idle_latency_cycles,13
cqd_top,bench_mbist_cycles,2565
cqd_top,bench_paired_completions_per_cycle,3.673
cqd_top,bench_starve_cross_worst_latency,16
cqd_top,bench_starve_cross_worst_others,16
cqd_top,bench_starve_idle_worst_latency,15
cqd_top,bench_storm_completions_per_cycle,3.674
cqd_top,cell_area_um2,1447.02
cqd_top,core_area_um2,11948.6
cqd_top,die_area_um2,72699.4
cqd_top,excepted_endpoints,1056
cqd_top,exceptions,12
cqd_top,hold_slack_ns,0.012656
cqd_top,max_delays_ns,11
cqd_top,multicycles,3
cqd_top,period_ns,1
cqd_top,power_mw,233.214
cqd_top,setup_slack_ns,0.078801
cqd_top,synth_cells,6537
cqd_top,timed_endpoints,16690
cqd_top,wire_length_um,197289
