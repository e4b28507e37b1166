# Reconciler tile, as built
include = "signoff/hsr_tile.limits.toml"
design = "designs/hsr_tile.json"

[vars]
build = "build"
# Core clock period in ps; make signoff passes the build's CORE_PERIOD_PS
core_period_ps = "833.3"

[files]
synth = "$build/hsr_tile/synth/hsr_tile.v"
def = "$build/hsr_tile/pnr/9_final.def"
gds = "$build/hsr_tile/gds/hsr_tile.gds"

# Modes
# Setup binds at SS and hold at FF. TT gives the typical figures.
[[mode]]
name = "func"
sdc = ["constraints/hsr_tile.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/hsr_tile.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }
corners = ["SS", "FF"]

[[mode]]
name = "capture"
sdc = ["constraints/hsr_tile.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }
corners = ["SS", "FF"]

# Port budgets of the tile
# Quads, returns and the reset come from spine registers beside the tile;
# results go to the merge at the east end, credits come back through a spine
# register. Each side gets 40% of the period outside the tile.
[[timing.port]]
name = ["quad_*", "ret_*", "res_*", "rst"]
modes = ["func", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan enable in shift is launched 1 ns before column 0's next edge, and
# 0.6 ns of that are spent outside the tile.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan ports carry data only while shifting. In the other modes they get a
# nominal 10% of the period outside, only so that the chain ends stay timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains with their lockup latches are stitched after placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "each of the eight chains ends in a lockup latch (DLLx1) that holds its last bit for the next column's later shift phase"

# Reset
# rst comes from a register in the spine and is timed like the other inputs,
# so the tile has no crossing to list.

# Chain description
# doc/scan_chains_tile.rst is written from the final database by
# scripts/chain_description.tcl, which make handoff runs into the build.
[[rebuilt]]
committed = "doc/scan_chains_tile.rst"
built = "$build/handoff/hsr_tile/scan/scan_chains_tile.rst"
