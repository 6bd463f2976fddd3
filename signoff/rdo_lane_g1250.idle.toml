# the idle stretch of the workload run, lane parked and both clocks running, for the idle power share
include = ["signoff/rdo_lane_g1250.limits.toml", "signoff/rdo_lane.common.toml", "signoff/rdo_lane_g1250.files.toml"]
name = "rdo_lane_g1250-idle"

[power]
workload = "test=stream,period_ns=0.800"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
