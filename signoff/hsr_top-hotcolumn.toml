# Reconciler top with one column fully busy, for power and IR drop with the hot-column run's activity
include = ["signoff/hsr_top.toml", "signoff/hsr_top-hotcolumn.tile.toml"]

# Every tile is given the power of the tile's own hot-column run, although
# only u_tile2 and u_tile6 are that busy. This overstates the idle tiles'
# current, so the drop is a bound.
[power]
workload = "test=hotcolumn"
