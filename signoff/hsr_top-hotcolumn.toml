# Reconciler top with one column fully busy, for power and IR drop with the hot-column run's activity
include = "signoff/hsr_top.toml"

[power]
workload = "test=hotcolumn"

# Every tile is given the power of a hot-column tile, from the tile's own
# hot-column run (8.64 mW on the routed tile of commit b9f915c), although
# only u_tile2 and u_tile6 are that busy. This
# overstates the idle tiles' current, so the drop is a bound.
macro_mw.hsr_tile = 8.64
