# Reconciler tile at its busiest, for power and IR drop with the hot-column run's activity
# The tile under test is u_tile2, which the hot-column run gives one quad and
# one return in every cycle, four times the share of the spread workload.
include = "signoff/hsr_tile.toml"

[power]
workload = "test=hotcolumn"
