# Reconciler top with the metal-only ECO prebin: a quad before the first bin
# start after reset is outside the bin
include = ["signoff/hsr_top.limits.toml", "signoff/hsr_top.bumps.toml"]
design = "eco/prebin/design.json"

# The four shift clocks share one period and stand 1 ns apart
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[vars]
build = "build"
# Core clock period in ps; make signoff passes the build's CORE_PERIOD_PS
core_period_ps = "833.3"

[files]
synth = "$build/eco/prebin/synth/hsr_top.v"
def = "$build/eco/prebin/pnr/9_final.def"
gds = "$build/eco/prebin/gds/hsr_top.gds"

# Modes
# Setup binds at SS and hold at FF. TT gives the typical figures.
[[mode]]
name = "func"
sdc = ["constraints/hsr_top.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/hsr_top.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }
corners = ["SS", "FF"]

[[mode]]
name = "capture"
sdc = ["constraints/hsr_top.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }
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
# along each strap piece, as the power grid stage writes them to bumps.toml
# beside the top's database. make signoff copies them into
# signoff/hsr_top.bumps.toml before the top's runs, and the rebuilt check
# holds that file equal to the build's copy.
[[rebuilt]]
committed = "signoff/hsr_top.bumps.toml"
built = "$build/figures/hsr_top.bumps.toml"

# The shift, shift-after-traffic and hot-column runs of the top give each
# tile the power of the tile's own run in that activity, written the same way.
[[rebuilt]]
committed = "signoff/hsr_top-shift.tile.toml"
built = "$build/figures/hsr_top-shift.tile.toml"

[[rebuilt]]
committed = "signoff/hsr_top-shifttraffic.tile.toml"
built = "$build/figures/hsr_top-shifttraffic.tile.toml"

[[rebuilt]]
committed = "signoff/hsr_top-hotcolumn.tile.toml"
built = "$build/figures/hsr_top-hotcolumn.tile.toml"

# Chain description
# doc/scan_chains_top_prebin.rst is written from the ECO's final database by
# scripts/chain_description.tcl, which make handoff runs into the build.
[[rebuilt]]
committed = "doc/scan_chains_top_prebin.rst"
built = "$build/handoff/hsr_top/scan/scan_chains_top.rst"

# Metal-only ECO
# The ECO starts from the base's final database and may change only the
# routing layers that are not listed.
[frozen]
start = "$build/hsr_top/pnr/9_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_20_flop"]
reason = "the spare flop that holds origin_valid joins the column-0 clock tree, on the leaf nearest to it, in place of its tie"
