# the idle stretch of the workload run, lane parked and both clocks running, for the idle power share
include = ["signoff/rdo_lane.limits.toml", "signoff/rdo_lane.common.toml", "signoff/rdo_lane.files.toml"]
name = "rdo_lane-idle"

[power]
workload = "test=stream"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
