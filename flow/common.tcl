# the layout tool's own settings, from tools/
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne {}} {
  source $::env(LAYOUT_HOOKS)
}

proc kit_lefs {} {
  set lef $::env(PLATFORM_DIR)/lef
  set files [list $lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend files $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

proc kit_libraries {corner} {
  set lib $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc read_libraries {corner macro_libraries} {
  foreach file [concat [kit_libraries $corner] $macro_libraries] {
    read_liberty $file
  }
}

proc macro_lefs {} {
  set files {}
  foreach cell $::kit_macros {
    lappend files $::env(PLATFORM_DIR)/lef/$cell.lef
  }
  foreach cell $::blocks {
    lappend files $::env(VIEWS)/$cell.lef
  }
  return $files
}

# the kit's SRAM views are typical only and serve every corner
proc macro_libraries {corner} {
  set files {}
  foreach cell $::kit_macros {
    lappend files $::env(PLATFORM_DIR)/lib/NLDM/$cell.lib
  }
  foreach cell $::blocks {
    lappend files $::env(VIEWS)/${cell}_[string tolower $corner].lib
  }
  return $files
}

proc open_stage {stage corner} {
  read_libraries $corner [macro_libraries $corner]
  read_db $::env(BUILD)/$stage.odb
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# supply pins only on the grid's pin layer, not where rails and straps meet the die edge
proc keep_supply_pins {layer} {
  foreach net {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $net]
    set shapes {}
    set dropped 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          incr dropped
        }
      }
      odb::dbBPin_destroy $bpin
    }
    if {[llength $shapes] == 0} {
      error "no supply pin of $net on $layer"
    }
    foreach shape $shapes {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin {*}$shape
      $bpin setPlacementStatus FIRM
    }
    puts "supply pins of $net: [llength $shapes] on $layer, $dropped shapes on other layers dropped"
  }
}

proc save_stage {stage} {
  write_db $::env(BUILD)/$stage.odb
}

proc none {object} {
  return [expr {$object eq {} || $object eq {NULL}}]
}

proc micron {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc find_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# the one macro or block whose name matches, whatever cells share its wrapper's name
proc find_one_block {pattern} {
  set found {}
  foreach inst [find_instances $pattern] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$pattern matches [llength $found] macros or blocks, expected one"
  }
  return [lindex $found 0]
}

proc place_block {pattern x y orient} {
  set inst [find_one_block $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return $inst
}

proc add_region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [micron $x0] [micron $y0] [micron $x1] [micron $y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach pattern $patterns {
    foreach inst [find_instances $pattern] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "region $name holds no cells"
  }
  puts "region $name: $count cells in {$box}"
}

proc report_stage_timing {stage} {
  puts "timing $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
}

# scan cells and clock domains

proc scan_master {master} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> drive vt]} {
    return {}
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc swap_scan_flops {scan_enable exclude} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set name [$inst getName]
    set target [scan_master [$master getName]]
    if {[matches_any $name $exclude]} {
      lappend kept $name
      continue
    }
    if {$target eq {}} {
      if {[string match ICG* [$master getName]]} {
        continue
      }
      error "no scan cell for $name ([$master getName])"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![none $net] && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $target $name]
    if {![none $group]} {
      $group addInst $scan
    }
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $kept] kept: [lsort $kept]"
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && ![none $net]} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc clock_domain_registers {clocks} {
  set domains {}
  foreach clock $clocks {
    dict set domains $clock {}
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[none [$inst findITerm SI]] || [none [$inst findITerm SE]]} {
      continue
    }
    set root [clock_root $inst]
    if {![dict exists $domains $root]} {
      error "scan flop [$inst getName] is clocked from '$root', not from one of $clocks"
    }
    dict lappend domains $root [$inst getName]
  }
  return $domains
}

proc driver_through_buffers {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
    if {[none $net]} {
      return {}
    }
  }
  return {}
}

# loads behind buffers that placement may have added
proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {![none $output]} {
            lappend next $output
          }
        } else {
          lappend loads $iterm
        }
      }
    }
    set nets $next
  }
  return $loads
}

# synchronizer pairs
# a first stage is a register fed straight from another clock domain
proc synchronizer_pairs {domains} {
  set block [ord::get_db_block]
  set domain_of {}
  dict for {clock names} $domains {
    foreach name $names {
      dict set domain_of $name $clock
    }
  }
  set pairs {}
  dict for {clock names} $domains {
    foreach name $names {
      set inst [$block findInst $name]
      set input [[$inst findITerm D] getNet]
      if {[none $input]} {
        continue
      }
      set source [driver_through_buffers $input]
      if {$source eq {} || ![dict exists $domain_of [$source getName]]} {
        continue
      }
      if {[dict get $domain_of [$source getName]] eq $clock} {
        continue
      }
      foreach iterm [loads_through_buffers [[$inst findITerm QN] getNet]] {
        set load [$iterm getInst]
        if {$load ne $inst && [[$iterm getMTerm] getName] eq {D} && [dict exists $domain_of [$load getName]]} {
          dict set pairs $name [$load getName]
        }
      }
    }
  }
  return $pairs
}

# one upright strip per chain, walked down its west half and up its east half, so that both ends lie
# near the scan pins on the north edge
# flops behind one clock gate stay together in a chain, because the shift path between two gates'
# branches needs hold cells for their skew
proc order_chains {names count} {
  set block [ord::get_db_block]
  set groups {}
  foreach name $names {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set point [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $point
  }
  set centres {}
  dict for {net points} $groups {
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 1]
      incr y [lindex $point 2]
    }
    lappend centres [list $net [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }

  # serpentine of group centres per strip
  set strips [expr {max(1, $count)}]
  set centres [lsort -integer -index 1 $centres]
  set walk {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $centres [expr {$strip * [llength $centres] / $strips}] [expr {($strip + 1) * [llength $centres] / $strips - 1}]]
    lappend walk {*}[serpentine $part [expr {$strip % 2 ? {up} : {down}}]]
  }
  set order {}
  foreach net $walk {
    lappend order {*}[serpentine [dict get $groups $net] down]
  }

  set total [llength $order]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chains [lrange $order [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
  }
  return $chains
}

proc serpentine {points direction} {
  set step [micron 6.0]
  set rows {}
  foreach point $points {
    dict lappend rows [expr {[lindex $point 2] / $step}] $point
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$direction eq {down}} {
    set keys [lreverse $keys]
  }
  set order {}
  set flip 0
  foreach row $keys {
    set line [lsort -integer -index 1 [dict get $rows $row]]
    if {$flip} {
      set line [lreverse $line]
    }
    foreach point $line {
      lappend order [lindex $point 0]
    }
    set flip [expr {!$flip}]
  }
  return $order
}

# strap ends closed to pins
# the first strap of a pair is centred on the offset and the second follows after the spacing
proc strap_stretches {strap length margin} {
  lassign $strap width spacing pitch offset
  set stretches {}
  for {set x $offset} {$x - $width < $length} {set x [expr {$x + $pitch}]} {
    set low [expr {max(0.0, $x - $width / 2 - $margin)}]
    set high [expr {min($length, $x + 1.5 * $width + $spacing + $margin)}]
    lappend stretches [list $low $high]
  }
  return $stretches
}

proc pin_exclusions {edge stretches} {
  set options {}
  foreach stretch $stretches {
    lassign $stretch low high
    lappend options -exclude [format "%s:%.3f-%.3f" $edge $low $high]
  }
  return $options
}

# pins from a table of name, edge, layer, lower left corner and size in um
proc read_pin_table {path} {
  set handle [open $path]
  set rows {}
  foreach line [split [read $handle] "\n"] {
    if {$line eq {} || [string match #* $line] || [string match name,* $line]} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 7} {
      error "pin table $path: cannot read '$line'"
    }
    lappend rows $fields
  }
  close $handle
  return $rows
}

proc place_pins_from_table {path} {
  set block [ord::get_db_block]
  set rows [read_pin_table $path]
  set listed {}
  foreach row $rows {
    lassign $row name edge layer x y width height
    if {[none [$block findBTerm $name]]} {
      error "pin table $path names $name, which the netlist does not have"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {$x + $width / 2}] [expr {$y + $height / 2}]] \
      -pin_size [list $width $height]
    lappend listed $name
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getName] ni $listed} {
      error "pin [$bterm getName] is not in the pin table $path"
    }
  }
  puts "pins: [llength $rows] placed from $path"
  return $rows
}

# the band in front of the pins, on the layers given for each edge. on a pin's own layer each pin keeps a
# slot of its track widened by the clearance, so that its own wire leaves the pin straight through the band
proc pin_band_rects {rows depth edge_layers clearance reach} {
  set die [[ord::get_db_block] getDieArea]
  set width [to_micron [$die xMax]]
  set height [to_micron [$die yMax]]
  set rects {}
  foreach {edge layers} $edge_layers {
    set pins [lsearch -all -inline -index 1 $rows $edge]
    if {$pins eq {}} {
      continue
    }
    if {$edge eq {north}} {
      set low 0.0
      set high $width
    } else {
      set low [expr {max(0.0, [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 4}]] - $reach)}]
      set high [expr {min($height, [tcl::mathfunc::max {*}[lmap pin $pins {expr {[lindex $pin 4] + [lindex $pin 6]}}]] + $reach)}]
    }
    foreach layer $layers {
      set slots {}
      foreach pin $pins {
        lassign $pin name pin_edge pin_layer x y pin_width pin_height
        if {$pin_layer ne $layer} {
          continue
        }
        set gap [dict get $clearance $layer]
        if {$edge eq {north}} {
          lappend slots [list [expr {$x - $gap}] [expr {$x + $pin_width + $gap}]]
        } else {
          lappend slots [list [expr {$y - $gap}] [expr {$y + $pin_height + $gap}]]
        }
      }
      set start $low
      foreach slot [lsort -real -index 0 $slots] {
        lassign $slot slot_low slot_high
        if {$slot_low > $start} {
          lappend rects [band_rect $edge $layer $start $slot_low $depth $width $height]
        }
        set start [expr {max($start, $slot_high)}]
      }
      if {$high > $start} {
        lappend rects [band_rect $edge $layer $start $high $depth $width $height]
      }
    }
  }
  return $rects
}

proc band_rect {edge layer low high depth width height} {
  switch $edge {
    north {return [list $layer $low [expr {$height - $depth}] $high $height]}
    west {return [list $layer 0.0 $low $depth $high]}
    east {return [list $layer [expr {$width - $depth}] $low $width $high]}
  }
  error "no band along the $edge edge"
}

# the keep-out of the straps around each pin's track through the band
proc pin_track_rects {rows depth clearance} {
  set die [[ord::get_db_block] getDieArea]
  set width [to_micron [$die xMax]]
  set height [to_micron [$die yMax]]
  set rects {}
  foreach pin $rows {
    lassign $pin name edge layer x y pin_width pin_height
    set gap [dict get $clearance $layer]
    switch $edge {
      north {lappend rects [list $layer [expr {$x - $gap}] [expr {$height - $depth - $gap}] [expr {$x + $pin_width + $gap}] $height]}
      west {lappend rects [list $layer 0.0 [expr {$y - $gap}] [expr {$depth + $gap}] [expr {$y + $pin_height + $gap}]]}
      east {lappend rects [list $layer [expr {$width - $depth - $gap}] [expr {$y - $gap}] $width [expr {$y + $pin_height + $gap}]]}
    }
  }
  return $rects
}

proc add_obstructions {rects} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set made {}
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    lappend made [odb::dbObstruction_create $block [$tech findLayer $layer] [micron $x0] [micron $y0] [micron $x1] [micron $y1]]
  }
  return $made
}

# routing obstructions of a band stay only while the lane is routed, so that no view or report shows them
proc remove_obstructions {rects} {
  set block [ord::get_db_block]
  set wanted {}
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    lappend wanted [list $layer [micron $x0] [micron $y0] [micron $x1] [micron $y1]]
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$key in $wanted} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [llength $rects]} {
    error "removed $removed of [llength $rects] band obstructions"
  }
}

# scan pins above their chain ends
proc move_scan_pins {chains layer {stretches {}}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set taken {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMax] == [$die yMax]} {
        lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitchX]
  foreach chain $chains {
    lassign $chain scan_in scan_out first last
    foreach port [list $scan_in $scan_out] inst [list $first $last] {
      set bterm [$block findBTerm $port]
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set index [lsearch -exact $taken [expr {([$box xMin] + [$box xMax]) / 2}]]
        set taken [lreplace $taken $index $index]
      }
      set box [[$block findInst $inst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      for {set step 0} {$step < 2000} {incr step} {
        set candidate [expr {$x + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * 2 * $pitch}]
        set free [expr {$candidate > 2 * $pitch && $candidate < [$die xMax] - 2 * $pitch}]
        foreach other $taken {
          if {abs($other - $candidate) < 3 * $pitch} {
            set free 0
            break
          }
        }
        foreach stretch $stretches {
          lassign $stretch low high
          if {$candidate >= [micron $low] && $candidate <= [micron $high]} {
            set free 0
            break
          }
        }
        if {$free} {
          break
        }
      }
      place_pin -pin_name $port -layer $layer -location [list [to_micron $candidate] [to_micron [$die yMax]]] -force_to_die_boundary
      lappend taken $candidate
    }
  }
}

# synchronizer stages together
proc keep_pairs_together {order pairs} {
  set seconds [dict values $pairs]
  set result {}
  foreach name $order {
    if {[lsearch -exact $seconds $name] >= 0} {
      continue
    }
    lappend result $name
    if {[dict exists $pairs $name]} {
      lappend result [dict get $pairs $name]
    }
  }
  return $result
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq {}} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq {}} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc drive_scan_output {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {![none $old]} {
    $bterm disconnect
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach driver $drivers {
        set inst [$driver getInst]
        $driver disconnect
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

proc stitch_chains {plan limit} {
  set block [ord::get_db_block]
  set ::scan_chain_ends {}
  set clocks {}
  foreach entry $plan {
    lappend clocks [lindex $entry 0]
  }
  set domains [clock_domain_registers [lsort -unique $clocks]]
  set pairs [synchronizer_pairs $domains]
  puts "scan: synchronizer first stages kept ahead of their second: [dict keys $pairs]"
  set chain_report {}
  foreach clock [lsort -unique $clocks] {
    set ports {}
    foreach entry $plan {
      if {[lindex $entry 0] eq $clock} {
        lappend ports [lrange $entry 1 2]
      }
    }
    set names [dict get $domains $clock]
    set chains [order_chains $names [llength $ports]]
    foreach order $chains port_pair $ports {
      lassign $port_pair scan_in scan_out
      set order [keep_pairs_together $order $pairs]
      if {[llength $order] > $limit} {
        puts "scan: chain $scan_in on $clock holds [llength $order] flops, over $limit"
      }
      set net [port_net $scan_in]
      foreach name $order {
        set inst [$block findInst $name]
        set si [$inst findITerm SI]
        if {![none [$si getNet]]} {
          $si disconnect
        }
        $si connect $net
        set net [[$inst findITerm QN] getNet]
      }
      if {[dict exists $pairs [lindex $order end]]} {
        error "chain $scan_in ends on a synchronizer first stage"
      }
      drive_scan_output $scan_out $net
      lappend chain_report "$scan_in $scan_out $clock [llength $order]"
      lappend ::scan_chain_ends [list $scan_in $scan_out [lindex $order 0] [lindex $order end]]
    }
  }
  foreach line $chain_report {
    puts "scan chain $line"
  }
}

# chain plan from {clock count} pairs
proc plan_chains {chains port_offset} {
  set plan {}
  set bit $port_offset
  foreach entry $chains {
    lassign $entry clock count
    for {set chain 0} {$chain < $count} {incr chain} {
      lappend plan [list $clock "scan_in\[$bit\]" "scan_out\[$bit\]"]
      incr bit
    }
  }
  return $plan
}

# set_driving_cell is skipped in every file the constraints source, because the driving cell would
# otherwise be counted into every arc of a block's timing view
proc read_sdc_without_drivers {path} {
  rename ::set_driving_cell ::set_driving_cell_held
  proc ::set_driving_cell {args} {}
  set failed [catch {read_sdc $path} message]
  rename ::set_driving_cell {}
  rename ::set_driving_cell_held ::set_driving_cell
  if {$failed} {
    error $message
  }
}

# supply bumps on a checkerboard
# each bump feeds the top straps under its pad
proc write_bump_sources {path pitch pad} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [to_micron [$die xMax]]
  set height [to_micron [$die yMax]]
  set handle [open $path w]
  puts $handle "# written by the power grid stage of the layout flow"
  puts $handle "\[power\]"
  foreach net {VDD VSS} shift {0.25 0.75} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne {M9}} {
          continue
        }
        lappend straps [list [to_micron [expr {([$wire xMin] + [$wire xMax]) / 2}]] [to_micron [$wire yMin]] [to_micron [$wire yMax]]]
      }
    }
    set points {}
    for {set x [expr {$shift * $pitch}]} {$x < $width} {set x [expr {$x + $pitch}]} {
      for {set y [expr {$shift * $pitch}]} {$y < $height} {set y [expr {$y + $pitch}]} {
        set found 0
        foreach strap $straps {
          lassign $strap strap_x low high
          if {abs($strap_x - $x) > $pad / 2} {
            continue
          }
          foreach offset [list [expr {-$pad / 2}] 0 [expr {$pad / 2}]] {
            set point_y [expr {$y + $offset}]
            if {$point_y >= $low && $point_y <= $high} {
              lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
              incr found
            }
          }
        }
        if {$found == 0} {
          error "bump of $net at $x $y has no M9 strap under it"
        }
      }
    }
    puts $handle "sources.$net = \[[join $points {, }]\]"
    puts "bumps: [llength $points] source points on $net"
  }
  close $handle
}

# unclocked or unconstrained paths
# the spare flops have their clock pins tied low until an ECO uses them, so only they may stay unclocked
proc require_constrained {report {unclocked_spares {}}} {
  check_setup -verbose -no_clock -unconstrained_endpoints -no_input_delay -no_output_delay > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set open_paths {}
  set spares 0
  set section {}
  foreach line $lines {
    if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.} $line]} {
      set section unclocked
      continue
    }
    if {[string match Warning* $line]} {
      set section other
      lappend open_paths $line
      continue
    }
    set pin [string trim $line]
    if {$section eq {unclocked} && $pin ne {}} {
      if {[matches_any [lindex [split $pin /] 0] $unclocked_spares]} {
        incr spares
      } else {
        lappend open_paths "unclocked $pin"
      }
    }
  }
  if {$spares > 0} {
    puts "constraints: $spares spare flop clock pins tied off"
  }
  if {[llength $open_paths] > 0} {
    puts [join $open_paths "\n"]
    error "constraints leave paths open, see $report"
  }
}

# clock tree, routing and hand-off

# several corners in one session serve repair, but each corner is judged alone
proc open_stage_corners {stage corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set name [string toupper $corner]
    foreach file [concat [kit_libraries $name] [macro_libraries $name]] {
      read_liberty -corner $corner $file
    }
  }
  read_db $::env(BUILD)/$stage.odb
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage_def {stage} {
  write_db $::env(BUILD)/$stage.odb
  write_def $::env(BUILD)/$stage.def
}

# the clock gate of an SRAM's own port: an ICG whose output reaches nothing but that SRAM's clock pins.
# the gate and its SRAM are one sink of the tree, so the gate stands where a buffer of the SRAM's own
# would stand
proc macro_port_gate {iterm} {
  set net [$iterm getNet]
  set driver {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq {} || ![string match ICG* [[$driver getMaster] getName]]} {
    return {}
  }
  foreach other [$net getITerms] {
    if {[$other getInst] ne $driver && [$other getInst] ne [$iterm getInst]} {
      return {}
    }
  }
  if {[llength [$net getBTerms]]} {
    return {}
  }
  return $driver
}

# the tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers.
# so each SRAM clock pin, or the clock pin of the SRAM port's own gate, is taken off the clock net before
# the tree is built, with the register nearest the SRAM on that net. each entry is the detached pin,
# that register and the SRAM's clock pin
proc detach_macro_clocks {masters pins} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $pins || [none [$iterm getNet]]} {
        continue
      }
      set sink $iterm
      set gate [macro_port_gate $iterm]
      if {$gate ne {}} {
        set sink [$gate findITerm CLK]
        if {[none [$sink getNet]]} {
          error "clock gate [$gate getName] of [$inst getName] has no clock net"
        }
      }
      lassign [$iterm getAvgXY] found x y
      set nearest {}
      set best {}
      foreach other [[$sink getNet] getITerms] {
        set master [[$other getInst] getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
          continue
        }
        lassign [[$other getInst] getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq {} || $distance < $best} {
          set best $distance
          set nearest [$other getInst]
        }
      }
      if {$nearest eq {}} {
        error "clock net [[$sink getNet] getName] of [$inst getName] has no register"
      }
      puts "clock of [$inst getName]/[[$iterm getMTerm] getName] follows [$nearest getName][expr {$gate eq {} ? {} : " through [$gate getName]"}]"
      $sink disconnect
      lappend detached [list $sink $nearest $iterm]
    }
  }
  return $detached
}

# the detached pins of one SRAM onto the net source: its port gates are moved to the SRAM's clock pin,
# sized up and driven from source, where a buffer of its own would stand; pins with no gate get that buffer
proc attach_macro_entries {name entries source cell} {
  set pins {}
  foreach entry $entries {
    lassign $entry sink register iterm
    $sink connect $source
    if {$sink eq $iterm} {
      lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
      continue
    }
    set gate [$sink getInst]
    $gate swapMaster [[ord::get_db] findMaster $::macro_gate_cell]
    lassign [$iterm getAvgXY] found x y
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    puts "$name/[[$iterm getMTerm] getName] through its gate [$gate getName] from [$source getName]"
  }
  if {[llength $pins]} {
    lassign [[lindex $entries 0 2] getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -buffer_name ${name}_clock -net_name ${name}_clock -location [list [to_micron $x] [to_micron $y]]
    puts "$name on its own $cell from [$source getName]"
  }
}

# each SRAM, or each of its port gates, is driven from the net that feeds the leaf buffer of its nearest
# register, so it sees the registers' latency without loading their leaf
proc attach_macro_clocks {detached} {
  set groups {}
  foreach entry $detached {
    dict lappend groups [[[lindex $entry 2] getInst] getName] $entry
  }
  dict for {name entries} $groups {
    lassign [lindex $entries 0] sink register iterm
    set leaf [[$register findITerm CLK] getNet]
    set leaf_buffer {}
    foreach other [$leaf getITerms] {
      if {[$other isOutputSignal]} {
        set leaf_buffer [$other getInst]
      }
    }
    if {$leaf_buffer eq {} || ![regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
      foreach entry $entries {
        [lindex $entry 0] connect $leaf
      }
      puts "$name on [$leaf getName]"
      continue
    }
    attach_macro_entries $name $entries [[$leaf_buffer findITerm A] getNet] [[$leaf_buffer getMaster] getName]
  }
}

# clock gate in front of a register, none for a free one
proc register_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && ![none $net]} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return {}
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# the gate in front of most of the registers that drive a macro's inputs
proc macro_input_gate {inst clock_pins} {
  set counts {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[none $net] || [$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}
        || [[$iterm getMTerm] getName] in $clock_pins} {
      continue
    }
    set source [driver_through_buffers $net]
    if {$source eq {} || [none [$source findITerm CLK]]} {
      continue
    }
    set gate [register_gate $source]
    if {$gate ne {}} {
      dict incr counts [$gate getName]
    }
  }
  set best {}
  set most 0
  dict for {name count} $counts {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  if {$best eq {}} {
    return {}
  }
  puts "[$inst getName]: $most inputs from registers behind $best"
  return [[ord::get_db_block] findInst $best]
}

# each SRAM gets a buffer of its own, driven from the tree some levels above the gate of the registers
# that write it. it then shares their clock path down to that level and is clocked ahead of them, as its
# 50 ps of input hold needs. an SRAM whose writers have no gate follows its nearest register
proc attach_macro_clocks_ahead {detached clock_pins cell levels} {
  set groups {}
  foreach entry $detached {
    dict lappend groups [[[lindex $entry 2] getInst] getName] $entry
  }
  set rest {}
  dict for {name entries} $groups {
    set gate [macro_input_gate [[ord::get_db_block] findInst $name] $clock_pins]
    if {$gate eq {}} {
      lappend rest {*}$entries
      continue
    }
    set source [[$gate findITerm CLK] getNet]
    for {set level 0} {$level < $levels} {incr level} {
      set driver {}
      foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq {} || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        break
      }
      set source [[$driver findITerm A] getNet]
    }
    puts "$name from [$source getName], above [$gate getName]"
    attach_macro_entries $name $entries $source $cell
  }
  if {[llength $rest]} {
    attach_macro_clocks $rest
  }
}

# a block's clock pin behind a buffer of its own
proc delay_block_clocks {pin cell} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::blocks} {
      continue
    }
    set name [$inst getName]
    set iterm [$inst findITerm $pin]
    if {[none $iterm] || [none [$iterm getNet]]} {
      error "$name has no $pin on a net"
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name/$pin] \
      -buffer_name ${name}_${pin}_delay -net_name ${name}_${pin}_delay -location [list [to_micron $x] [to_micron $y]]
    puts "$name/$pin behind its own $cell"
  }
}

# the tree treats the lanes as single sinks and may leave one lane's pin a few buffers ahead of the others,
# which that lane's inputs then lose. each pin that the late arrival finds more than the tolerance ahead of
# the latest lane gets one more cell in front of it, until none does
proc balance_block_clocks {pin cell tolerance rounds} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::blocks} {
      lappend pins [$inst getName]/$pin
    }
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach name $pins {
      dict set arrivals $name [get_property [get_pins $name] arrival_max_rise]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set early {}
    dict for {name arrival} $arrivals {
      puts [format "clock balance round %d: %s at %.1f ps, %.1f ps ahead of the latest lane" $round $name $arrival [expr {$latest - $arrival}]]
      if {$latest - $arrival > $tolerance} {
        lappend early $name
      }
    }
    if {$early eq {}} {
      return
    }
    foreach name $early {
      set iterm [[[ord::get_db_block] findInst [file dirname $name]] findITerm $pin]
      lassign [$iterm getAvgXY] found x y
      set base [string map {/ _} $name]_balance$round
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name $base -net_name $base \
        -location [list [to_micron $x] [to_micron $y]]
      puts "$name behind one more $cell"
    }
  }
  error "lane clock pins still more than $tolerance ps apart after $rounds rounds"
}

# the SDC again once the tree stands, so the port budgets count from the mean clock arrival
proc reread_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# none where several corners are loaded, since no corner is named
proc clock_arrival {pin} {
  if {[catch {with_output_to_variable text {report_arrival -digits 3 $pin}}]} {
    return {}
  }
  if {![regexp {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

# port register clock spread
proc report_port_spread {inputs outputs} {
  set ports {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    lappend ports [get_full_name [get_property $pin instance]]
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    lappend ports [get_full_name [get_property $pin instance]]
  }
  set ports [lsort -unique $ports]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sum 0.0
    set count 0
    set arrival {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_property $pin instance]
      if {[get_property $cell is_macro]} {
        continue
      }
      set time [clock_arrival $pin]
      if {$time eq {}} {
        continue
      }
      dict set arrival [get_full_name $cell] $time
      set sum [expr {$sum + $time}]
      incr count
    }
    if {$count == 0} {
      continue
    }
    set mean [expr {$sum / $count}]
    set times [dict values $arrival]
    puts [format "registers on %s: arrival %.1f to %.1f ps" $name [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    set low {}
    set high {}
    set counted 0
    foreach cell $ports {
      if {![dict exists $arrival $cell]} {
        continue
      }
      set offset [expr {[dict get $arrival $cell] - $mean}]
      set low [expr {$low eq {} ? $offset : min($low, $offset)}]
      set high [expr {$high eq {} ? $offset : max($high, $offset)}]
      incr counted
    }
    if {$counted} {
      puts [format "port registers on %s: %d, mean arrival of %d registers %.1f ps, port registers %+.1f to %+.1f ps from it" $name $counted $count $mean $low $high]
    }
  }
}

# clock pin slew
# sign-off bounds it at the typical corner
proc report_clock_pin_slew {limit} {
  set worst 0.0
  set worst_pin {}
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  puts [format "clock pin slew: worst %.1f ps at %s, %d pins over %.0f ps" $worst $worst_pin $over $limit]
}

# clock report, with each block's internal insertion delay
proc report_clocks {} {
  report_clock_latency -include_internal_latency
  report_clock_skew -setup -include_internal_latency
  report_clock_skew -hold -include_internal_latency
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $::blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq {} || ![get_property $pin is_clock]} {
        continue
      }
      set time [clock_arrival $pin]
      if {$time ne {}} {
        puts [format "clock pin %s: arrival %.1f ps" [get_full_name $pin] $time]
      }
    }
  }
}

# spare cells

# a point holds standard cells where a row covers it and no macro (with its halo) does
proc free_area {halo} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set macros {}
  set margin [micron $halo]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return [list $rows $macros]
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc free_point {x y area} {
  lassign $area rows macros
  return [expr {[inside_any $x $y $rows] && ![inside_any $x $y $macros]}]
}

# free points of the core on a grid of this step, in database units
proc free_points {area step} {
  set core [[ord::get_db_block] getCoreArea]
  set points {}
  set pitch [micron $step]
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
      if {[free_point $x $y $area]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# one cluster in each tile of the grid that holds free rows, at the free point nearest the tile's centre,
# and one more at the centre of each named unit's cells
proc spare_cluster_points {tile anchors area samples} {
  set core [[ord::get_db_block] getCoreArea]
  set pitch [micron $tile]
  set points {}
  for {set x0 [$core xMin]} {$x0 < [$core xMax]} {incr x0 $pitch} {
    for {set y0 [$core yMin]} {$y0 < [$core yMax]} {incr y0 $pitch} {
      set cx [expr {min($x0 + $pitch / 2, ([$core xMax] + $x0) / 2)}]
      set cy [expr {min($y0 + $pitch / 2, ([$core yMax] + $y0) / 2)}]
      set best {}
      set best_distance {}
      foreach point $samples {
        lassign $point x y
        if {$x < $x0 || $x >= $x0 + $pitch || $y < $y0 || $y >= $y0 + $pitch} {
          continue
        }
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$best eq {} || $distance < $best_distance} {
          set best $point
          set best_distance $distance
        }
      }
      if {$best ne {}} {
        lappend points [list grid $best]
      }
    }
  }
  foreach anchor $anchors {
    lassign $anchor name pattern
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [find_instances $pattern] {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count == 0} {
      error "spares: $pattern matches no instance"
    }
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    if {![free_point $x $y $area]} {
      set nearest {}
      foreach point $samples {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$nearest eq {} || $distance < [lindex $nearest 1]} {
          set nearest [list $point $distance]
        }
      }
      lassign [lindex $nearest 0] x y
    }
    lappend points [list $name [list $x $y]]
  }
  return $points
}

# inputs on a tie-low cell of the cluster, outputs open, every cell but the flops kept from repair
proc add_spare_cluster {name point mix tie_low tie_high} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $point x y
  set created {}
  set tie [odb::dbInst_create $block [$db findMaster $tie_low] ${name}_tie_low]
  lappend created $tie
  set high [odb::dbInst_create $block [$db findMaster $tie_high] ${name}_tie_high]
  lappend created $high
  set net [odb::dbNet_create $block ${name}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach entry $mix {
    lassign $entry kind master count
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      lappend created $inst
    }
  }
  foreach inst $created {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
  }
  return $created
}

proc add_spares {prefix tile anchors mix anchor_mix tie_low tie_high halo} {
  set area [free_area $halo]
  set samples [free_points $area 2.0]
  set clusters [spare_cluster_points $tile $anchors $area $samples]
  set spares {}
  set index 0
  foreach cluster $clusters {
    lassign $cluster kind point
    if {$kind eq {grid}} {
      set name ${prefix}$index
      set cluster_mix $mix
      incr index
    } else {
      set name ${prefix}_$kind
      set cluster_mix $anchor_mix
    }
    lappend spares {*}[add_spare_cluster $name $point $cluster_mix $tie_low $tie_high]
  }
  set kept {}
  set area_um2 0.0
  foreach inst $spares {
    set master [$inst getMaster]
    set area_um2 [expr {$area_um2 + [to_micron [$master getWidth]] * [to_micron [$master getHeight]]}]
    if {![$master isSequential]} {
      lappend kept [$inst getName]
    }
  }
  set_dont_touch [get_cells $kept]
  set_dont_touch [get_nets ${prefix}*_low]
  global_connect
  puts [format "spares: %d clusters, %d cells, %.2f um2" [llength $clusters] [llength $spares] $area_um2]
  return $spares
}
