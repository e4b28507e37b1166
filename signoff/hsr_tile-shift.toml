# Reconciler tile in scan shift, for power and IR drop with the shift run's activity
include = "signoff/hsr_tile.toml"

[power]
mode = "shift"
# The shift run holds clk low and runs the scan clocks at 4 ns, the
# period that the shift mode signs off. The top around the tile is RTL,
# which ties the tiles' scan inputs low, so the run first sends random
# traffic, and the window shifts the data that it left in the flops.
workload = "test=shift +period_ns=4.0 +shift_traffic=300"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
