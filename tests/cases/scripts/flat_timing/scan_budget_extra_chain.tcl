# the lane's scan port budgets with a thirteenth chain, which the lane does not have
source [file join [file dirname [info script]] .. .. .. .. constraints rdo_lane.scan_ports.tcl]
set_input_delay {*}$inside -max $feed_arrival [get_ports {scan_in[12]}]
