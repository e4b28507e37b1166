# Reconciler tile in scan shift, for power and IR drop with the shift run's activity
include = "signoff/hsr_tile.toml"

[power]
mode = "shift"
# The shift run holds clk low and runs the scan clocks at 4 ns, the
# period that the shift mode signs off. Every scan flop inverts on its
# scan path, so the reset state, which holds one value along each chain,
# toggles more flops per shift cycle than any data that the bench can
# leave in them. This window therefore gives the bound on shift power, and
# hsr_tile-shifttraffic gives the figure after traffic.
workload = "test=shift +period_ns=4.0"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
