# the kit's extraction rules hold one model, so one extraction serves every corner
proc read_extracted_corners {corners spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  reread_constraints
}

proc timing_value {value} {
  if {![string is double -strict $value]} {
    error "timing figure '$value' is not a number"
  }
  return $value
}

proc eco_figures {corners} {
  set figures {}
  foreach corner $corners {
    dict set figures $corner setup_wns [timing_value [worst_slack -max -corner $corner]]
    dict set figures $corner setup_tns [timing_value [total_negative_slack -max -corner $corner]]
    dict set figures $corner hold_wns [timing_value [worst_slack -min -corner $corner]]
    dict set figures $corner hold_tns [timing_value [total_negative_slack -min -corner $corner]]
  }
  dict set figures setup [timing_value [worst_slack -max]]
  dict set figures hold [timing_value [worst_slack -min]]
  dict set figures setup_ends [sta::endpoint_violation_count max]
  dict set figures hold_ends [sta::endpoint_violation_count min]
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  return $figures
}

proc signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![signal_net $net]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc unchanged_cell {inst cells} {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    return 0
  }
  return [expr {[dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}

# lock unchanged cells for legalization
proc lock_unchanged {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq {PLACED} && [unchanged_cell $inst $cells]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# changes since the snapshots
proc layout_changes {cells nets} {
  set block [ord::get_db_block]
  set changes [dict create added {} removed {} resized {} moved {} nets {}]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      dict lappend changes added $name
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      dict lappend changes resized $name
    } elseif {![unchanged_cell $inst $cells]} {
      dict lappend changes moved $name
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![none $net] && [signal_net $net]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $cells] {
    if {[none [$block findInst $name]]} {
      dict lappend changes removed $name
    }
  }
  dict for {name pins} [net_snapshot] {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      dict set touched $name 1
    }
  }
  dict set changes nets [lsort [dict keys $touched]]
  return $changes
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {[none $net]} {
      continue
    }
    set wire [$net getWire]
    if {![none $wire]} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# nets named in pin access messages
proc access_nets {text} {
  set block [ord::get_db_block]
  set found {}
  foreach line [split $text \n] {
    if {![string match -nocase {*access*} $line]} {
      continue
    }
    foreach word [regexp -all -inline {\S+} $line] {
      set word [string trim $word {.,;:()'"}]
      set net {}
      if {[string first / $word] > 0 && ![none [set iterm [$block findITerm $word]]]} {
        set net [$iterm getNet]
      } elseif {![none [set bterm [$block findBTerm $word]]]} {
        set net [$bterm getNet]
      } elseif {![none [set named [$block findNet $word]]]} {
        set net $named
      }
      if {![none $net] && [signal_net $net]} {
        dict set found [$net getName] 1
      }
    }
  }
  return [lsort [dict keys $found]]
}

# detailed routing of a routed block can stop on a pin with no access point on a net that the change
# did not touch, so the wires of the nets named are destroyed and the route runs again
proc route_eco {attempts args} {
  set cleared {}
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return $cleared
    }
    if {![string match -nocase {*no access point*} $log]} {
      error $message
    }
    set nets [access_nets $log]
    if {[llength $nets] == 0} {
      error "detailed routing found no access point, on no signal net whose wires could be destroyed"
    }
    puts "no access point on [llength $nets] nets, their wires destroyed before the next attempt: $nets"
    destroy_wires $nets
    lappend cleared {*}$nets
  }
  error "detailed routing still finds pins without an access point after $attempts attempts"
}

# an empty report is clean, but text with no violation in the router's form is a failure
proc count_route_violations {report} {
  drt::check_drc -output_file $report
  if {![file exists $report]} {
    error "no DRC report at $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^violation type:} $text]
  if {$count == 0 && [string trim $text] ne {}} {
    error "$report holds no violation in the router's form"
  }
  return $count
}

proc count_cells {masters} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      incr count
    }
  }
  return $count
}

proc write_eco_report {path eco} {
  set before [dict get $eco before]
  set after [dict get $eco after]
  set changes [dict get $eco changes]
  set handle [open $path w]
  puts $handle "ECO of [dict get $eco level] on route.odb, timed on parasitics extracted from the routed wires"
  puts $handle [format "repair corners %s, setup margin %s ps, hold margin %s ps" [dict get $eco corners] \
    [dict get $eco setup_margin] [dict get $eco hold_margin]]
  puts $handle ""
  puts $handle [format "%-30s %12s %12s" {} before after]
  foreach corner [dict get $eco corners] {
    foreach {key label} {setup_wns {setup WNS} setup_tns {setup TNS} hold_wns {hold WNS} hold_tns {hold TNS}} {
      puts $handle [format "%-30s %12.2f %12.2f" "$corner $label (ps)" [dict get $before $corner $key] [dict get $after $corner $key]]
    }
  }
  foreach {key label} {setup_ends {setup failing endpoints} hold_ends {hold failing endpoints} slew {slew violations}
    capacitance {capacitance violations} fanout {fanout violations}} {
    puts $handle [format "%-30s %12d %12d" $label [dict get $before $key] [dict get $after $key]]
  }
  puts $handle ""
  if {[llength [dict get $eco repairs]] == 0} {
    puts $handle "repairs: none needed, no limit or margin was missed"
  } else {
    puts $handle "repairs: [join [dict get $eco repairs] {, }]"
  }
  foreach key {added removed resized} {
    puts $handle "cells $key: [llength [dict get $changes $key]]"
  }
  puts $handle "cells moved by repair: [llength [dict get $changes moved]]"
  if {[dict get $eco rerouted]} {
    puts $handle "nets rerouted: [llength [dict get $changes nets]], of which [dict get $eco destroyed] had their wires destroyed here and the others were new or lost them in repair"
  } else {
    puts $handle "nets rerouted: 0, detailed routing skipped since no net changed"
  }
  if {[llength [dict get $eco cleared]] == 0} {
    puts $handle "pins without an access point: none"
  } else {
    puts $handle "pins without an access point: wires of [llength [dict get $eco cleared]] more nets destroyed and routed again: [dict get $eco cleared]"
  }
  puts $handle "fillers placed: [dict get $eco fillers]"
  puts $handle "check_placement: passed"
  puts $handle "router DRC violations: [dict get $eco drc] ([file tail [dict get $eco drc_report]])"
  puts $handle "run time: [dict get $eco seconds] s"
  foreach key {added removed resized moved nets} {
    if {[llength [dict get $changes $key]] > 0} {
      puts $handle ""
      puts $handle "$key:"
      foreach name [dict get $changes $key] {
        puts $handle "  $name"
      }
    }
  }
  close $handle
}

# an input port whose loads are not all buffers gets one buffer ahead of them, placed at its first load
proc mend_port_buffers {cell skipped} {
  set block [ord::get_db_block]
  set mended {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne {INPUT} || [$bterm getName] in $skipped} {
      continue
    }
    set net [$bterm getNet]
    if {[none $net]} {
      continue
    }
    set logic {}
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend logic $iterm
      }
    }
    if {[llength $logic] == 0} {
      continue
    }
    lassign [[[lindex $logic 0] getInst] getLocation] x y
    set buffer [insert_buffer -net [$net getName] -buffer_cell $cell -location [list [to_micron $x] [to_micron $y]] \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    lappend mended [$bterm getName]
  }
  return $mended
}
