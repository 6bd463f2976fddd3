set clk_period 909
set ring_period 5000
set scan_shift 0
source [file join [file dirname [info script]] rdo_lane.sdc]
source [file join [file dirname [info script]] rdo_lane.budget_v2.tcl]
source [file join [file dirname [info script]] rdo_lane.scan_ports.tcl]
