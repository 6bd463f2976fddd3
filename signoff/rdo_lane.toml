include = ["signoff/rdo_lane.limits.toml", "signoff/rdo_lane.common.toml", "signoff/rdo_lane.files.toml"]

# full load: the stream run from its first feed beat until its last record has left, after the table load
# and before the idle stretch
[power]
workload = "test=stream"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
