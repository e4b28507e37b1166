# Reconciler top in scan shift after traffic, for power and IR drop beside the bound of hsr_top-shift
include = ["signoff/hsr_top.toml", "signoff/hsr_top-shifttraffic.tile.toml"]

# Each tile draws the power of the tile's own run after traffic.
[power]
mode = "shift"
# The tiles are simulated as their RTL here, whose scan outputs are tied
# low, so random data from scan_in would reach only the top's registers of
# column 0. The run sends 300 random quad pairs first, and the window
# shifts the data that they left in the top's registers.
workload = "test=shift +period_ns=4.0 +shift_traffic=300"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
