# the 1.1 GHz grade's design, files and modes, and its lane
design = "design.json"

[files]
synth = "build/orford_rdo/synth/orford_rdo.v"
def = "build/orford_rdo/final.def"
gds = "build/orford_rdo/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/orford_rdo.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orford_rdo.shift.sdc"]

[[macro]]
name = "rdo_lane"
lef = "build/rdo_lane/views/rdo_lane.lef"
gds = "build/rdo_lane/final.gds"
lib = { slow = "build/rdo_lane/views/rdo_lane_ss.lib", typical = "build/rdo_lane/views/rdo_lane_tt.lib", fast = "build/rdo_lane/views/rdo_lane_ff.lib" }
