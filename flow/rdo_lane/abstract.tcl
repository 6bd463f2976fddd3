source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/rdo_lane/settings.tcl
set corner $::env(VIEW_CORNER)

if {$corner eq {none}} {
  read_db $::env(BUILD)/final.odb
  write_abstract_lef -bloat_factor 0 -edge_detail $abstract_edge_detail $::env(VIEWS)/rdo_lane.lef
  write_verilog -remove_cells $fill_cells $::env(VIEWS)/rdo_lane.v
  exit
}

# one corner a session, so that each view keeps its own clock-to-output
read_libraries [string toupper $corner] [macro_libraries [string toupper $corner]]
read_db $::env(BUILD)/final.odb
set ::clock_tree_built 1
read_sdc_without_drivers $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS)/rdo_lane_$corner.spef
read_spef $::env(VIEWS)/rdo_lane_$corner.spef
read_sdc_without_drivers $::env(SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name rdo_lane_$corner $::env(VIEWS)/rdo_lane_$corner.lib
