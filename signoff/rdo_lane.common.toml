# the lane's settings that both speed grades share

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
