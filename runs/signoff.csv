name,figure,value
hsr_tile,bench_quad_rate,2
hsr_tile,bench_return_latency,11
hsr_tile,bench_return_rate,2
hsr_tile,bench_shift_from_ns,17.6
hsr_tile,bench_shift_to_ns,497.6
hsr_tile,cell_area_um2,3825.97
hsr_tile,core_area_um2,5896.39
hsr_tile,die_area_um2,6046.62
hsr_tile,excepted_endpoints,0
hsr_tile,exceptions,1
hsr_tile,hold_slack_ns,0.006599
hsr_tile,period_ns,0.8333
hsr_tile,power_mw,4.13962
hsr_tile,setup_slack_ns,0.026108
hsr_tile,synth_cells,18814
hsr_tile,timed_endpoints,36427
hsr_tile,wire_length_um,159205
hsr_top,bench_quad_rate,2
hsr_top,bench_return_latency,11
hsr_top,bench_return_rate,2
hsr_top,bench_shift_from_ns,17.6
hsr_top,bench_shift_to_ns,497.6
hsr_top,cell_area_um2,3022.62
hsr_top,core_area_um2,71104.7
hsr_top,die_area_um2,71667.3
hsr_top,excepted_endpoints,12
hsr_top,exceptions,5
hsr_top,hold_slack_ns,0.002247
hsr_top,max_delays_ns,0.8333
hsr_top,period_ns,0.8333
hsr_top,power_mw,44.1784
hsr_top,setup_slack_ns,0.030092
hsr_top,synth_cells,13440
hsr_top,timed_endpoints,39303
hsr_top,wire_length_um,282284
hsr_top-prebin,bench_quad_rate,2
hsr_top-prebin,bench_return_latency,11
hsr_top-prebin,bench_return_rate,2
hsr_top-prebin,bench_shift_from_ns,17.6
hsr_top-prebin,bench_shift_to_ns,497.6
hsr_top-prebin,cell_area_um2,3022.62
hsr_top-prebin,core_area_um2,71104.7
hsr_top-prebin,die_area_um2,71667.3
hsr_top-prebin,excepted_endpoints,12
hsr_top-prebin,exceptions,5
hsr_top-prebin,hold_slack_ns,0.001025
hsr_top-prebin,max_delays_ns,0.8333
hsr_top-prebin,period_ns,0.8333
hsr_top-prebin,power_mw,44.1812
hsr_top-prebin,setup_slack_ns,0.030571
hsr_top-prebin,synth_cells,13395
hsr_top-prebin,timed_endpoints,39310
hsr_top-prebin,wire_length_um,282348
