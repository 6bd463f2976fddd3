# the shift constraints with both ends of lane 1's ring_clk chain (top bit 43) timed against clk, so that
# its paths run across the crossing
set clk_period 10000
set ring_period 10000
set scan_shift 1
source [file join [file dirname [info script]] .. .. .. .. constraints orford_rdo.sdc]
set_input_delay {*}$outside -max 410 [get_ports {scan_in[43]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[43]}]
set_output_delay {*}$outside -max 365 [get_ports {scan_out[43]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[43]}]
