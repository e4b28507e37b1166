# Reconciler top in scan shift, for power and IR drop with the shift run's activity
include = "signoff/hsr_top.toml"

[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
