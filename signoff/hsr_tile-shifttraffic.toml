# Reconciler tile in scan shift after traffic, for power and IR drop beside the bound of hsr_tile-shift
include = "signoff/hsr_tile.toml"

[power]
mode = "shift"
# The run first sends 300 random quad pairs, and the window shifts the
# data that they left in the flops, a typical shift rather than the most.
workload = "test=shift +period_ns=4.0 +shift_traffic=300"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
