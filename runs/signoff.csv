name,figure,value
hsr_tile,bench_quad_rate,2
hsr_tile,bench_return_latency,11
hsr_tile,bench_return_rate,2
hsr_tile,bench_shift_from_ns,17.6
hsr_tile,bench_shift_to_ns,497.6
hsr_tile,cell_area_um2,3801.94
hsr_tile,core_area_um2,5896.39
hsr_tile,die_area_um2,6046.62
hsr_tile,excepted_endpoints,0
hsr_tile,exceptions,1
hsr_tile,hold_slack_ns,0.006593
hsr_tile,period_ns,0.8333
hsr_tile,power_mw,4.13916
hsr_tile,setup_slack_ns,0.026124
hsr_tile,synth_cells,18814
hsr_tile,timed_endpoints,36427
hsr_tile,wire_length_um,159068
hsr_top,bench_quad_rate,2
hsr_top,bench_return_latency,11
hsr_top,bench_return_rate,2
hsr_top,bench_shift_from_ns,17.6
hsr_top,bench_shift_to_ns,497.6
hsr_top,cell_area_um2,2986.58
hsr_top,core_area_um2,71104.7
hsr_top,die_area_um2,71667.3
hsr_top,excepted_endpoints,12
hsr_top,exceptions,5
hsr_top,hold_slack_ns,0.001631
hsr_top,max_delays_ns,0.8333
hsr_top,period_ns,0.8333
hsr_top,power_mw,44.1738
hsr_top,setup_slack_ns,0.028941
hsr_top,synth_cells,13440
hsr_top,timed_endpoints,39303
hsr_top,wire_length_um,282129
