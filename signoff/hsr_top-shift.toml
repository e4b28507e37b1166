# Reconciler top in scan shift, for power and IR drop with the shift run's activity
include = ["signoff/hsr_top.toml", "signoff/hsr_top-shift.tile.toml"]

# Each tile draws the power of the tile's own shift run, in place of its
# functional power.
[power]
mode = "shift"
# The shift run holds clk low and runs the scan clocks at 4 ns, the
# period that the shift mode signs off. Random data is shifted through the
# longest chain (2,844 cells) before the window opens.
workload = "test=shift +period_ns=4.0 +shift_fill=2848"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
