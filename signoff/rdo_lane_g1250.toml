include = ["signoff/rdo_lane_g1250.limits.toml", "signoff/rdo_lane.common.toml", "signoff/rdo_lane_g1250.files.toml"]

# full load: the stream run from its first feed beat until its last record has left, after the table load
# and before the idle stretch
[power]
workload = "test=stream,period_ns=0.800"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
