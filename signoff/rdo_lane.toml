include = "signoff/rdo_lane.limits.toml"
design = "designs/rdo_lane.json"

[files]
synth = "build/rdo_lane/synth/rdo_lane.v"
def = "build/rdo_lane/final.def"
gds = "build/rdo_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdo_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdo_lane.shift.sdc"]

# port budgets, second set (constraints/rdo_lane.budget_v2.tcl), as shares of each clock's period; a scan
# end takes the smaller share of its chain's clock, since chain 11 runs on ring_clk
[[timing.port]]
name = "feed_*"
input_pct = [0, 45]

[[timing.port]]
name = "rst_n"
input_pct = [0, 45]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 25]

[[timing.port]]
name = "rec_*"
output_pct = [0, 58]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 58]

[[timing.port]]
name = "ring_in_*"
input_pct = [0, 25]

[[timing.port]]
name = "ring_rst_n"
input_pct = [0, 25]

[[timing.port]]
name = "ring_out_*"
output_pct = [0, 80]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request*", "u_ring_node.acknowledge*", "ring_reset*"]
modes = ["func"]
reason = "table write request, its acknowledge and the registered ring reset, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_address*", "u_ring_node.held_data*"]
modes = ["func"]
reason = "held table write, taken on clk only after the synchronized request"
