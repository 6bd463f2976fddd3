# the 1.25 GHz grade in shift mode, with the grade's budget set
set clk_period 10000
set ring_period 10000
set scan_shift 1
source [file join [file dirname [info script]] rdo_lane.sdc]
source [file join [file dirname [info script]] rdo_lane.budget_g1250.tcl]
source [file join [file dirname [info script]] rdo_lane.scan_ports.tcl]
