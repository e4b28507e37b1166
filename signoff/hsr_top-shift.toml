# Reconciler top in scan shift, for power and IR drop with the shift run's activity
include = ["signoff/hsr_top.toml", "signoff/hsr_top-shift.tile.toml"]

# Each tile draws the power of the tile's own shift run, in place of its
# functional power.
[power]
mode = "shift"
# The shift run holds clk low and runs the scan clocks at 4 ns, the
# period that the shift mode signs off. The tiles are simulated as their
# RTL here, whose scan outputs are tied low, so random data from scan_in
# would reach only column 0. The run therefore sends random traffic first,
# as the tile's run does, and the window shifts the data that it left in
# the top's registers.
workload = "test=shift +period_ns=4.0 +shift_traffic=300"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
