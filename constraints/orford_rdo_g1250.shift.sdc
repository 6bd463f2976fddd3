# the 1.25 GHz grade in shift mode, which runs at 100 MHz as at 1.1 GHz
set clk_period 10000
set ring_period 10000
set scan_shift 1
source [file join [file dirname [info script]] orford_rdo.sdc]
