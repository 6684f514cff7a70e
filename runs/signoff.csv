name,figure,value
lif,bench_latency_cycles,9
lif,bench_lookup_rate_pct,100
lif,bench_power_from_ns,35412.5
lif,bench_power_to_ns,35457.5
lif,bench_virus_window_cycles,45
lif,cell_area_um2,8127.94
lif,cell_power_mw,17.3737
lif,core_area_um2,30583.6
lif,die_area_um2,31661.3
lif,excepted_endpoints,336
lif,exceptions,9
lif,hold_slack_ns,0.010062
lif,max_delays_ns,1
lif,period_ns,1
lif,power_mw,102.461
lif,setup_slack_ns,0.254479
lif,synth_cells,34292
lif,timed_endpoints,59792
lif,wire_length_um,372491
lif_13,bench_latency_cycles,9
lif_13,bench_lookup_rate_pct,100
lif_13,bench_power_from_ns,35412.5
lif_13,bench_power_to_ns,35457.5
lif_13,bench_virus_window_cycles,45
lif_13,cell_area_um2,8068.03
lif_13,cell_power_mw,17.002
lif_13,core_area_um2,30583.6
lif_13,die_area_um2,31661.3
lif_13,excepted_endpoints,336
lif_13,exceptions,9
lif_13,hold_slack_ns,0.009978
lif_13,max_delays_ns,1
lif_13,period_ns,1
lif_13,power_mw,102.11
lif_13,setup_slack_ns,0.07849
lif_13,synth_cells,34258
lif_13,timed_endpoints,59794
lif_13,wire_length_um,368814
lif_d,bench_latency_cycles,9
lif_d,bench_lookup_rate_pct,100
lif_d,bench_placement_2048_stash_max,45
lif_d,bench_placement_2048_stash_seed1,28
lif_d,bench_placement_2048_stash_seed2,36
lif_d,bench_placement_2048_stash_seed3,38
lif_d,bench_placement_2048_stash_seed4,36
lif_d,bench_placement_2048_stash_seed5,40
lif_d,bench_placement_2048_stash_seed6,36
lif_d,bench_placement_2048_stash_seed7,26
lif_d,bench_placement_2048_stash_seed8,45
lif_d,bench_placement_commit_stash,61
lif_d,bench_power_from_ns,35412.5
lif_d,bench_power_to_ns,35457.5
lif_d,bench_virus_window_cycles,45
lif_d,cell_area_um2,8435.05
lif_d,cell_power_mw,19.9226
lif_d,core_area_um2,35292.9
lif_d,die_area_um2,36450
lif_d,excepted_endpoints,336
lif_d,exceptions,9
lif_d,hold_slack_ns,0.010024
lif_d,max_delays_ns,1
lif_d,period_ns,1
lif_d,power_mw,108.957
lif_d,setup_slack_ns,0.096951
lif_d,synth_cells,35447
lif_d,timed_endpoints,61644
lif_d,wire_length_um,452895
lif_eco,bench_latency_cycles,9
lif_eco,bench_lookup_rate_pct,100
lif_eco,bench_power_from_ns,35412.5
lif_eco,bench_power_to_ns,35457.5
lif_eco,bench_virus_window_cycles,45
lif_eco,cell_area_um2,8068.03
lif_eco,cell_power_mw,16.998
lif_eco,core_area_um2,30583.6
lif_eco,die_area_um2,31661.3
lif_eco,excepted_endpoints,336
lif_eco,exceptions,9
lif_eco,hold_slack_ns,0.010106
lif_eco,max_delays_ns,1
lif_eco,period_ns,1
lif_eco,power_mw,102.106
lif_eco,setup_slack_ns,0.078499
lif_eco,synth_cells,34387
lif_eco,timed_endpoints,59790
lif_eco,wire_length_um,368620
lif_fast,bench_latency_cycles,9
lif_fast,bench_lookup_rate_pct,100
lif_fast,bench_power_from_ns,35381.2
lif_fast,bench_power_to_ns,35418.7
lif_fast,bench_virus_window_cycles,45
lif_fast,cell_area_um2,8127.94
lif_fast,cell_power_mw,20.5681
lif_fast,core_area_um2,30583.6
lif_fast,die_area_um2,31661.3
lif_fast,excepted_endpoints,336
lif_fast,exceptions,9
lif_fast,hold_slack_ns,0.010062
lif_fast,max_delays_ns,0.833
lif_fast,period_ns,0.833
lif_fast,power_mw,121.659
lif_fast,setup_slack_ns,0.087479
lif_fast,synth_cells,34292
lif_fast,timed_endpoints,59792
lif_fast,wire_length_um,372491
lif_q,bench_latency_cycles,9
lif_q,bench_lookup_rate_pct,100
lif_q,bench_power_from_ns,35412.5
lif_q,bench_power_to_ns,35457.5
lif_q,bench_virus_window_cycles,45
lif_q,cell_area_um2,8099.47
lif_q,cell_power_mw,17.3299
lif_q,core_area_um2,30704.4
lif_q,die_area_um2,31851.5
lif_q,excepted_endpoints,336
lif_q,exceptions,9
lif_q,hold_slack_ns,0.010119
lif_q,max_delays_ns,1
lif_q,period_ns,1
lif_q,power_mw,102.306
lif_q,setup_slack_ns,0.178652
lif_q,synth_cells,34292
lif_q,timed_endpoints,59780
lif_q,wire_length_um,361076
