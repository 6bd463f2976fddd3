# the lane's design, files, modes and port budgets at 1.25 GHz
design = "designs/rdo_lane_g1250.json"

[files]
synth = "build/g1250/rdo_lane/synth/rdo_lane.v"
def = "build/g1250/rdo_lane/final.def"
gds = "build/g1250/rdo_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdo_lane_g1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdo_lane_g1250.shift.sdc"]

# port budgets, second set (constraints/rdo_lane_g1250.budget_v2.tcl), as shares of each clock's period; a scan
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
