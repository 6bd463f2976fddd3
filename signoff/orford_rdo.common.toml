# the top's settings that both speed grades share

# the functional budgets hold in shift mode too, and the scan ports share them
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.410]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.365]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[allow]]
what = "unread_input"
names = ["in_data[41]", "in_data[42]", "in_data[43]", "in_data[44]", "in_data[45]", "in_data[46]", "in_data[47]", "in_data[48]", "in_data[49]", "in_data[50]", "in_data[51]", "in_data[52]", "in_data[53]", "in_data[54]", "in_data[55]", "in_data[56]", "in_data[57]", "in_data[58]", "in_data[59]", "in_data[60]"]
reason = "reserved bits of every west beat format, sent as 0 and ignored on receipt"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, each synchronized by its own reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "outside pins, held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request*", "u_ring_node.acknowledge*", "u_ring_node.load*", "u_dispatch.parked*", "u_ring_node.drained*"]
modes = ["func"]
reason = "CONTROL write request and acknowledge, and the load, parked and drained status bits, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_load*"]
modes = ["func"]
reason = "held CONTROL value, taken on clk only after the synchronized request"
