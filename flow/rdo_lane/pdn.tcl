source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/rdo_lane/settings.tcl
open_stage scan SS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, straps and supply pins
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins on M4, with M5 straps across each macro clear of its pin edge. the core straps alone
# leave up to 3.4 um of the pins' thin M4 between a macro's centre and an M5 strap. the core straps stop
# close to the macro, so that the rails beside it keep their vias
define_pdn_grid -name sram -macro -cells $kit_macros -halo $macro_grid_halo
lassign $macro_m5_strap width spacing pitch offset
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# the straps keep clear of every pin's track through the band
set pin_rows [read_pin_table $pin_table]
set track_rects [pin_track_rects $pin_rows $pin_band_depth $pin_band_clearance]
add_obstructions $track_rects
pdngen
remove_obstructions $track_rects
keep_supply_pins $supply_pin_layer
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
