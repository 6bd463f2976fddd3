include = ["signoff/orford_rdo_g1250.limits.toml", "signoff/orford_rdo.bumps.toml", "signoff/orford_rdo.common.toml", "signoff/orford_rdo_g1250.files.toml"]

# full load: the workload's stream of blocks, after the table load and before the idle stretch
[power]
workload = "test=workload,period_ns=0.800"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
