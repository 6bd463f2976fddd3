# the shift constraints with the top's scan_in[20] left without its delay, so that chain 0 of lane 0 goes
# untimed
set clk_period 10000
set ring_period 10000
set scan_shift 1
source [file join [file dirname [info script]] .. .. .. .. constraints orford_rdo.sdc]
unset_input_delay -clock clk [get_ports {scan_in[20]}]
