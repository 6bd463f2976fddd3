# the 1.25 GHz grade: the lane at 0.800 ns with the grade's budget set
set clk_period 800
set ring_period 5000
set scan_shift 0
source [file join [file dirname [info script]] rdo_lane.sdc]
source [file join [file dirname [info script]] rdo_lane.budget_g1250.tcl]
source [file join [file dirname [info script]] rdo_lane.scan_ports.tcl]
