name,figure,value
lif,bench_latency_cycles,9
lif,bench_lookup_rate_pct,100
lif,bench_power_from_ns,35412.5
lif,bench_power_to_ns,35457.5
lif,bench_virus_window_cycles,45
lif,cell_area_um2,7939.41
lif,core_area_um2,30583.6
lif,die_area_um2,31661.3
lif,excepted_endpoints,336
lif,exceptions,9
lif,hold_slack_ns,0.010098
lif,max_delays_ns,1
lif,period_ns,1
lif,power_mw,102.03
lif,setup_slack_ns,0.078876
lif,synth_cells,34127
lif,timed_endpoints,59634
lif,wire_length_um,364898
