source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/orford_rdo/settings.tcl
set started [clock seconds]

# the port budgets count from the mean clock arrival of the top's own registers, but flat timing also
# counts the lanes' registers. where those sit earlier at FF, the west and east inputs must be repaired and
# judged against a minimum input delay lowered by port_hold_margin (flat-7: -0.45 ps at in_data[1], with
# the top alone at +9 ps)
proc lower_input_hold_reference {margin} {
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] [get_ports {in_valid in_data* out_ready}]
}

# and setup at those inputs counts from a later mean, so their input delay is raised by port_setup_margin
proc raise_input_setup_reference {margin} {
  set_input_delay {*}[at_mean_arrival clk] -max [expr {$::west_input_delay + $margin}] [get_ports {in_valid in_data* out_ready}]
}

open_stage_corners route $repair_corners
reread_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
remove_fillers

# timing and limits on the routed wires
set spef $::env(BUILD)/eco.spef
read_extracted_corners $repair_corners $spef
lower_input_hold_reference $port_hold_margin
raise_input_setup_reference $port_setup_margin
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
lower_input_hold_reference $port_hold_margin
raise_input_setup_reference $port_setup_margin

# repair at global route can remap a port's input buffer into logic (1.25 GHz: out_ready into an OR2), and
# sign-off refuses logic at a port, so such a port gets a buffer again, which the repairs below keep
set setup_now [dict get $before setup]
set mended [mend_port_buffers $port_buffer_cell [list $scan_enable]]
if {[llength $mended] > 0} {
  lappend repairs "port buffers for $mended"
  set setup_now [timing_value [worst_slack -max]]
}
if {$setup_now < $eco_setup_margin} {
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
lower_input_hold_reference $port_hold_margin
raise_input_setup_reference $port_setup_margin
set after [eco_figures $repair_corners]
report_stage_timing eco_after

write_eco_report $::env(BUILD)/reports/eco.rpt [dict create level orford_rdo corners $repair_corners \
  setup_margin $eco_setup_margin hold_margin $hold_margin before $before after $after repairs $repairs changes $changes rerouted $rerouted \
  destroyed $destroyed cleared $cleared fillers [count_cells $fill_cells] drc $drc drc_report $drc_report \
  seconds [expr {[clock seconds] - $started}]]
save_stage_def final
write_verilog -remove_cells $fill_cells $::env(BUILD)/final.v
