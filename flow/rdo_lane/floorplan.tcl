source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/rdo_lane/settings.tcl

foreach file [concat [kit_lefs] [macro_lefs]] {
  read_lef $file
}
read_libraries SS [macro_libraries SS]
read_verilog $::env(NETLIST)
link_design rdo_lane
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# outline from cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_micron [$master getWidth]] * [to_micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set derived_width [expr {sqrt(($cell_area + $macro_area) / $core_utilization / $aspect_ratio)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, derived %.2f x %.2f um" $cell_area $macro_area $derived_width [expr {$derived_width * $aspect_ratio}]]
if {$die_width eq {}} {
  set die_width [snap $derived_width 0.216]
  set die_height [snap [expr {$die_width * $aspect_ratio}] 0.27]
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "outline: %.3f x %.3f um, utilization %.1f%%" $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($die_width * $die_height)}]]

# macros flush with the edges, pins towards the centre
foreach place $macro_places {
  lassign $place pattern side level
  set inst [find_one_block $pattern]
  set width [to_micron [[$inst getMaster] getWidth]]
  set height [to_micron [[$inst getMaster] getHeight]]
  if {$side eq {west}} {
    set x 0
    set orient MY
  } else {
    set x [expr {$die_width - $width}]
    set orient R0
  }
  if {$level eq {top}} {
    set y [expr {$die_height - $height}]
  } else {
    set y 0
  }
  set off_grid [expr {fmod($y + 1e-6, $macro_pin_pitch)}]
  if {$off_grid > 2e-6} {
    error "$pattern at y = $y um has its pins off the M4 tracks"
  }
  place_block $pattern $x $y $orient
}

# taps and rows around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# feed registers under the north pins
set inner_west 0.0
set inner_east $die_width
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] || [to_micron [$box yMax]] < $die_height - $north_band} {
    continue
  }
  if {[to_micron [$box xMin]] < $die_width / 2} {
    set inner_west [expr {max($inner_west, [to_micron [$box xMax]] + $macro_halo)}]
  } else {
    set inner_east [expr {min($inner_east, [to_micron [$box xMin]] - $macro_halo)}]
  }
}
add_region north_ports [list $inner_west [expr {$die_height - $north_band}] $inner_east $die_height] $north_region_cells

# pins
set pin_rows [place_pins_from_table $pin_table]

# no cells under the west and east bands but the end caps, since their M3 is closed to the lane's own wires
set cap_width [to_micron [[[ord::get_db] findMaster $tap_cell] getWidth]]
foreach rect [pin_band_rects $pin_rows $pin_band_depth {west M3 east M3} {} $pin_band_reach] {
  lassign $rect layer x0 y0 x1 y1
  set x0 [expr {max($x0, $cap_width)}]
  set x1 [expr {min($x1, $die_width - $cap_width)}]
  odb::dbBlockage_create $block [micron $x0] [micron $y0] [micron $x1] [micron $y1]
}

save_stage floorplan
