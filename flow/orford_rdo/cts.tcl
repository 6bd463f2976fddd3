source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/orford_rdo/settings.tcl
open_stage_corners place $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_wire_rc -clock -layer $clock_wire_layer

# the lanes' clock pins are sinks that bring their own insertion delay from the timing views, so the
# tree reaches them that much earlier than the top's registers. the field SRAMs join the register tree
# ahead of the registers that write them
set detached [detach_macro_clocks $kit_macros $macro_clock_pins]
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew
attach_macro_clocks_ahead $detached $macro_clock_pins $macro_clock_buffer $macro_clock_lead
delay_block_clocks clk $block_clock_delay
set_propagated_clock [all_clocks]
balance_block_clocks clk $block_clock_delay $block_clock_tolerance $block_clock_rounds
report_cts

# repair against the budgets as counted from the built tree
reread_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing cts
report_clocks
report_design_area
save_stage_def cts
