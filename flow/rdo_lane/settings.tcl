# views
set kit_macros {fakeregfile_128x64 fakeram_256x64}
set blocks {}

# floorplan
set core_utilization 0.54
set aspect_ratio 2.0
# outline from release 1.4's synthesis (doc/plan.rst, Floorplan), cells and macros near 54% and twice as
# tall as wide. the height is a multiple of 2.16 um, of the rows and the M4 tracks alike, so the SRAMs
# flush with the north edge have their pins on tracks (runs/lane-r1.rst). the next step down, 138.24 um,
# would place the lane over its 60% bound
set die_width 70.20
set die_height 140.40
set site asap7sc7p5t
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

set macro_places {
  {*u_resid_buf0* west top}
  {*u_resid_buf1* east top}
  {*u_cost_copy0* west bottom}
  {*u_cost_copy1* east bottom}
}

# SRAM pins sit on M4 tracks only where the macro's origin is a multiple of the M4 pitch
set macro_pin_pitch 0.048

set north_band 14.0
set north_region_cells {*u_feed_in*}

# pins, the scan pins among them, from the committed table
set pin_table [file join [file dirname [file normalize [info script]]] pins.csv]

# clear band in front of the pins, as deep as the abstract's edge detail, on each pin layer and the layers
# next to it. the clearance is the widest spacing that M4 and M5 ask (72 nm beside a shape over 25 nm
# wide), so a strap or obstruction that far from a pin's track leaves the top's wire its room
set pin_band_depth 1.0
set pin_band_layers {north {M4 M5 M6} west {M3 M4 M5} east {M3 M4 M5}}
set pin_band_clearance {M4 0.072 M5 0.072}
# the west and east bands run past the end pins of the ring by this much
set pin_band_reach 1.0

# power grid
set supply_pin_layer M6
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
# the straps start 1.45 um from each SRAM's west edge. at 1.5 um the last strap across a west register file
# stood 0.11 um from its pin edge, and its M4 via pads came 34 nm from the wire ends on the pins (M4 asks 40)
set macro_m5_strap {0.12 0.072 1.35 1.45}
set macro_grid_halo 0.5

# scan
set scan_enable scan_en
set scan_exclude {*reset_sync*}
set scan_chain_limit 600
# chains by clock, in port order
set scan_chains {{clk 11} {ring_clk 1}}

# placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}


# spare cells, one cluster in each 24 um tile of free rows and a double one at each unit where late
# changes are most likely (doc/plan.rst)
set spare_tile 24.0
set spare_mix {
  {inv INVx1_ASAP7_75t_L 2}
  {buf BUFx2_ASAP7_75t_L 2}
  {nand NAND2x1_ASAP7_75t_L 2}
  {nor NOR2x1_ASAP7_75t_L 2}
  {aoi AOI21x1_ASAP7_75t_L 1}
  {oai OAI21x1_ASAP7_75t_L 1}
  {xor XOR2x1_ASAP7_75t_L 1}
  {xnor XNOR2x1_ASAP7_75t_L 1}
  {dff DFFHQNx1_ASAP7_75t_L 2}
}
set spare_anchor_mix {
  {inv INVx1_ASAP7_75t_L 4}
  {buf BUFx2_ASAP7_75t_L 4}
  {nand NAND2x1_ASAP7_75t_L 4}
  {nor NOR2x1_ASAP7_75t_L 4}
  {aoi AOI21x1_ASAP7_75t_L 2}
  {oai OAI21x1_ASAP7_75t_L 2}
  {xor XOR2x1_ASAP7_75t_L 2}
  {xnor XNOR2x1_ASAP7_75t_L 2}
  {dff DFFHQNx1_ASAP7_75t_L 4}
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_anchors {
  {ring {*u_ring_node.*}}
  {record {*u_record.*}}
  {pricer {*u_pricer.*}}
}

# clock tree
set repair_corners {ss ff}
set macro_clock_pins {clk rclk wclk}
# each SRAM port's own clock gate drives 25 fF of clock pin, which an ICGx1 takes to 220 ps at TT
# against sign-off's 60 ps. this size gives about 30 ps
set macro_gate_cell ICGx8DC_ASAP7_75t_R
set clock_wire_layer M5
set clock_max_skew 20
# sign-off bounds the edge at register clock pins at the typical corner
set clock_slew_limit 60
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set hold_margin 8
# the ECO repairs setup only where it misses
set eco_setup_margin 0
# percent of the slew and capacitance limits that the ECO keeps in hand
set electrical_margin 5
set port_inputs {feed_* rst_n ring_in_* ring_rst_n}
set port_outputs {rec_* ring_out_*}

# routing
set antenna_cell {}
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# detailed routing starts only from a global route this close to meeting setup
set route_slack_limit -20

# abstract
# shapes within this distance of the edge stay as drawn, so the top reaches the pins past the cells
# and via pads of the outer rows, which stand a little past the die. the inside is closed
set abstract_edge_detail 1.0
