lassign $argv top out sdc
set words [lrange $argv 3 end]
set sources {}
set boxes {}
set box_parameters {}
set units {}
set untouched {}
for {set i 0} {$i < [llength $words]} {incr i} {
  set word [lindex $words $i]
  switch -- $word {
    -blackbox { lappend boxes [lindex $words [incr i]] }
    -box_parameter { lappend box_parameters [lindex $words [incr i]] }
    -keep { lappend units [lindex $words [incr i]] }
    -dont_touch { lappend untouched [lindex $words [incr i]] }
    default { lappend sources $word }
  }
}
file mkdir $out
set_thread_count 4

# libraries: slow corner, three flavours, macros last
foreach file $env(SYNTH_LIBERTY) {
  read_liberty $file
}

# barred cells
# DFFHQx4, DFFLQx4 and DFFASRHQN have no scan twin, and the scan cells go in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN* SDF*}

# a metal-only ECO's cones are mapped to the spare cells' types alone
if {[info exists env(SYNTH_CELLS)]} {
  set_dont_use [get_lib_cells *]
  unset_dont_use [concat $env(SYNTH_CELLS) [lindex $env(SYNTH_TIE_HIGH) 0] [lindex $env(SYNTH_TIE_LOW) 0]]
  set_tie_cells -high $env(SYNTH_TIE_HIGH) -low $env(SYNTH_TIE_LOW)
}

# leak price bounds the SLVT share
set_layout_estimate -figures $env(SYNTH_FIGURES)

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units keep their borders, so the flat netlist names each cell by its unit
set_keep_hierarchy {*}$units

# design and constraints
set options {}
foreach box $boxes {
  lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc
foreach instance $untouched {
  set_dont_touch [get_cells $instance]
}

# synthesis and reports
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells_by_unit.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat -paths $out/$top.v

# a hardened block is built at one setting and the readers downstream take no parameters on a macro, so
# each box's parameters are checked against the setting it was built with and then dropped
set handle [open $out/$top.v]
set text [read $handle]
close $handle
foreach box $boxes {
  set pattern "\\m$box #\\(((?:\\.\\w+\\(\[^()\]*\\),? *)+)\\) "
  foreach {match settings} [regexp -all -inline $pattern $text] {
    foreach {setting name value} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $settings] {
      if {![regexp {^(?:\d*'s?([hdb]))?([0-9a-fA-F]+)$} $value -> base digits]} {
        set base x
      }
      set number [switch -- $base {h {expr 0x$digits} b {expr 0b$digits} d - {} {scan $digits %d} default {string cat $value}}]
      if {[lsearch -exact $box_parameters "$name=$number"] < 0} {
        puts "ERROR: $box is built with \"[join $box_parameters]\", and the netlist gives it $name = $value"
        exit 1
      }
    }
  }
  regsub -all $pattern $text "$box " text
}
set handle [open $out/$top.v w]
puts -nonewline $handle $text
close $handle
