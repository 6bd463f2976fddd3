# the 1.25 GHz grade: the top at 0.800 ns; the port delays of the top are absolute and stay as at 1.1 GHz
set clk_period 800
set ring_period 5000
set scan_shift 0
source [file join [file dirname [info script]] orford_rdo.sdc]
