source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/orford_rdo/settings.tcl
open_stage_corners grt $repair_corners
reread_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -global_routing
set slack [worst_slack -max]
if {$slack < $route_slack_limit} {
  error "setup misses by [format %.1f $slack] ps on the global routes; detailed routing waits for a closer result"
}

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(BUILD)/route_drc.rpt -verbose 1

save_stage route
