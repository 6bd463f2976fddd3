source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/rdo_lane/settings.tcl
open_stage_corners cts $repair_corners
reread_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# the lane's own wires stay out of the band in front of the pins
set band_rects [pin_band_rects [read_pin_table $pin_table] $pin_band_depth $pin_band_layers $pin_band_clearance $pin_band_reach]
add_obstructions $band_rects

global_route -congestion_report_file $::env(BUILD)/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing grt_before_repair

# repair on the global routes, rerouting what the repair touched
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/grt_congestion_final.rpt
check_placement

# the kit has no antenna rules and no diode, so any violation stops the flow
set antennas [check_antennas]
if {$antennas > 0 && $antenna_cell eq {}} {
  error "$antennas antenna violations and no diode cell"
} elseif {$antennas > 0} {
  repair_antennas $antenna_cell
}

estimate_parasitics -global_routing
report_stage_timing grt
report_clocks
report_design_area
save_stage_def grt
