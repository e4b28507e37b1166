# Reconciler tile, hardened eight times under hsr_top
kind = "block"
kit = "asap7"

# Twice the estimate of 27,000 cells
cells = 54000

# 3% per rail at 1.25 times the worst power is 2.4% at the workload's power,
# shared 0.5% in the tile and 1.9% at the top
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, 1.2 GHz grade (release 1.1), which also meets the 1.125 GHz
# of the first release
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

# Shift clock of the tile's column, 250 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze, 77.76 x 77.76 um, which is 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6047.0

# Workload power at 833.3 ps at most 90% of release 1.1's 4.62 mW
[[goal]]
figure = "power_mw"
max = 4.16
