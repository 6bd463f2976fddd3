source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

foreach name {PLATFORM_DIR TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF MODE SDC BUDGET REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq {}} {
    error "flat timing: $name is not set"
  }
}

proc require_files {names} {
  foreach name $names {
    foreach file $::env($name) {
      if {![file readable $file]} {
        error "flat timing: $name $file cannot be read"
      }
    }
  }
}

# shift holds scan_en at 1 and times the chains at the shift clock
set mode $::env(MODE)
if {$mode ni {func shift}} {
  error "flat timing: mode $mode is neither func nor shift"
}

require_files {SDC BUDGET}

# budget set as the lane's constraints give it: port pattern, direction, clock and value
set budget_entries {}
proc record_delay {direction args} {
  set clock {}
  set kind {}
  set words {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock {
        incr index
        set clock [lindex $args $index]
      }
      -max -
      -min {
        set kind [string range $word 1 end]
      }
      -add_delay {}
      default {
        lappend words $word
      }
    }
  }
  lassign $words value ports
  if {$clock eq {} || $kind eq {} || [llength $words] != 2 || [llength $ports] == 0} {
    error "flat timing: budget line not understood: $direction $args"
  }

  # the bits of one bus in a line share a label, such as scan_in[0:10]
  set bits {}
  foreach port $ports {
    if {[regexp {^(.+)\[([0-9]+)\]$} $port -> bus bit]} {
      dict lappend bits $bus $bit
    }
  }
  foreach port $ports {
    set label $port
    if {[regexp {^(.+)\[([0-9]+)\]$} $port -> bus bit]} {
      set numbers [lsort -integer [dict get $bits $bus]]
      set label "$bus\[[lindex $numbers 0]"
      if {[llength $numbers] > 1} {
        append label ":[lindex $numbers end]"
      }
      append label "\]"
    }
    lappend ::budget_entries [list $port $direction $clock $kind $value $label]
  }
}

# the periods and the scan setting as the top's constraints set them
set handle [open $::env(SDC)]
set constraints [read $handle]
close $handle
set budget [interp create]
foreach name {clk_period ring_period scan_shift} {
  if {![regexp -line "^set $name (\\S+)\$" $constraints -> value]} {
    error "flat timing: $::env(SDC) sets no $name"
  }
  $budget eval [list set $name $value]
}
if {[$budget eval {set scan_shift}] != ($mode eq {shift})} {
  error "flat timing: $::env(SDC) sets scan_shift [$budget eval {set scan_shift}], not the $mode mode"
}

# budget files in the order that the lane's constraints source them
$budget eval {proc at_mean_arrival {clock} {return [list -clock $clock]}}
$budget eval {proc get_ports {patterns} {return $patterns}}
$budget alias set_input_delay record_delay input
$budget alias set_output_delay record_delay output
foreach file $::env(BUDGET) {
  $budget eval [list source $file]
}
interp delete $budget
if {[llength $budget_entries] == 0} {
  error "flat timing: no port delays in $::env(BUDGET)"
}

require_files {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF}

# setup at SS, hold at SS and FF
define_corners ss ff
foreach corner {ss ff} {
  foreach file [kit_libraries [string toupper $corner]] {
    read_liberty -corner $corner $file
  }
  foreach cell {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/$cell.lib
  }
}

# the layout tools read a netlist only on top of the technology, and keep its hierarchy on request
set layout_tool [expr {[info commands read_lef] ne {}}]
if {$layout_tool} {
  foreach file [kit_lefs] {
    read_lef $file
  }
  foreach cell {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $::env(PLATFORM_DIR)/lef/$cell.lef
  }
}

read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {$layout_tool} {
  link_design -hier orford_rdo
} else {
  link_design orford_rdo
}

# the layout tools give each copy of a module a name of its own
set lanes {}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1 || ![string match rdo_lane* [get_property $cell ref_name]]} {
    error "flat timing: no instance $name of rdo_lane"
  }
  lappend lanes $name
}

# one RC set on this kit, read for both corners
foreach corner {ss ff} {
  read_spef -corner $corner $::env(TOP_SPEF)
  foreach lane $lanes {
    read_spef -corner $corner -path $lane $::env(LANE_SPEF)
  }
}

# a query in the constraints that matches nothing would leave its ports untimed without an error
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
set clock_tree_built 1
read_sdc $::env(SDC)
foreach query $queries {
  rename $query {}
  rename ::checked_$query $query
}
if {$unmatched ne {}} {
  error "flat timing: in $::env(SDC), [join $unmatched {, }] matches nothing"
}
set_propagated_clock [all_clocks]

# the lane's SRAMs have a typical view only, so they get twice the derate of the cells, as in the lane's
# own constraints
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# a bus bit in a pattern is taken literally, as get_ports takes it
proc port_matches {pattern port} {
  return [string match [string map {[ \\[ ] \\]} $pattern] $port]
}

proc budget_of {port direction kind} {
  foreach entry $::budget_entries {
    lassign $entry pattern entry_direction clock entry_kind value
    if {$entry_direction eq $direction && $entry_kind eq $kind && [port_matches $pattern $port]} {
      return [list $clock $value]
    }
  }
  return {}
}

proc budget_label {port direction} {
  foreach entry $::budget_entries {
    lassign $entry pattern entry_direction clock entry_kind value label
    if {$entry_direction eq $direction && $entry_kind eq {max} && [port_matches $pattern $port]} {
      return $label
    }
  }
  return $port
}

# a budget line that names no lane port, such as a chain that the lane lacks, would check nothing
set lane_ports {}
set first_lane [lindex $lanes 0]
foreach pin_object [get_pins $first_lane/*] {
  set port [string range [get_full_name $pin_object] [string length $first_lane/] end]
  lappend lane_ports [list $port [get_property $pin_object direction]]
}
foreach entry $budget_entries {
  lassign $entry pattern direction
  set found 0
  foreach item $lane_ports {
    lassign $item port port_direction
    if {$port_direction eq $direction && [port_matches $pattern $port]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "flat timing: the budget's $direction $pattern names no port of rdo_lane"
  }
}

# the timer gives a path that it does not time as infinite
proc number {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return $value
  }
  return {}
}

proc worst_arrival {pin kind} {
  set values {}
  foreach edge {rise fall} {
    set value [number [get_property $pin arrival_${kind}_$edge]]
    if {$value ne {}} {
      lappend values $value
    }
  }
  if {$values eq {}} {
    return {}
  }
  if {$kind eq {max}} {
    return [tcl::mathfunc::max {*}$values]
  }
  return [tcl::mathfunc::min {*}$values]
}

# mean clock arrival at each lane's registers, by clock
proc mean_arrivals {lane} {
  set sums {}
  foreach pin [get_pins $lane/*/CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set arrival [number [get_property $pin arrival_max_rise]]
    if {$arrival eq {}} {
      continue
    }
    set clock [get_full_name [lindex $clocks 0]]
    dict incr counts $clock
    dict set sums $clock [expr {[dict exists $sums $clock] ? [dict get $sums $clock] + $arrival : $arrival}]
  }
  set means {}
  dict for {clock sum} $sums {
    dict set means $clock [expr {$sum / [dict get $counts $clock]}]
  }
  return $means
}

# clocks that launch and capture the paths through a pin, at both corners
proc path_clocks {pin} {
  set clocks {}
  foreach end [find_timing_paths -through $pin -path_delay min_max -group_path_count 1000 -endpoint_path_count 1] {
    foreach property {startpoint_clock endpoint_clock} {
      set clock [get_property $end $property]
      lappend clocks [expr {$clock eq {} ? {none} : [get_full_name $clock]}]
    }
  }
  return [lsort -unique $clocks]
}

set budget_files {}
foreach file $::env(BUDGET) {
  lappend budget_files [file tail $file]
}
set report [open $::env(REPORT) w]
puts $report "flat timing of orford_rdo with [llength $lanes] lanes in the $mode mode, constraints [file tail $::env(SDC)], budget set [join $budget_files {, }]"
puts $report "netlists $::env(TOP_NETLIST) $::env(LANE_NETLIST)"
puts $report "parasitics $::env(TOP_SPEF) $::env(LANE_SPEF)"
close $report

# worst paths
report_worst_slack -max >> $::env(REPORT)
report_worst_slack -min >> $::env(REPORT)
report_tns >> $::env(REPORT)
report_checks -path_delay max -group_path_count 20 -format end >> $::env(REPORT)
report_checks -path_delay min -group_path_count 20 -format end >> $::env(REPORT)
report_checks -path_delay max -format full_clock_expanded -fields {capacitance slew fanout} >> $::env(REPORT)
report_checks -path_delay min -format full_clock_expanded -fields {capacitance slew fanout} >> $::env(REPORT)

# leaf pins on the net of a lane port, inside the lane or outside it
proc port_pins {lane port side direction} {
  if {$side eq {inside}} {
    set net [get_nets -quiet $lane/$port]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $lane/$port]]
  }
  set found {}
  foreach net_object $net {
    foreach pin [get_pins -of_objects $net_object] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
        lappend found $pin
      }
    }
  }
  return $found
}

# the other lane's port on the net of a lane port, where two lanes abut with no top cell between them
proc abutting_port {lane port} {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $lane/$port]]] {
    set name [get_full_name $pin]
    if {![get_property $pin is_hierarchical] || $name eq "$lane/$port"} {
      continue
    }
    foreach other $::lanes {
      if {[string first $other/ $name] == 0 && [string first / $name [string length $other/]] < 0} {
        return [list $other [string range $name [string length $other/] end]]
      }
    }
  }
  return {}
}

# lane port margins
# each port is timed at the leaf pins past it (the next lane's where an output drives it directly), and
# the path splits at the port into the top's and the lane's share of the budget. an input's budget counts
# from the lane's mean clock arrival. between two lanes the top's share is the gap from one lane's
# departure to the other's arrival, and far_margin is the other lane's share
set report [open $::env(REPORT) a]
puts $report ""
puts $report "setup at SS, hold at SS and FF, margins in ps against the budget set; - where no path is timed"
puts $report "clocks launch and capture the paths through the port, and must be the budget's clock alone"
set row_format "%-8s %-20s %4s %10s %10s %12s %12s %12s  %-24s %s"
puts $report [format $row_format lane port dir setup hold top_margin lane_margin far_margin far_port clocks]
set worst_margin {}
set worst_port {}
set worst_gap {}
set worst_gap_port {}
set ports 0
set untimed {}
set off_clock {}
set summary {}
foreach lane $lanes {
  set means($lane) [mean_arrivals $lane]
}
foreach lane $lanes {
  set means_here $means($lane)
  set pins {}
  foreach pin_object [get_pins $lane/*] {
    lappend pins [list [get_full_name $pin_object] $pin_object]
  }
  foreach item [lsort -dictionary -index 0 $pins] {
    lassign $item pin pin_object
    set port [string range $pin [string length $lane/] end]
    if {$port in {clk ring_clk scan_en}} {
      continue
    }
    set direction [get_property $pin_object direction]
    set far_lane {}
    set far_port {}
    if {$direction eq {input}} {
      set far [port_pins $lane $port inside input]
      if {[port_pins $lane $port outside output] eq {}} {
        lassign [abutting_port $lane $port] far_lane far_port
      }
    } else {
      set far [port_pins $lane $port outside input]
      if {$far eq {}} {
        lassign [abutting_port $lane $port] far_lane far_port
        if {$far_lane ne {}} {
          set far [port_pins $far_lane $far_port inside input]
        }
      }
    }
    set setup {}
    set hold {}
    set arrival {}
    foreach load $far {
      set load_setup [number [get_property $load slack_max]]
      set load_hold [number [get_property $load slack_min]]
      if {$load_setup ne {} && ($setup eq {} || $load_setup < $setup)} {
        set setup $load_setup
        set arrival [worst_arrival $load max]
      }
      if {$load_hold ne {} && ($hold eq {} || $load_hold < $hold)} {
        set hold $load_hold
      }
    }
    set top_margin {}
    set lane_margin {}
    set far_margin {}
    set entry [budget_of $port $direction max]
    if {$entry ne {} && $setup ne {} && $arrival ne {}} {
      lassign $entry clock value
      if {![dict exists $means_here $clock]} {
        error "flat timing: no registers of $clock found in $lane"
      }
      set mean [dict get $means_here $clock]
      set required [expr {$setup + $arrival}]
      if {$far_lane ne {}} {
        if {$direction eq {input}} {
          set sender $far_lane
          set sender_port $far_port
          set receiver $lane
          set receiver_port $port
        } else {
          set sender $lane
          set sender_port $port
          set receiver $far_lane
          set receiver_port $far_port
        }
        set out_entry [budget_of $sender_port output max]
        set in_entry [budget_of $receiver_port input max]
        if {$out_entry eq {} || $in_entry eq {}} {
          error "flat timing: no budget for $sender/$sender_port to $receiver/$receiver_port"
        }
        lassign $out_entry out_clock out_value
        lassign $in_entry in_clock in_value
        foreach {name clock_name} [list $sender $out_clock $receiver $in_clock] {
          if {![dict exists $means($name) $clock_name]} {
            error "flat timing: no registers of $clock_name found in $name"
          }
        }
        set departure [expr {[dict get $means($sender) $out_clock] + [get_property [get_clocks $out_clock] period] - $out_value}]
        set due [expr {[dict get $means($receiver) $in_clock] + $in_value}]
        set sender_margin [expr {$departure - $arrival}]
        set receiver_margin [expr {$required - $due}]
        set top_margin [expr {$due - $departure}]
        if {$direction eq {input}} {
          set lane_margin $receiver_margin
          set far_margin $sender_margin
        } else {
          set lane_margin $sender_margin
          set far_margin $receiver_margin
        }
        if {$worst_gap eq {} || $top_margin < $worst_gap} {
          set worst_gap $top_margin
          set worst_gap_port $pin
        }
      } elseif {$direction eq {input}} {
        set top_margin [expr {$value - ($arrival - $mean)}]
        set lane_margin [expr {$required - ($mean + $value)}]
      } else {
        set departure [expr {[get_property [get_clocks $clock] period] - $value}]
        set lane_margin [expr {$mean + $departure - $arrival}]
        set top_margin [expr {$required - ($mean + $departure)}]
      }
      if {$far_lane eq {} && ($worst_margin eq {} || $top_margin < $worst_margin)} {
        set worst_margin $top_margin
        set worst_port $pin
      }
      set group [list $lane [budget_label $port $direction] [expr {$far_lane ne {} ? {lane} : {top}}]]
      if {[dict exists $summary $group]} {
        lassign [dict get $summary $group] low high
        dict set summary $group [list [expr {min($low, $top_margin)}] [expr {max($high, $top_margin)}]]
      } else {
        dict set summary $group [list $top_margin $top_margin]
      }
    }
    if {$setup eq {} || $hold eq {}} {
      lappend untimed $pin
    }

    # paths on another clock, or across the crossing, do not time a port against its budget
    set clocks [path_clocks $pin_object]
    if {$entry ne {} && $clocks ne {} && $clocks ne [list [lindex $entry 0]]} {
      lappend off_clock [list $pin [lindex $entry 0] $clocks]
    }

    set row {}
    foreach value [list $setup $hold $top_margin $lane_margin $far_margin] {
      lappend row [expr {$value eq {} ? "-" : [format %.1f $value]}]
    }
    set far_name [expr {$far_lane eq {} ? "-" : "$far_lane/$far_port"}]
    set clock_names [expr {$clocks eq {} ? "-" : [join $clocks ,]}]
    puts $report [format $row_format $lane $port [string range $direction 0 2] {*}$row $far_name $clock_names]
    incr ports
  }
}

# top margins by position and budget line, through the top or straight to the other lane
puts $report ""
puts $report "top margins in ps by position and budget line"
puts $report [format "%-8s %-24s %-5s %10s %10s" lane ports path lowest highest]
foreach group [lsort -dictionary [dict keys $summary]] {
  lassign $group lane pattern path
  lassign [dict get $summary $group] low high
  puts $report [format "%-8s %-24s %-5s %10.1f %10.1f" $lane $pattern $path $low $high]
}
close $report

# figures of the functional mode keep their names, other modes name theirs
set setup [worst_slack -max]
set hold [worst_slack -min]
set figure [expr {$mode eq {func} ? {flat} : "flat_$mode"}]
puts "lane ports reported: $ports at [llength $lanes] positions in the $mode mode, [llength $untimed] without a timed setup and hold path, in $::env(REPORT)"
foreach pin $untimed {
  puts "lane port without a timed setup and hold path: $pin"
}
foreach item $off_clock {
  lassign $item pin clock clocks
  puts "lane port not timed on its budget clock $clock alone: $pin, paths on [join $clocks {, }]"
}
if {$worst_margin ne {}} {
  puts [format "worst top-side margin against the budget: %.1f ps at %s" $worst_margin $worst_port]
}
if {$worst_gap ne {}} {
  puts [format "worst lane-to-lane gap against the budget: %.1f ps at %s" $worst_gap $worst_gap_port]
}
puts [format "FIGURE ${figure}_setup_slack_ps %.1f" $setup]
puts [format "FIGURE ${figure}_hold_slack_ps %.1f" $hold]
puts "FIGURE ${figure}_untimed_lane_ports [llength $untimed]"
puts "FIGURE ${figure}_off_clock_lane_ports [llength $off_clock]"
if {$setup >= 0 && $hold >= 0 && $untimed eq {} && $off_clock eq {}} {
  puts "flat_timing: PASS in the $mode mode, setup and hold met across the hierarchy, every lane port timed on its clock"
} else {
  puts "flat_timing: FAIL in the $mode mode, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, [llength $untimed] lane ports\
    without a timed path, [llength $off_clock] off their clock"
  exit 1
}
