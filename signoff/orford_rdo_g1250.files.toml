# the 1.25 GHz grade's design, files and modes, and its lane
design = "designs/orford_rdo_g1250.json"

[files]
synth = "build/g1250/orford_rdo/synth/orford_rdo.v"
def = "build/g1250/orford_rdo/final.def"
gds = "build/g1250/orford_rdo/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/orford_rdo_g1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orford_rdo_g1250.shift.sdc"]

[[macro]]
name = "rdo_lane"
lef = "build/g1250/rdo_lane/views/rdo_lane.lef"
gds = "build/g1250/rdo_lane/final.gds"
lib = { slow = "build/g1250/rdo_lane/views/rdo_lane_ss.lib", typical = "build/g1250/rdo_lane/views/rdo_lane_tt.lib", fast = "build/g1250/rdo_lane/views/rdo_lane_ff.lib" }
