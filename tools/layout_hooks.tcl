# laypnr's hold repair also pads ends that already meet -hold_margin, and where one end cannot be mended
# it goes on padding for dozens of passes: 2,156 hold cells at the top's global routing in release 1.0,
# where 57 ends missed the margin by 114 ps in all. -hold_missed_only mends the ends that miss and no more
if {[info commands repair_timing_padded] eq {}} {
  rename repair_timing repair_timing_padded
  proc repair_timing {args} {
    if {"-hold" in $args && "-hold_missed_only" ni $args} {
      lappend args -hold_missed_only
    }
    uplevel 1 [list repair_timing_padded {*}$args]
  }
}
