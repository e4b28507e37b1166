# Reconciler top with eight hsr_tile partitions
kind = "block"
kit = "asap7"

# Twice the estimate of 14,000 cells of the top's own
cells = 28000

# 3% per rail at 1.25 times the worst power is 2.4% at the workload's power,
# shared 0.5% in the tile and 1.9% at the top
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 1.2 GHz grade (release 1.1), which also meets the 1.125 GHz
# of the first release
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

# Four shift clocks, 250 MHz, rising 1 ns apart
[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# Rasterizer slots, both directions
[[timing.port]]
name = ["rast*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

# Depth-return slots, both directions
[[timing.port]]
name = ["ret*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Survivor slots, both directions
[[timing.port]]
name = ["surv*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Scan enable while shifting: it must settle everywhere before the next
# phase's edge, 1 ns after scan_clk0's
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 0.3]

# Every other port while shifting, 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Neighbours' drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Two quads and two returns accepted per cycle in the full-occupancy workload
[[goal]]
figure = "bench_quad_rate"
min = 2.0

[[goal]]
figure = "bench_return_rate"
min = 2.0

# Return port to survivor port, between transfer edges, with no contention:
# two top register stages ahead of the tile's input port, then 9 cycles
[[goal]]
figure = "bench_return_latency"
max = 11

# Die at RTL freeze, 364.608 x 196.560 um: two rows of four tiles on the
# spine, with the intake and merge ends
[[goal]]
figure = "die_area_um2"
max = 71668.0

# Workload power of the block at 833.3 ps, tiles included, at most 90% of
# release 1.1's 50.79 mW
[[goal]]
figure = "power_mw"
max = 45.7

# Cell area of the top's own cells at most 90% of release 1.1's 3,661.8 um2
[[goal]]
figure = "cell_area_um2"
max = 3300.0
