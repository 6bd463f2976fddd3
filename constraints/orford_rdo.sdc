# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift in the shift mode only
set_case_analysis $scan_shift [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the field SRAMs have a typical view only, so they get twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
# the neighbours of the west, east and north edges are taken as a BUFx2 and about 50 um of wire
# (0.17 fF/um) plus one input pin
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# west input and east output
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set west_input_delay 410
set_input_delay {*}$outside -max $west_input_delay [get_ports {in_valid in_data* out_ready}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data* out_ready}]
set_output_delay {*}$outside -max 365 [get_ports {in_ready out_valid out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {in_ready out_valid out_data*}]

# ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2500 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan ports
# the top's chains 0 to 18 and chains 0 to 10 of each lane run on clk, the rest on ring_clk, and their
# ends get the budgets of the west and east ports or of the ring
set clk_scan_bits {}
set ring_scan_bits {19}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend clk_scan_bits $bit
}
for {set lane 0} {$lane < 4} {incr lane} {
  for {set chain 0} {$chain < 11} {incr chain} {
    lappend clk_scan_bits [expr {20 + 12 * $lane + $chain}]
  }
  lappend ring_scan_bits [expr {31 + 12 * $lane}]
}
set clk_scan_in {}
set clk_scan_out {}
foreach bit $clk_scan_bits {
  lappend clk_scan_in [get_ports "scan_in\[$bit\]"]
  lappend clk_scan_out [get_ports "scan_out\[$bit\]"]
}
set ring_scan_in {}
set ring_scan_out {}
foreach bit $ring_scan_bits {
  lappend ring_scan_in [get_ports "scan_in\[$bit\]"]
  lappend ring_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$outside -max 410 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 365 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set_input_delay {*}$ring_outside -max 2500 $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max 2500 $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# resets
# rst_n and ring_rst_n are asynchronous and reach only the first flop of their two-flop synchronizer,
# so they need no hold check. one period of the synchronizer's clock bounds the wire from the pin.
# an input delay of 0 gives the bound a start to time from
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]

# crossings
# CONTROL crosses from ring_clk into clk and STATUS back, each through a two-flop synchronizer. one clk
# period bounds the spread between the bits of a word, so they settle in the same receiving cycle.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
# the synchronizer takes the value when it settles, so hold across the crossing means nothing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
