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

# The tiles' scan inputs are tied low in the RTL and joined to the chains in
# the layout. A tile reads them only while its scan_en is high.
[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains, which enter every tile at its scan inputs, are stitched after placement"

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
report = "$build/signoff/hsr_tile/report.json"

# Supply
# The feed points lie on the M9 straps under each bump's 16 um pad, three
# along each strap piece. They are the ones the power grid stage writes to
# bumps.toml beside the top's database, and must follow it when the die
# changes.
[power]
sources.VDD = [
    ["M9", 14.432, 19.280], ["M9", 14.432, 23.280], ["M9", 14.432, 27.280],
    ["M9", 6.432, 19.280], ["M9", 6.432, 23.280], ["M9", 6.432, 27.280],
    ["M9", 110.432, 19.280], ["M9", 110.432, 23.280], ["M9", 110.432, 27.280],
    ["M9", 102.432, 19.280], ["M9", 102.432, 23.280], ["M9", 102.432, 27.280],
    ["M9", 214.432, 19.280], ["M9", 214.432, 23.280], ["M9", 214.432, 27.280],
    ["M9", 206.432, 19.280], ["M9", 206.432, 23.280], ["M9", 206.432, 27.280],
    ["M9", 310.432, 19.280], ["M9", 310.432, 23.280], ["M9", 310.432, 27.280],
    ["M9", 302.432, 19.280], ["M9", 302.432, 23.280], ["M9", 302.432, 27.280],
    ["M9", 62.432, 69.280], ["M9", 62.432, 73.280], ["M9", 62.432, 77.280],
    ["M9", 54.432, 69.280], ["M9", 54.432, 73.280], ["M9", 54.432, 77.280],
    ["M9", 158.432, 69.280], ["M9", 158.432, 73.280], ["M9", 158.432, 77.280],
    ["M9", 150.432, 69.280], ["M9", 150.432, 73.280], ["M9", 150.432, 77.280],
    ["M9", 262.432, 69.280], ["M9", 262.432, 73.280], ["M9", 262.432, 77.280],
    ["M9", 254.432, 69.280], ["M9", 254.432, 73.280], ["M9", 254.432, 77.280],
    ["M9", 358.432, 69.280], ["M9", 358.432, 73.280], ["M9", 358.432, 77.280],
    ["M9", 350.432, 69.280], ["M9", 350.432, 73.280], ["M9", 350.432, 77.280],
    ["M9", 14.432, 119.280], ["M9", 14.432, 123.280], ["M9", 14.432, 127.280],
    ["M9", 6.432, 119.280], ["M9", 6.432, 123.280], ["M9", 6.432, 127.280],
    ["M9", 110.432, 119.280], ["M9", 110.432, 123.280], ["M9", 110.432, 127.280],
    ["M9", 102.432, 119.280], ["M9", 102.432, 123.280], ["M9", 102.432, 127.280],
    ["M9", 214.432, 119.280], ["M9", 214.432, 123.280], ["M9", 214.432, 127.280],
    ["M9", 206.432, 119.280], ["M9", 206.432, 123.280], ["M9", 206.432, 127.280],
    ["M9", 310.432, 119.280], ["M9", 310.432, 123.280], ["M9", 310.432, 127.280],
    ["M9", 302.432, 119.280], ["M9", 302.432, 123.280], ["M9", 302.432, 127.280],
    ["M9", 62.432, 169.280], ["M9", 62.432, 173.280], ["M9", 62.432, 177.280],
    ["M9", 54.432, 169.280], ["M9", 54.432, 173.280], ["M9", 54.432, 177.280],
    ["M9", 158.432, 169.280], ["M9", 158.432, 173.280], ["M9", 158.432, 177.280],
    ["M9", 150.432, 169.280], ["M9", 150.432, 173.280], ["M9", 150.432, 177.280],
    ["M9", 262.432, 169.280], ["M9", 262.432, 173.280], ["M9", 262.432, 177.280],
    ["M9", 254.432, 169.280], ["M9", 254.432, 173.280], ["M9", 254.432, 177.280],
    ["M9", 358.432, 169.280], ["M9", 358.432, 173.280], ["M9", 358.432, 177.280],
    ["M9", 350.432, 169.280], ["M9", 350.432, 173.280], ["M9", 350.432, 177.280]
]
sources.VSS = [
    ["M9", 58.432, 19.280], ["M9", 58.432, 23.280], ["M9", 58.432, 27.280],
    ["M9", 50.432, 19.280], ["M9", 50.432, 23.280], ["M9", 50.432, 27.280],
    ["M9", 162.432, 19.280], ["M9", 162.432, 23.280], ["M9", 162.432, 27.280],
    ["M9", 154.432, 19.280], ["M9", 154.432, 23.280], ["M9", 154.432, 27.280],
    ["M9", 258.432, 19.280], ["M9", 258.432, 23.280], ["M9", 258.432, 27.280],
    ["M9", 250.432, 19.280], ["M9", 250.432, 23.280], ["M9", 250.432, 27.280],
    ["M9", 362.432, 19.280], ["M9", 362.432, 23.280], ["M9", 362.432, 27.280],
    ["M9", 354.432, 19.280], ["M9", 354.432, 23.280], ["M9", 354.432, 27.280],
    ["M9", 10.432, 69.280], ["M9", 10.432, 73.280], ["M9", 10.432, 77.280],
    ["M9", 2.432, 69.280], ["M9", 2.432, 73.280], ["M9", 2.432, 77.280],
    ["M9", 114.432, 69.280], ["M9", 114.432, 73.280], ["M9", 114.432, 77.280],
    ["M9", 106.432, 69.280], ["M9", 106.432, 73.280], ["M9", 106.432, 77.280],
    ["M9", 210.432, 69.280], ["M9", 210.432, 73.280], ["M9", 210.432, 77.280],
    ["M9", 202.432, 69.280], ["M9", 202.432, 73.280], ["M9", 202.432, 77.280],
    ["M9", 314.432, 69.280], ["M9", 314.432, 73.280], ["M9", 314.432, 77.280],
    ["M9", 306.432, 69.280], ["M9", 306.432, 73.280], ["M9", 306.432, 77.280],
    ["M9", 58.432, 119.280], ["M9", 58.432, 123.280], ["M9", 58.432, 127.280],
    ["M9", 50.432, 119.280], ["M9", 50.432, 123.280], ["M9", 50.432, 127.280],
    ["M9", 162.432, 119.280], ["M9", 162.432, 123.280], ["M9", 162.432, 127.280],
    ["M9", 154.432, 119.280], ["M9", 154.432, 123.280], ["M9", 154.432, 127.280],
    ["M9", 258.432, 119.280], ["M9", 258.432, 123.280], ["M9", 258.432, 127.280],
    ["M9", 250.432, 119.280], ["M9", 250.432, 123.280], ["M9", 250.432, 127.280],
    ["M9", 362.432, 119.280], ["M9", 362.432, 123.280], ["M9", 362.432, 127.280],
    ["M9", 354.432, 119.280], ["M9", 354.432, 123.280], ["M9", 354.432, 127.280],
    ["M9", 10.432, 169.280], ["M9", 10.432, 173.280], ["M9", 10.432, 177.280],
    ["M9", 2.432, 169.280], ["M9", 2.432, 173.280], ["M9", 2.432, 177.280],
    ["M9", 114.432, 169.280], ["M9", 114.432, 173.280], ["M9", 114.432, 177.280],
    ["M9", 106.432, 169.280], ["M9", 106.432, 173.280], ["M9", 106.432, 177.280],
    ["M9", 210.432, 169.280], ["M9", 210.432, 173.280], ["M9", 210.432, 177.280],
    ["M9", 202.432, 169.280], ["M9", 202.432, 173.280], ["M9", 202.432, 177.280],
    ["M9", 314.432, 169.280], ["M9", 314.432, 173.280], ["M9", 314.432, 177.280],
    ["M9", 306.432, 169.280], ["M9", 306.432, 173.280], ["M9", 306.432, 177.280]
]
