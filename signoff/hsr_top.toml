# Reconciler top with its eight tiles, as built
include = "signoff/hsr_top.limits.toml"
design = "design.json"

# The four shift clocks share one period and stand 1 ns apart
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[vars]
build = "build"

[files]
synth = "$build/hsr_top/synth/hsr_top.v"
def = "$build/hsr_top/pnr/9_final.def"
gds = "$build/hsr_top/gds/hsr_top.gds"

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
# The views come from the routed tile, a Liberty file for each corner.
[[macro]]
name = "hsr_tile"
lef = "$build/hsr_tile/abstract/hsr_tile.lef"
gds = "$build/hsr_tile/gds/hsr_tile.gds"
lib = { slow = "$build/hsr_tile/abstract/hsr_tile_ss.lib", typical = "$build/hsr_tile/abstract/hsr_tile_tt.lib", fast = "$build/hsr_tile/abstract/hsr_tile_ff.lib" }

# Supply
# The feed points lie on the M9 straps under each bump's 16 um pad, three
# along each strap piece. They are the ones the power grid stage writes to
# bumps.toml beside the top's database, and must follow it when the die
# changes.
[power]
sources.VDD = [
    ["M9", 38.432, 44.280], ["M9", 38.432, 48.280], ["M9", 38.432, 52.280],
    ["M9", 30.432, 44.280], ["M9", 30.432, 48.280], ["M9", 30.432, 52.280],
    ["M9", 134.432, 44.280], ["M9", 134.432, 48.280], ["M9", 134.432, 52.280],
    ["M9", 126.432, 44.280], ["M9", 126.432, 48.280], ["M9", 126.432, 52.280],
    ["M9", 238.432, 44.280], ["M9", 238.432, 48.280], ["M9", 238.432, 52.280],
    ["M9", 230.432, 44.280], ["M9", 230.432, 48.280], ["M9", 230.432, 52.280],
    ["M9", 334.432, 44.280], ["M9", 334.432, 48.280], ["M9", 334.432, 52.280],
    ["M9", 326.432, 44.280], ["M9", 326.432, 48.280], ["M9", 326.432, 52.280],
    ["M9", 86.432, 94.280], ["M9", 86.432, 98.280], ["M9", 86.432, 102.280],
    ["M9", 78.432, 94.280], ["M9", 78.432, 98.280], ["M9", 78.432, 102.280],
    ["M9", 189.968, 94.280], ["M9", 189.968, 98.280], ["M9", 189.968, 102.280],
    ["M9", 182.432, 94.280], ["M9", 182.432, 98.280], ["M9", 182.432, 102.280],
    ["M9", 174.768, 94.280], ["M9", 174.768, 98.280], ["M9", 174.768, 102.280],
    ["M9", 286.432, 94.280], ["M9", 286.432, 98.280], ["M9", 286.432, 102.280],
    ["M9", 278.432, 94.280], ["M9", 278.432, 98.280], ["M9", 278.432, 102.280],
    ["M9", 38.432, 144.280], ["M9", 38.432, 148.280], ["M9", 38.432, 152.280],
    ["M9", 30.432, 144.280], ["M9", 30.432, 148.280], ["M9", 30.432, 152.280],
    ["M9", 134.432, 144.280], ["M9", 134.432, 148.280], ["M9", 134.432, 152.280],
    ["M9", 126.432, 144.280], ["M9", 126.432, 148.280], ["M9", 126.432, 152.280],
    ["M9", 238.432, 144.280], ["M9", 238.432, 148.280], ["M9", 238.432, 152.280],
    ["M9", 230.432, 144.280], ["M9", 230.432, 148.280], ["M9", 230.432, 152.280],
    ["M9", 334.432, 144.280], ["M9", 334.432, 148.280], ["M9", 334.432, 152.280],
    ["M9", 326.432, 144.280], ["M9", 326.432, 148.280], ["M9", 326.432, 152.280]
]
sources.VSS = [
    ["M9", 89.968, 44.280], ["M9", 89.968, 48.280], ["M9", 89.968, 52.280],
    ["M9", 82.432, 44.280], ["M9", 82.432, 48.280], ["M9", 82.432, 52.280],
    ["M9", 74.768, 44.280], ["M9", 74.768, 48.280], ["M9", 74.768, 52.280],
    ["M9", 186.432, 44.280], ["M9", 186.432, 48.280], ["M9", 186.432, 52.280],
    ["M9", 178.432, 44.280], ["M9", 178.432, 48.280], ["M9", 178.432, 52.280],
    ["M9", 289.968, 44.280], ["M9", 289.968, 48.280], ["M9", 289.968, 52.280],
    ["M9", 282.432, 44.280], ["M9", 282.432, 48.280], ["M9", 282.432, 52.280],
    ["M9", 274.768, 44.280], ["M9", 274.768, 48.280], ["M9", 274.768, 52.280],
    ["M9", 34.432, 94.280], ["M9", 34.432, 98.280], ["M9", 34.432, 102.280],
    ["M9", 26.432, 94.280], ["M9", 26.432, 98.280], ["M9", 26.432, 102.280],
    ["M9", 138.432, 94.280], ["M9", 138.432, 98.280], ["M9", 138.432, 102.280],
    ["M9", 130.432, 94.280], ["M9", 130.432, 98.280], ["M9", 130.432, 102.280],
    ["M9", 234.432, 94.280], ["M9", 234.432, 98.280], ["M9", 234.432, 102.280],
    ["M9", 226.432, 94.280], ["M9", 226.432, 98.280], ["M9", 226.432, 102.280],
    ["M9", 338.432, 94.280], ["M9", 338.432, 98.280], ["M9", 338.432, 102.280],
    ["M9", 330.432, 94.280], ["M9", 330.432, 98.280], ["M9", 330.432, 102.280],
    ["M9", 89.968, 144.280], ["M9", 89.968, 148.280], ["M9", 89.968, 152.280],
    ["M9", 82.432, 144.280], ["M9", 82.432, 148.280], ["M9", 82.432, 152.280],
    ["M9", 74.768, 144.280], ["M9", 74.768, 148.280], ["M9", 74.768, 152.280],
    ["M9", 186.432, 144.280], ["M9", 186.432, 148.280], ["M9", 186.432, 152.280],
    ["M9", 178.432, 144.280], ["M9", 178.432, 148.280], ["M9", 178.432, 152.280],
    ["M9", 289.968, 144.280], ["M9", 289.968, 148.280], ["M9", 289.968, 152.280],
    ["M9", 282.432, 144.280], ["M9", 282.432, 148.280], ["M9", 282.432, 152.280],
    ["M9", 274.768, 144.280], ["M9", 274.768, 148.280], ["M9", 274.768, 152.280]
]
