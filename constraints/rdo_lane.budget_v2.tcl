# the second set, derived once from flat timing of the routed levels with extracted parasitics (doc/plan.rst,
# port budgets). a feed or reset bit reached the pin of the farthest lane by 269 ps and the lane needed
# 314 ps after it, so the budget of 45% leaves the top 140 ps and the lane 186 ps. a record bit left the
# lane by 194 ps and the top needed 345 ps for it, so the departure at 42% leaves the lane 188 ps and the
# top 182 ps. the ring outputs are registered and leave by 248 ps, so they take 20% of the ring period and
# the next lane's inputs arrive by 25%, which leaves the top 986 ps to lane 3's ring_out port.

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
