# Reconciler top with its eight tiles, as built
include = "signoff/hsr_top.limits.toml"
design = "design.json"

# The four shift clocks share one period and stand 1 ns apart
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[vars]
build = "build"

[files]
synth = "$build/hsr_top/synth/hsr_top.v"

# Modes
# Setup binds at SS and hold at FF. TT gives the typical figures.
[[mode]]
name = "func"
sdc = ["constraints/hsr_top.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/hsr_top.sdc"]
corners = ["SS", "FF"]

[[mode]]
name = "capture"
sdc = ["constraints/hsr_top.sdc"]
corners = ["SS", "FF"]

# Scan
# Scan ports carry data only while shifting. In the other modes they get a
# nominal 10% of the period outside, only so that the chain ends stay timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains are stitched after placement"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through the two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "the synchronizer's flops have asynchronous clears, which no scan flop has, so they stay out of the chains and rst_n still reaches only them"

# Tiles
[[macro]]
name = "hsr_tile"
