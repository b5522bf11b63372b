name,figure,value
icc,bench_latency_clocks,46
icc,bench_throughput_ppc,1
icc,cell_area_um2,10207
icc,core_area_um2,23197.4
icc,die_area_um2,24681
icc,excepted_endpoints,600
icc,exceptions,11
icc,hold_slack_ns,0.007085
icc,latency_spread_clocks,0
icc,max_delays_ns,0.84175
icc,period_ns,0.84175
icc,power_mw,23.5544
icc,setup_slack_ns,0.000222
icc,synth_cells,68058
icc,timed_endpoints,31410
icc,wire_length_um,338161
