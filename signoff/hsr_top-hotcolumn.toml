# Reconciler top with one column fully busy, for power and IR drop with the hot-column run's activity
include = "signoff/hsr_top.toml"

[power]
workload = "test=hotcolumn"
