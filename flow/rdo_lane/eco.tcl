source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/rdo_lane/settings.tcl
set started [clock seconds]
open_stage_corners route $repair_corners
reread_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
remove_fillers

# timing and limits on the routed wires
set spef $::env(BUILD)/eco.spef
read_extracted_corners $repair_corners $spef
set before [eco_figures $repair_corners]
report_stage_timing eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair only what misses a limit or a margin
set cells [cell_snapshot]
set nets [net_snapshot]
set repairs {}
global_route -start_incremental
# sign-off times slew on the scan enable's buffer tree in both modes, where the SDC's case analysis keeps
# it from the flow (321.8 ps on ten lane pins against 320), so slew and load are repaired with the enable
# free and a margin in hand
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
lappend repairs "repair_design with $electrical_margin% margin"
reread_constraints
if {[dict get $before setup] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
  lappend repairs {repair_timing -setup}
}
if {[dict get $before hold] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
  lappend repairs {repair_timing -hold}
}

# only new and resized cells move
set locked [lock_unchanged $cells]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# reroute the nets of every changed cell or pin
set changes [layout_changes $cells $nets]
set destroyed [destroy_wires [dict get $changes nets]]
global_route -end_incremental
set rerouted [expr {[llength [dict get $changes nets]] > 0}]
set cleared {}
if {$rerouted} {
  lassign [split $signal_layers -] bottom top
  set cleared [route_eco 3 -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(BUILD)/eco_route_drc.rpt -verbose 1]
}

# fill every gap in the rows, then the supplies of the new cells
filler_placement $fill_cells
global_connect
check_placement

# the router's own check of the finished layout
file mkdir $::env(BUILD)/reports
set drc_report $::env(BUILD)/reports/eco_drc.rpt
set drc [count_route_violations $drc_report]

read_extracted_corners $repair_corners $spef
set after [eco_figures $repair_corners]
report_stage_timing eco_after

write_eco_report $::env(BUILD)/reports/eco.rpt [dict create level rdo_lane corners $repair_corners \
  setup_margin $eco_setup_margin hold_margin $hold_margin before $before after $after repairs $repairs changes $changes rerouted $rerouted \
  destroyed $destroyed cleared $cleared fillers [count_cells $fill_cells] drc $drc drc_report $drc_report \
  seconds [expr {[clock seconds] - $started}]]
remove_obstructions [pin_band_rects [read_pin_table $pin_table] $pin_band_depth $pin_band_layers $pin_band_clearance $pin_band_reach]
save_stage_def final
write_verilog -remove_cells $fill_cells $::env(BUILD)/final.v
