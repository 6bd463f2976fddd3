set faults 0
proc fault {text} {
  puts "fault: $text"
  incr ::faults
}

# constraints that match nothing
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach query $unmatched {
  fault "the constraints' $query matches nothing"
}

# unconstrained endpoints
estimate_parasitics -placement
set report $::env(REPORT_DIR)/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set channel [open $report]
set text [read $channel]
close $channel
# spare flip-flops have their clock pins tied low until an ECO uses them
set heading {}
set listed {}
foreach line [concat [split $text \n] {{}}] {
  if {[string match {  *} $line] && $heading ne {}} {
    lappend listed [string trim $line]
    continue
  }
  if {$heading ne {}} {
    set others [lsearch -all -inline -not -glob $listed {spare*_dff*/CLK}]
    if {![string match {*unclocked register*} $heading] || [llength $listed] == 0 || [llength $others] > 0} {
      fault "$heading ([llength [lsearch -all -inline -glob $listed {spare*_dff*/CLK}]] spare flop clock pins among them)"
    }
    set heading {}
    set listed {}
  }
  if {[regexp {There (?:is|are) ([0-9]+) } $line -> count] && $count > 0} {
    set heading [string trim $line]
  }
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fault "macro $name is not placed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault "macro $name lies outside the die"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq {} || $net eq {NULL} || [$net getSigType] ni {POWER GROUND}} {
      incr open
      if {$open <= 10} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
if {$open > 10} {
  fault "[expr {$open - 10}] more supply pins are on no supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
    fault "supply net [$net getName] has no wires"
  }
}

puts "place check: [llength $macros] macros, $faults faults"
if {$faults > 0} {
  exit 1
}
