source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/orford_rdo/settings.tcl

foreach file [concat [kit_lefs] [macro_lefs]] {
  read_lef $file
}
read_libraries SS [macro_libraries SS]
read_verilog $::env(NETLIST)
link_design orford_rdo
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# outline from the lane abstract, the SRAM block and the channels
set lane_master [[ord::get_db] findMaster rdo_lane]
set lane_width [to_micron [$lane_master getWidth]]
set lane_height [to_micron [$lane_master getHeight]]
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_width [to_micron [$sram_master getWidth]]
set sram_height [to_micron [$sram_master getHeight]]

set lane_pitch [expr {ceil(($lane_width + $lane_gap) / $track_step) * $track_step}]
if {$lane_pitch - $lane_width > $lane_gap_limit} {
  set lane_pitch [expr {floor(($lane_width + $lane_gap) / $track_step) * $track_step}]
}
set first_lane [expr {ceil(($west_channel + 2 * $sram_width + $sram_channel) / $track_step) * $track_step}]
set die_width [snap [expr {$first_lane + 3 * $lane_pitch + $lane_width + $east_channel + 0.215}] 0.216]
set die_height [snap [expr {$lane_height + $band_height + $north_margin + 0.269}] 0.27]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "outline: %.3f x %.3f um, lanes %.3f x %.3f um at a pitch of %.3f um" $die_width $die_height $lane_width $lane_height $lane_pitch]

# lanes in a row along the south edge, all R0
set index 0
foreach pattern $lanes {
  place_block $pattern [expr {$first_lane + $index * $lane_pitch}] 0 R0
  incr index
}

# field SRAMs: west column faces the input channel, east column the sample bus
set sram_bottom [snap [expr {($die_height - 2 * $sram_height - $sram_gap) / 2}] $sram_grid]
foreach place $sram_places {
  lassign $place pattern column level
  if {$column eq {west}} {
    set x $west_channel
    set orient R0
  } else {
    set x [expr {$west_channel + $sram_width}]
    set orient MY
  }
  set y [expr {$level eq {top} ? $sram_bottom + $sram_height + $sram_gap : $sram_bottom}]
  place_block $pattern $x $y $orient
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# feed, blend and record columns above every lane
# each column is as tall as its largest copy needs once its registers are scan cells
set bottom [expr {$lane_height + $column_gap}]
foreach region $column_regions {
  lassign $region name patterns
  set area 0.0
  for {set index 0} {$index < [llength $lanes]} {incr index} {
    set column_area 0.0
    foreach pattern $patterns {
      foreach inst [find_instances [format $pattern $index]] {
        set master [$inst getMaster]
        set width [to_micron [$master getWidth]]
        if {[scan_master [$master getName]] ne {}} {
          set width [to_micron [[scan_master [$master getName]] getWidth]]
        }
        set column_area [expr {$column_area + $width * [to_micron [$master getHeight]]}]
      }
    }
    set area [expr {max($area, $column_area)}]
  }
  set top [expr {$bottom + [snap [expr {$area / $lane_width / $column_density + 0.269}] 0.27]}]
  for {set index 0} {$index < [llength $lanes]} {incr index} {
    set x0 [expr {$first_lane + $index * $lane_pitch}]
    set members {}
    foreach pattern $patterns {
      lappend members [format $pattern $index]
    }
    add_region ${name}$index [list $x0 $bottom [expr {$x0 + $lane_width}] $top] $members
  }
  set bottom $top
}

# no wire along the south edge on the layers that cross over the lanes there, where the via pad below
# it would reach past the die
set tech [[ord::get_db] getTech]
foreach layer $south_keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 0 [micron $die_width] [micron $south_keepout]
}

# pins
set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[matches_any $name $west_ports]} {
    lappend west $name
  } elseif {[matches_any $name $east_ports]} {
    lappend east $name
  } else {
    lappend north $name
  }
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:[expr {$lane_height + 2}]-[expr {$die_height - 2}]
set_io_pin_constraint -pin_names $north -region top:*
set north_exclusions [pin_exclusions top [strap_stretches $m5_strap $die_width $strap_pin_margin]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks {*}$north_exclusions

save_stage floorplan
