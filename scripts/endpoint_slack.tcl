# endpoints within SLACK_MAX ps of failing, counted by unit, on a stage's database at one corner
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set corner [string toupper $::env(REPORT_CORNER)]
read_libraries $corner [macro_libraries $corner]
read_db $::env(BUILD)/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$::env(PARASITICS) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -$::env(PARASITICS)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set delay [expr {$::env(MIN) ? "min" : "max"}]
set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(SLACK_MAX)]
set out [open $::env(OUT) w]
foreach path $paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set start [get_full_name [get_property $path startpoint]]
  puts $out "[format %.1f [get_property $path slack]] $name $start"
}
close $out
puts "endpoints [llength $paths]"
