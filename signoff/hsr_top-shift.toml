# Reconciler top in scan shift, for power and IR drop with the shift run's activity
include = ["signoff/hsr_top.toml", "signoff/hsr_top-shift.tile.toml"]

# Each tile draws the power of the tile's own shift run, in place of its
# functional power.
[power]
mode = "shift"
# The shift run holds clk low and runs the scan clocks at 4 ns, the
# period that the shift mode signs off. As in the tile's run, the window
# shifts the reset state, which toggles the most flops per shift cycle
# that the bench can make, so the figure is the bound.
workload = "test=shift +period_ns=4.0"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
