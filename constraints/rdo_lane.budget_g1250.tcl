# the set of the 1.25 GHz grade, derived once from flat timing of the grade's routed levels with extracted
# parasitics (doc/plan.rst, port budgets), laid out first under the second set's shares. at 800 ps a feed bit
# reached the farthest lane's pin by 227 ps and the lane needed 302 ps after it, a reset bit 240 and 263 ps,
# and a record bit left the lane by 187 ps and the top needed 307 ps for it. the second set's shares split
# what is left at every line within 60 ps of even, so the grade keeps them: feed and reset 45%, record 42%.
# the ring clock is the same in both grades, and so are its shares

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
