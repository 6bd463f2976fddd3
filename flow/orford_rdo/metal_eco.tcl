source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/orford_rdo/settings.tcl
source $::env(PATCH)
set started [clock seconds]
set block_name orford_rdo

# the base's final database, as signed off
define_corners {*}$repair_corners
foreach corner $repair_corners {
  set name [string toupper $corner]
  foreach file [concat [kit_libraries $name] [macro_libraries $name]] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(BASE)/final.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set spef $::env(BUILD)/metal_eco.spef
read_extracted_corners $repair_corners $spef
set before [eco_figures $repair_corners]
set cells [cell_snapshot]
set nets [net_snapshot]

# registers by their names in the netlist, without the suffix synthesis gives them
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  dict set registers $name $inst
}

# free spare cells by type, any flavour, and the base's registers of each clock for the new flops' clock
# pins
proc cell_type {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} type
  return $type
}
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare(\d+|_[a-z]+)_[a-z]+\d+$} [$inst getName]]} {
    continue
  }
  dict lappend free [cell_type [[$inst getMaster] getName]] $inst
}
set domains [clock_domain_registers {clk ring_clk}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a spare's cluster, by its name before any rename
set spare_cluster {}
proc cluster_of {inst} {
  global spare_cluster
  if {![dict exists $spare_cluster $inst]} {
    regexp {^(spare(?:\d+|_[a-z]+))_} [$inst getName] -> cluster
    dict set spare_cluster $inst $cluster
  }
  return [dict get $spare_cluster $inst]
}

# the cone's edge: each signal's net in the base, and where its driver stands
proc port_signal_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[none $bterm]} {
    error "metal ECO: no port $name"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads $iterm
  }
  # an input port's own buffer takes the cone's loads, so the pin keeps its single load
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && ![none [$inst findITerm Y]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

set signal_net {}
set position {}
foreach edge $patch_edges {
  lassign $edge signal kind name pin
  if {$kind eq {port}} {
    set net [port_signal_net $name]
    set driver [lindex [concat [$net getBTerms] [$net getITerms]] 0]
    set point [list 0 0]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set point [centre [$iterm getInst]]
      }
    }
  } else {
    if {![dict exists $registers $name]} {
      error "metal ECO: the base has no register or macro $name"
    }
    set inst [dict get $registers $name]
    set iterm [$inst findITerm $pin]
    if {[none $iterm] || [none [$iterm getNet]]} {
      error "metal ECO: $name/$pin has no net in the base"
    }
    set net [$iterm getNet]
    set point [centre $inst]
  }
  dict set signal_net $signal $net
  dict set position $signal $point
}

# the base pins that the patch taps, whose paths its loads may slow
proc tapped_slacks {} {
  set slacks {}
  foreach net [lsort -unique [dict values $::signal_net]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        dict set slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
      }
    }
  }
  return $slacks
}
set tapped_before [tapped_slacks]

# places for the patch's cells: each at the mean of its neighbours, the edge and the changed registers
# held, then the nearest free spare of its type. A tapped base pin counts several times, so that the gate
# it feeds sits near it and the new gate, not the base register, drives the long wire.
set edge_weight 4
set nodes {}
set links {}
foreach gate $patch_gates {
  lassign $gate name cell inputs outputs
  dict set nodes $name $cell
  foreach {pin signal} $inputs {
    dict lappend links $name $signal
  }
  foreach {pin signal} $outputs {
    dict set driven_by $signal $name
  }
}
set held {}
foreach register $patch_registers {
  lassign $register kind name cell clock data output instance
  if {$kind eq {new}} {
    dict set nodes $name $cell
    dict lappend links $name $data
    dict set driven_by $output $name
  } else {
    if {![dict exists $registers $name]} {
      error "metal ECO: the base has no register $name"
    }
    dict set held $name [centre [dict get $registers $name]]
    dict lappend links $name $data
  }
}
set neighbours {}
dict for {name signals} $links {
  foreach signal $signals {
    if {[dict exists $driven_by $signal]} {
      set other [dict get $driven_by $signal]
      dict lappend neighbours $name $other
      dict lappend neighbours $other $name
    } elseif {[dict exists $position $signal]} {
      dict lappend neighbours $name [list edge $signal]
    }
  }
}
set sum_x 0.0
set sum_y 0.0
set count 0
foreach point [concat [dict values $position] [dict values $held]] {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
  incr count
}
set start [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
set place {}
dict for {name cell} $nodes {
  dict set place $name $start
}
dict for {name point} $held {
  dict set place $name $point
}
for {set round 0} {$round < 50} {incr round} {
  dict for {name cell} $nodes {
    if {![dict exists $neighbours $name]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $neighbours $name] {
      set weight 1
      if {[lindex $other 0] eq {edge}} {
        set point [dict get $position [lindex $other 1]]
        set weight $edge_weight
      } else {
        set point [dict get $place $other]
      }
      set sum_x [expr {$sum_x + $weight * [lindex $point 0]}]
      set sum_y [expr {$sum_y + $weight * [lindex $point 1]}]
      incr count $weight
    }
    dict set place $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

set chosen {}
foreach name [lsort [dict keys $nodes]] {
  set cell [cell_type [dict get $nodes $name]]
  if {![dict exists $free $cell] || [llength [dict get $free $cell]] == 0} {
    error "metal ECO: no free spare $cell left for $name"
  }
  lassign [dict get $place $name] x y
  set best -1
  set best_distance {}
  set index 0
  foreach inst [dict get $free $cell] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set spares [dict get $free $cell]
  dict set chosen $name [lindex $spares $best]
  dict set free $cell [lreplace $spares $best $best]
}

# wiring, in metal only: spare inputs leave their tie net, outputs take the patch's nets
set touched {}
set all_touched {}
proc touch {net} {
  global touched all_touched
  if {![none $net]} {
    dict set touched [$net getName] 1
    dict set all_touched [$net getName] 1
  }
}
proc patch_net {signal cluster} {
  global signal_net block
  if {$signal eq {const0} || $signal eq {const1}} {
    set tie [$block findInst ${cluster}_tie_[expr {$signal eq {const0} ? {low} : {high}}]]
    set iterm [$tie findITerm [expr {$signal eq {const0} ? {L} : {H}}]]
    if {[none [$iterm getNet]]} {
      $iterm connect [odb::dbNet_create $block ${cluster}_high]
    }
    return [$iterm getNet]
  }
  if {![dict exists $signal_net $signal]} {
    set name eco_[regsub -all {[^A-Za-z0-9_]} $signal _]
    dict set signal_net $signal [odb::dbNet_create $block $name]
  }
  return [dict get $signal_net $signal]
}
proc reconnect {iterm net} {
  touch [$iterm getNet]
  if {![none [$iterm getNet]]} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# a used spare, and the tie net it leaves, are no longer kept from change
dict for {name inst} $chosen {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![none [$iterm getNet]] && [[$iterm getNet] isDoNotTouch]} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

# a new register takes the name that synthesis gives it, and its output net the RTL register's, so that
# equivalence pairs it with the synthesized netlist's register and sign-off's settings know it
set renamed {}
foreach register $patch_registers {
  lassign $register kind name cell clock data output instance
  if {$kind eq {new}} {
    dict set signal_net $output [odb::dbNet_create $block $name]
    set inst [dict get $chosen $name]
    cluster_of $inst
    dict set renamed $name [$inst getName]
    $inst rename [string map {[ \\[ ] \\]} $instance]
  }
}

global_route -start_incremental
foreach gate $patch_gates {
  lassign $gate name cell inputs outputs
  set inst [dict get $chosen $name]
  foreach {pin signal} $outputs {
    reconnect [$inst findITerm $pin] [patch_net $signal [cluster_of $inst]]
  }
}
foreach register $patch_registers {
  lassign $register kind name cell clock data output instance
  if {$kind eq {new}} {
    set inst [dict get $chosen $name]
    reconnect [$inst findITerm QN] [patch_net $output [cluster_of $inst]]
  }
}
foreach gate $patch_gates {
  lassign $gate name cell inputs outputs
  set inst [dict get $chosen $name]
  foreach {pin signal} $inputs {
    reconnect [$inst findITerm $pin] [patch_net $signal [cluster_of $inst]]
  }
}

# new flops take the clock leaf of their domain's nearest ungated register
set clock_leaves {}
foreach register $patch_registers {
  lassign $register kind name cell clock data output instance
  if {$kind eq {new}} {
    set inst [dict get $chosen $name]
    reconnect [$inst findITerm D] [patch_net $data [cluster_of $inst]]
    lassign [centre $inst] x y
    set nearest {}
    foreach other [dict get $domains $clock] {
      set base [$block findInst $other]
      set leaf [[$base findITerm CLK] getNet]
      set driver [driver_through_buffers $leaf]
      if {$driver ne {} && [string match ICG* [[$driver getMaster] getName]]} {
        continue
      }
      lassign [centre $base] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$nearest eq {} || $distance < [lindex $nearest 1]} {
        set nearest [list $leaf $distance]
      }
    }
    if {$nearest eq {}} {
      error "metal ECO: no ungated register on $clock"
    }
    reconnect [$inst findITerm CLK] [lindex $nearest 0]
    lappend clock_leaves [[lindex $nearest 0] getName]
  } else {
    set inst [dict get $registers $name]
    reconnect [$inst findITerm D] [patch_net $data {}]
  }
}

# the changed nets lose their wires and are routed again, with the rest of the layout as it stands
lassign [split $signal_layers -] bottom top
proc route_changes {} {
  global touched bottom top
  set names [lsort [dict keys $touched]]
  set touched {}
  set count [destroy_wires $names]
  global_route -end_incremental
  route_eco 3 -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(BUILD)/metal_eco_route_drc.rpt -verbose 1
  return $count
}
set destroyed [route_changes]

# an end of the patch that misses hold takes a free spare buffer of the nearest cluster ahead of it, as
# often as needed, since no cell may be added
set endpoints {}
foreach register $patch_registers {
  lassign $register kind name cell clock data output instance
  if {$kind eq {new}} {
    lappend endpoints [dict get $chosen $name]
  } else {
    lappend endpoints [dict get $registers $name]
  }
}
set hold_buffers {}
for {set round 1} {$round <= 4} {incr round} {
  read_extracted_corners $repair_corners $spef
  set misses {}
  foreach inst $endpoints {
    set pin [get_pins [$inst getName]/D]
    set slack [get_property $pin slack_min]
    if {$slack < $hold_margin} {
      lappend misses [list $inst $slack]
    }
  }
  if {[llength $misses] == 0} {
    break
  }
  global_route -start_incremental
  foreach miss $misses {
    lassign $miss inst slack
    lassign [centre $inst] x y
    set buffers [dict get $free BUFx2]
    set best -1
    set index 0
    foreach spare $buffers {
      lassign [centre $spare] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0} {
      error "metal ECO: no free spare buffer left for hold at [$inst getName]"
    }
    set buffer [lindex $buffers $best]
    dict set free BUFx2 [lreplace $buffers $best $best]
    $buffer setDoNotTouch 0
    set tie [[$buffer findITerm A] getNet]
    $tie setDoNotTouch 0
    set data [[$inst findITerm D] getNet]
    set delayed [odb::dbNet_create $block [$inst getName]_hold$round]
    reconnect [$buffer findITerm A] $data
    reconnect [$buffer findITerm Y] $delayed
    reconnect [$inst findITerm D] $delayed
    dict set chosen hold_[$inst getName]_$round $buffer
    lappend hold_buffers [format "%s ahead of %s, round %d, hold slack %.2f ps" [$buffer getName] [$inst getName] $round $slack]
  }
  incr destroyed [route_changes]
}
global_connect

file mkdir $::env(BUILD)/reports
set drc_report $::env(BUILD)/reports/metal_eco_drc.rpt
set drc [count_route_violations $drc_report]
read_extracted_corners $repair_corners $spef
set after [eco_figures $repair_corners]
report_stage_timing metal_eco
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

# the report: spares used by type and place, nets rerouted, timing before and after
set handle [open $::env(BUILD)/reports/metal_eco.rpt w]
puts $handle "metal-only ECO of $block_name on the base's final database, timed on extracted parasitics"
puts $handle ""
puts $handle [format "%-30s %12s %12s" {} before after]
foreach corner $repair_corners {
  foreach {key label} {setup_wns {setup WNS} hold_wns {hold WNS}} {
    puts $handle [format "%-30s %12.2f %12.2f" "$corner $label (ps)" [dict get $before $corner $key] [dict get $after $corner $key]]
  }
}
foreach {key label} {setup_ends {setup failing endpoints} hold_ends {hold failing endpoints} slew {slew violations}
  capacitance {capacitance violations} fanout {fanout violations}} {
  puts $handle [format "%-30s %12d %12d" $label [dict get $before $key] [dict get $after $key]]
}
set used {}
dict for {name inst} $chosen {
  dict incr used [[$inst getMaster] getName]
}
puts $handle ""
puts $handle "spare cells used: [dict size $chosen]"
dict for {cell count} $used {
  puts $handle [format "  %-24s %4d" $cell $count]
}
puts $handle ""
puts $handle "tapped base pins, worst slack of their paths over both corners (ps)"
puts $handle [format "  %-48s %10s %10s %10s %10s" pin {setup} {after} {hold} {after}]
dict for {pin slacks} $tapped_before {
  lassign $slacks setup hold
  set setup_after [get_property [get_pins $pin] slack_max]
  set hold_after [get_property [get_pins $pin] slack_min]
  set row [list $pin]
  foreach value [list $setup $setup_after $hold $hold_after] {
    lappend row [expr {[string is double -strict $value] ? [format %.2f $value] : $value}]
  }
  puts $handle [format "  %-48s %10s %10s %10s %10s" {*}$row]
}
puts $handle ""
set touched_nets [lsort [dict keys $all_touched]]
puts $handle "nets rerouted: [llength $touched_nets], of which $destroyed had wires"
puts $handle "spare buffers for hold: [llength $hold_buffers]"
foreach line $hold_buffers {
  puts $handle "  $line"
}
puts $handle "clock leaves joined: [lsort -unique $clock_leaves]"
puts $handle "router DRC violations: $drc ([file tail $drc_report])"
set changes [layout_changes $cells $nets]
foreach key {added removed resized moved} {
  puts $handle "cells $key: [llength [dict get $changes $key]]"
}
puts $handle "run time: [expr {[clock seconds] - $started}] s"
puts $handle ""
puts $handle "patch cell -> spare (x, y um), and the instance name of a spare flop that became a register"
dict for {name inst} $chosen {
  lassign [centre $inst] x y
  if {[dict exists $renamed $name]} {
    puts $handle [format "  %-48s %-22s %8.3f %8.3f %s" $name [dict get $renamed $name] [to_micron $x] [to_micron $y] [$inst getName]]
  } else {
    puts $handle [format "  %-48s %-22s %8.3f %8.3f" $name [$inst getName] [to_micron $x] [to_micron $y]]
  }
}
puts $handle ""
puts $handle "nets rerouted:"
foreach name $touched_nets {
  puts $handle "  $name"
}
close $handle

save_stage_def final
write_verilog -remove_cells $fill_cells $::env(BUILD)/final.v
