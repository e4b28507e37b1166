# Reconciler top in scan shift, for power and IR drop with the shift run's activity
include = "signoff/hsr_top.toml"

[power]
mode = "shift"
# The shift run holds clk low and runs the scan clocks at 4 ns, the
# period that the shift mode signs off.
workload = "test=shift +period_ns=4.0"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"

# Each tile draws its own shift power, from the tile's shift run (8.34 mW
# on the routed tile of commit b9f915c), in place of its functional power.
macro_mw.hsr_tile = 8.34
