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

# the SRAMs have a typical view only, so they get twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# drivers and loads
# every port is driven by, or drives, a top cell about 40 um away: a BUFx2 and 7 fF of wire
# (0.17 fF/um) plus one input pin
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# ports
source /opt/signoff/sdc.tcl
# crossings
# the table write request and the registered ring reset cross from ring_clk into clk, and the
# acknowledge goes back, each into a two-flop synchronizer. the held address and data are written a
# ring_clk cycle before the request rises and hold until the acknowledge returns, so one clk period
# bounds every path between the clocks.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
# hold across the crossing is meaningless, since the receiving synchronizer or the handshake decides
# when the value is taken
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
