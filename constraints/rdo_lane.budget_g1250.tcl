# the set of the 1.25 GHz grade. until it is derived from flat timing of the grade's routed levels it
# holds the shares of the second set (rdo_lane.budget_v2.tcl)

set feed_arrival [expr {0.45 * $clk_period}]
set record_departure [expr {0.42 * $clk_period}]
set ring_arrival [expr {0.25 * $ring_period}]
set ring_departure [expr {0.20 * $ring_period}]

# feed and reset
set inside [at_mean_arrival clk]
set_input_delay {*}$inside -max $feed_arrival [get_ports {feed_* rst_n}]
set_input_delay {*}$inside -min 0 [get_ports {feed_* rst_n}]

# record
set_output_delay {*}$inside -max [expr {$clk_period - $record_departure}] [get_ports rec_*]
set_output_delay {*}$inside -min 0 [get_ports rec_*]

# ring
set ring_inside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_inside -max $ring_arrival [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring_inside -min 0 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$ring_inside -max [expr {$ring_period - $ring_departure}] [get_ports ring_out_*]
set_output_delay {*}$ring_inside -min 0 [get_ports ring_out_*]
