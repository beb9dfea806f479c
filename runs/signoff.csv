name,figure,value
cqd_bank,bench_completions_per_cycle,3.658
cqd_bank,bench_idle_latency_cycles,13
cqd_bank,bench_mbist_cycles,2565
cqd_bank,bench_storm_completions_per_cycle,3.61
cqd_bank,cell_area_um2,11893.6
cqd_bank,core_area_um2,23909.3
cqd_bank,die_area_um2,23909.3
cqd_bank,excepted_endpoints,516
cqd_bank,exceptions,5
cqd_bank,hold_slack_ns,0.01104
cqd_bank,max_delays_ns,11
cqd_bank,period_ns,1
cqd_bank,power_mw,92.4337
cqd_bank,setup_slack_ns,0.064866
cqd_bank,synth_cells,49633
cqd_bank,timed_endpoints,127719
cqd_bank,wire_length_um,558624
cqd_lane,bench_completions_per_cycle,3.658
cqd_lane,bench_idle_latency_cycles,13
cqd_lane,bench_mbist_cycles,2565
cqd_lane,bench_storm_completions_per_cycle,3.61
cqd_lane,cell_area_um2,4366.62
cqd_lane,core_area_um2,7492.84
cqd_lane,die_area_um2,7492.84
cqd_lane,excepted_endpoints,510
cqd_lane,exceptions,5
cqd_lane,hold_slack_ns,0.012329
cqd_lane,max_delays_ns,11
cqd_lane,period_ns,1
cqd_lane,power_mw,33.706
cqd_lane,setup_slack_ns,0.082968
cqd_lane,synth_cells,24346
cqd_lane,timed_endpoints,35092
cqd_lane,wire_length_um,176617
cqd_top,bench_completions_per_cycle,3.658
cqd_top,bench_idle_latency_cycles,13
cqd_top,bench_mbist_cycles,2565
cqd_top,bench_storm_completions_per_cycle,3.61
cqd_top,cell_area_um2,1174.49
cqd_top,core_area_um2,11948.6
cqd_top,die_area_um2,72600.5
cqd_top,excepted_endpoints,1080
cqd_top,exceptions,12
cqd_top,hold_slack_ns,0.012204
cqd_top,max_delays_ns,11
cqd_top,multicycles,3
cqd_top,period_ns,1
cqd_top,power_mw,231.083
cqd_top,setup_slack_ns,0.114864
cqd_top,synth_cells,5225
cqd_top,timed_endpoints,15682
cqd_top,wire_length_um,190880
