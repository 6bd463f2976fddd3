source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set level $::env(LEVEL)
set corner [string toupper $::env(CORNER)]
set database $::env(BUILD)/final.odb
set parasitics $::env(SPEF)
set constraints $::env(SDC)

# inputs
set libraries [macro_libraries $corner]
foreach path [concat [list $database $parasitics $constraints] [kit_libraries $corner] $libraries] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "macro timing of $level at $corner: $path is missing or empty"
  }
}

read_libraries $corner $libraries
read_db $database
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $parasitics

with_output_to_variable text {report_units}
if {![regexp {time\s+1ps} $text]} {
  error "macro timing of $level: the time unit is not 1 ps"
}

# a driver without parasitics is allowed only where nothing loads its net
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq {} || $net eq {NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    error "$parasitics leaves the loaded net [get_full_name $net] of $level without parasitics"
  }
}

proc finite {value} {
  return [expr {[string is double -strict $value] && $value ne {INF} && abs($value) < 1e29}]
}

set buffers {}
proc is_buffer {cell} {
  set master [get_property $cell ref_name]
  if {![dict exists $::buffers $master]} {
    dict set ::buffers $master [get_property [lindex [get_lib_cells -of_objects $cell] 0] is_buffer]
  }
  return [dict get $::buffers $master]
}

# the buffers in front of an input pin, and the cell or port that drives the first of them
proc buffer_chain {pin} {
  set chain {}
  set net [get_nets -quiet -of_objects $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq {} || [llength [get_ports -quiet -of_objects $net]]} {
      return [list $chain {}]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return [list $chain {}]
    }
    set cell [get_property $driver instance]
    if {![is_buffer $cell]} {
      return [list $chain $cell]
    }
    lappend chain [get_full_name $cell]
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  error "the buffer chain in front of [get_full_name $pin] is longer than 64 cells"
}

# the worst slack over pins, where every pin must be constrained
proc worst_slack {pins property} {
  set worst {}
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {![finite $slack]} {
      error "[get_full_name $pin] has no [dict get {slack_max setup slack_min hold} $property] slack, so it is not constrained"
    }
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# macros of the level itself, not those inside blocks
set macros {}
foreach master $kit_macros {
  set cells [get_cells -quiet -hierarchical * -filter "ref_name == $master"]
  if {[llength $cells] == 0} {
    error "$level has no instance of $master"
  }
  lappend macros {*}$cells
}
if {[llength $macros] == 0} {
  error "$level has no macros"
}

# per macro: timed pins, slacks, clock arrival and hold cells
# an input tied to a constant and an output that drives nothing have no paths, so they are left out
set rows {}
foreach macro $macros {
  set name [get_full_name $macro]
  set inputs {}
  set outputs {}
  set clock_pins {}
  set hold_cells {}
  foreach pin [get_pins -of_objects $macro] {
    set direction [get_property $pin direction]
    if {$direction eq {input} && [get_property $pin is_clock]} {
      lappend clock_pins $pin
    } elseif {$direction eq {input}} {
      lassign [buffer_chain $pin] chain source
      foreach cell $chain {
        if {[string match hold* $cell]} {
          dict set hold_cells $cell 1
        }
      }
      if {$source ne {} && [llength [get_pins -quiet -of_objects $source -filter "direction == input"]] == 0} {
        continue
      }
      lappend inputs $pin
    } elseif {$direction eq {output}} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq {} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        continue
      }
      lappend outputs $pin
    }
  }
  if {[llength $inputs] == 0 || [llength $outputs] == 0 || [llength $clock_pins] == 0} {
    error "$name has [llength $inputs] timed inputs, [llength $outputs] timed outputs and [llength $clock_pins] clock pins"
  }

  # the latest clock pin, since the register file has one for each port
  set arrival {}
  foreach pin $clock_pins {
    if {[llength [get_property $pin clocks]] != 1} {
      error "[get_full_name $pin] is reached by [llength [get_property $pin clocks]] clocks"
    }
    set time [get_property $pin arrival_max_rise]
    if {![finite $time]} {
      error "[get_full_name $pin] has no rising clock arrival"
    }
    if {$arrival eq {} || $time > $arrival} {
      set arrival $time
    }
  }

  lappend rows [list $name [get_property $macro ref_name] [llength $inputs] \
    [worst_slack $inputs slack_max] [worst_slack $inputs slack_min] [llength $outputs] \
    [worst_slack $outputs slack_max] [worst_slack $outputs slack_min] $arrival [dict size $hold_cells]]
}

# table
set width [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row 0]}]]
set format "%-${width}s %-18s %6s %8s %8s %7s %9s %8s %13s %10s"
set lines [list "$level at $corner, [file tail $constraints]: $database with $parasitics, times in ps, clock arrival late and rising"]
lappend lines [format $format macro master inputs setup_in hold_in outputs setup_out hold_out clock_arrival hold_cells]
foreach row $rows {
  lassign $row name master input_count setup_in hold_in output_count setup_out hold_out arrival holds
  lappend lines [format $format $name $master $input_count [format %.1f $setup_in] [format %.1f $hold_in] \
    $output_count [format %.1f $setup_out] [format %.1f $hold_out] [format %.1f $arrival] $holds]
}

set handle [open $::env(REPORT) w]
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle
