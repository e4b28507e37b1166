# Reconciler tile in scan shift, for power and IR drop with the shift run's activity
include = "signoff/hsr_tile.toml"

[power]
mode = "shift"
# The shift run holds clk low and runs the scan clocks at 4 ns, the
# period that the shift mode signs off. The top around the tile is RTL,
# which ties the tiles' scan inputs low, so the bench drives them with
# random data, for longer than a tile chain (638 cells) before the window.
workload = "test=shift +period_ns=4.0 +shift_fill=640 +shift_tile_chains"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
