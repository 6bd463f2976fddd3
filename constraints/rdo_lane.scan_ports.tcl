# scan ports of the lane, after a budget set has set the feed, record and ring budgets

# scan ports
# chains 0 to 10 run on clk and chain 11 on ring_clk, and their ends keep the feed and record budgets
set clk_scan_in {}
set clk_scan_out {}
for {set bit 0} {$bit < 11} {incr bit} {
  lappend clk_scan_in [get_ports "scan_in\[$bit\]"]
  lappend clk_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$inside -max $feed_arrival $clk_scan_in
set_input_delay {*}$inside -min 0 $clk_scan_in
set_output_delay {*}$inside -max [expr {$clk_period - $record_departure}] $clk_scan_out
set_output_delay {*}$inside -min 0 $clk_scan_out
set_input_delay {*}$ring_inside -max $ring_arrival [get_ports {scan_in[11]}]
set_input_delay {*}$ring_inside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring_inside -max [expr {$ring_period - $ring_departure}] [get_ports {scan_out[11]}]
set_output_delay {*}$ring_inside -min 0 [get_ports {scan_out[11]}]

