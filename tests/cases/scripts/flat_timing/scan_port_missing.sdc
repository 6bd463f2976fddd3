# the shift constraints with one more scan port than the top has
set clk_period 10000
set ring_period 10000
set scan_shift 1
source [file join [file dirname [info script]] .. .. .. .. constraints orford_rdo.sdc]
set_input_delay {*}$outside -max 410 [get_ports {scan_in[68]}]
