source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set level $::env(LEVEL)
set corner [string toupper $::env(CORNER)]
set database $::env(BUILD)/final.odb
set parasitics $::env(SPEF)
set view $::env(LIBERTY)

# inputs
set libraries [macro_libraries $corner]
foreach path [concat [list $database $parasitics $::env(SDC) $view] $libraries] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "clock arrivals of $level at $corner: $path is missing or empty"
  }
}

# one corner a session, as sign-off times it
read_libraries $corner $libraries
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $parasitics

# a driver without parasitics is allowed only where nothing loads its net
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq {} || $net eq {NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "$parasitics leaves [llength $unannotated] loaded nets of $level without parasitics, first [lindex $unannotated 0]"
}

# an arrival is taken midway between its early and late values, as the port budgets count it
proc rise_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of the rising edge of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# the kit's SRAMs count as registers and the lanes do not, as in the mean that the port budgets use
proc clock_registers {clock} {
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    dict set registers [get_full_name $cell] [rise_arrival $pin $clock]
  }
  if {[dict size $registers] == 0} {
    error "no register of $::level on $clock"
  }
  return $registers
}

proc spread {times} {
  set order [lsort -real -stride 2 -index 1 $times]
  set sum 0.0
  foreach {name time} $times {
    set sum [expr {$sum + $time}]
  }
  return [dict create count [dict size $times] low [lindex $order 1] high [lindex $order end] \
    mean [expr {$sum / [dict size $times]}] earliest [lindex $order 0] latest [lindex $order end-1]]
}

set lines [list "$level at $corner: $database with $parasitics"]

# registers on the port paths
set port_registers {}
foreach pin [get_fanout -from [get_ports $port_inputs] -endpoints_only] {
  if {![get_property $pin is_port]} {
    lappend port_registers [get_full_name [get_property $pin instance]]
  }
}
foreach pin [get_fanin -to [get_ports $port_outputs] -startpoints_only] {
  if {![get_property $pin is_port]} {
    lappend port_registers [get_full_name [get_property $pin instance]]
  }
}
set port_registers [lsort -unique $port_registers]

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clocks {
  set registers [clock_registers $clock]
  set all [spread $registers]
  set mean [dict get $all mean]
  lappend lines [format "%s registers: %d, %.1f to %.1f ps, mean %.1f ps, earliest %s, latest %s" $clock \
    [dict get $all count] [dict get $all low] [dict get $all high] $mean [dict get $all earliest] [dict get $all latest]]

  set offsets {}
  foreach name $port_registers {
    if {[dict exists $registers $name]} {
      dict set offsets $name [expr {[dict get $registers $name] - $mean}]
    }
  }
  if {[dict size $offsets] == 0} {
    error "no port register of $level on $clock"
  }
  set ports [spread $offsets]
  lappend lines [format "%s port registers: %d, %.1f to %.1f ps, %+.1f to %+.1f ps from the mean, earliest %s, latest %s" \
    $clock [dict get $ports count] [expr {$mean + [dict get $ports low]}] [expr {$mean + [dict get $ports high]}] \
    [dict get $ports low] [dict get $ports high] [dict get $ports earliest] [dict get $ports latest]]

  set macros {}
  dict for {name time} $registers {
    if {[get_property [get_cells $name] ref_name] in $kit_macros} {
      dict set macros $name $time
    }
  }
  if {[dict size $macros]} {
    set sram [spread $macros]
    lappend lines [format "%s SRAM clock pins: %d, %.1f to %.1f ps" $clock [dict get $sram count] [dict get $sram low] \
      [dict get $sram high]]
  }
}

# clock pins of the blocks
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} {
    continue
  }
  foreach pin [get_pins [$inst getName]/*] {
    if {[get_property $pin direction] ne {input} || ![get_property $pin is_clock]} {
      continue
    }
    set found {}
    foreach clock $clocks {
      if {![catch {rise_arrival $pin $clock} time]} {
        lappend found $clock
        lappend lines [format "%s at %s: %.1f ps" $clock [get_full_name $pin] $time]
      }
    }
    if {[llength $found] != 1} {
      error "[get_full_name $pin] is reached by [llength $found] clocks"
    }
  }
}

# insertion delay in the level's timing view at 0 ps input transition, from the rising edge
proc clock_tree_paths {path} {
  set handle [open $path]
  set templates {}
  set paths {}
  set template {}
  set pin {}
  set kind {}
  set table {}
  set axis {}
  while {[gets $handle line] >= 0} {
    if {[regexp {lu_table_template\s*\(\s*(\w+)\s*\)} $line -> template]} {
      continue
    }
    if {$template ne {} && [regexp {variable_1\s*:\s*(\w+)} $line -> variable]} {
      dict set templates $template variable $variable
      continue
    }
    if {$template ne {} && [regexp {index_1\s*\(\s*"\s*([^,"]+)} $line -> index]} {
      dict set templates $template start $index
      set template {}
      continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set kind {}
      continue
    }
    if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
      set kind [expr {[regexp {^(min|max)_clock_tree_path$} $type -> bound] ? $bound : {}}]
      set table {}
      continue
    }
    if {$kind eq {}} {
      continue
    }
    if {[regexp {cell_rise\s*\(\s*(\w+)\s*\)} $line -> table]} {
      set axis [expr {[dict exists $templates $table] ? [dict get $templates $table] : {}}]
      continue
    }
    if {$table ne {} && [regexp {index_1\s*\(\s*"\s*([^,"]+)} $line -> index]} {
      dict set axis start $index
      continue
    }
    if {$table ne {} && [regexp {values\s*\(\s*"\s*([^,"]+)} $line -> value]} {
      if {![dict exists $axis variable] || [dict get $axis variable] ne {input_net_transition}
          || ![dict exists $axis start] || [dict get $axis start] != 0} {
        close $handle
        error "$path: the $kind clock tree path of $pin is not indexed by input transition from 0 ps"
      }
      dict set paths $pin $kind $value
      set table {}
    }
  }
  close $handle
  return $paths
}

set paths [clock_tree_paths $view]
foreach clock $clocks {
  if {![dict exists $paths $clock min] || ![dict exists $paths $clock max]} {
    error "$view holds no clock tree path of $clock"
  }
  lappend lines [format "%s in %s: %.1f to %.1f ps" $clock [file tail $view] [dict get $paths $clock min] \
    [dict get $paths $clock max]]
}

set handle [open $::env(REPORT) w]
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle
