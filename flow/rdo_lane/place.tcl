source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/rdo_lane/settings.tcl
open_stage pdn SS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

global_placement -timing_driven -density $place_density

# chains by placement
set plan [plan_chains $scan_chains 0]
stitch_chains $plan $scan_chain_limit

# spares after the chains, so that their flops stay off them
add_spares spare $spare_tile $spare_anchors $spare_mix $spare_anchor_mix $spare_tie_low $spare_tie_high $macro_halo

# a buffer at every port that switches, next to its pin
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing place
report_design_area
save_stage place
write_def $::env(BUILD)/place.def
require_constrained $::env(BUILD)/check_setup.rpt {spare*_dff*}
