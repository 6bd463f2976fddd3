source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/orford_rdo/settings.tcl
open_stage scan SS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, straps and the M8 and M9 mesh
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 pins meet M7 straps, twice as dense as the core's, since sign-off draws each lane's current
# at the middle of its M6 grid
define_pdn_grid -name lane -macro -cells $blocks -halo 0
lassign $lane_m7_strap width spacing pitch offset
add_pdn_stripe -grid lane -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lane -layers {M7 M8}

# field SRAMs: supply pins on M4
define_pdn_grid -name sram -macro -cells $kit_macros -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
keep_supply_pins $supply_pin_layer
check_power_grid -net VDD
check_power_grid -net VSS
write_bump_sources $::env(BUILD)/power_sources.toml $bump_pitch $bump_pad
save_stage pdn
