# the idle stretch of the workload run, lanes parked and clocks running, for the idle power share
include = ["signoff/orford_rdo_g1250.limits.toml", "signoff/orford_rdo.bumps.toml", "signoff/orford_rdo.common.toml", "signoff/orford_rdo_g1250.files.toml"]
name = "orford_rdo_g1250-idle"

[power]
workload = "test=workload,period_ns=0.800"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
