name,figure,value
lif,bench_latency_cycles,9
lif,bench_lookup_rate_pct,100
lif,bench_power_from_ns,35401.4
lif,bench_power_to_ns,35449.4
lif,cell_area_um2,8689.78
lif,core_area_um2,30583.6
lif,die_area_um2,31661.3
lif,excepted_endpoints,336
lif,exceptions,9
lif,hold_slack_ns,0.009427
lif,max_delays_ns,1
lif,period_ns,1
lif,power_mw,102.991
lif,setup_slack_ns,0.115863
lif,synth_cells,34127
lif,timed_endpoints,58234
lif,wire_length_um,417301
