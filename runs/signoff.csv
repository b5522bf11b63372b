name,figure,value
icc,bench_latency_clocks,46
icc,bench_throughput_ppc,1
icc,cell_area_um2,9916.12
icc,core_area_um2,22168.6
icc,die_area_um2,23619.6
icc,excepted_endpoints,600
icc,exceptions,11
icc,hold_slack_ns,0.003563
icc,latency_spread_clocks,0
icc,max_delays_ns,0.84175
icc,period_ns,0.84175
icc,power_mw,23.5671
icc,setup_slack_ns,0.008954
icc,synth_cells,67491
icc,timed_endpoints,31382
icc,wire_length_um,329996
icc-clamp,bench_latency_clocks,46
icc-clamp,bench_throughput_ppc,1
icc-clamp,cell_area_um2,10036.6
icc-clamp,core_area_um2,22168.6
icc-clamp,die_area_um2,23619.6
icc-clamp,excepted_endpoints,600
icc-clamp,exceptions,11
icc-clamp,hold_slack_ns,6.3e-05
icc-clamp,latency_clocks,46
icc-clamp,latency_spread_clocks,0
icc-clamp,max_delays_ns,0.84175
icc-clamp,period_ns,0.84175
icc-clamp,power_mw,23.5973
icc-clamp,setup_slack_ns,0.004554
icc-clamp,synth_cells,72038
icc-clamp,throughput_ppc,1
icc-clamp,timed_endpoints,31738
icc-clamp,wire_length_um,345290
icc-compact,bench_latency_clocks,46
icc-compact,bench_throughput_ppc,1
icc-compact,cell_area_um2,9861.97
icc-compact,core_area_um2,19222.3
icc-compact,die_area_um2,20575.3
icc-compact,excepted_endpoints,600
icc-compact,exceptions,11
icc-compact,hold_slack_ns,0.005707
icc-compact,latency_clocks,46
icc-compact,latency_spread_clocks,0
icc-compact,max_delays_ns,0.84175
icc-compact,period_ns,0.84175
icc-compact,power_mw,23.5172
icc-compact,setup_slack_ns,0.022592
icc-compact,synth_cells,72038
icc-compact,throughput_ppc,1
icc-compact,timed_endpoints,31738
icc-compact,wire_length_um,294382
