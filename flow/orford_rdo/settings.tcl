# views
set kit_macros {fakeram_256x128}
set blocks {rdo_lane}

# floorplan
set site asap7sc7p5t
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
# lane origins on a common multiple of the site and the M2 to M7 track pitches, so every lane meets the
# tracks alike
set track_step 1.728

set west_channel 14.0
set sram_channel 16.0
set lane_gap 10.0
set lane_gap_limit 12.0
set east_channel 12.0
set band_height 40.0
set north_margin 8.0
set south_keepout 0.1
set south_keepout_layers {M6}

# the SRAMs stand on rows and on M4 tracks (a common multiple of 0.27 and 0.048), and the two of a column
# keep a gap, so wires to the pins at the upper one's foot clear the lower one
set sram_grid 2.16
set sram_gap 0.48

set lanes {*u_lane0 *u_lane1 *u_lane2 *u_lane3}
set sram_places {
  {*u_field_src* west top}
  {*u_field_p0* east top}
  {*u_field_p1* west bottom}
  {*u_field_intra* east bottom}
}

# column regions above each lane, sized by their cells
# the record's edge and holding registers and credit count match the netlist's escaped brackets
set column_regions {
  {feed {*u_lane_feed%d[./]*}}
  {blend {*u_blend%d[./]* *u_blend_gate%d[./]*}}
  {record {
    {*u_rd_select.column\\\[%d\\\].*}
    {*u_rd_select.hold_count\\\[%d\\\]*}
    {*u_rd_select.hold_write\\\[%d\\\]*}
    {*u_rd_select.hold_read\\\[%d\\\]*}
    {*u_dispatch.owed\\\[%d\\\]*}
  }}
}
set column_gap 0.54
# the regions leave room for the hold cells at the feed registers' inputs. at 0.45, above the 70.20 um lanes
# at 1.25 GHz, the ECO could not place them in lane 2's feed column
set column_density 0.40

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
# north pins keep this far from the ends of the M5 straps
set strap_pin_margin 0.1
set west_ports {in_*}
set east_ports {out_*}

# power grid
set supply_pin_layer M9
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.5 10.8 1.0}
set lane_m7_strap {0.544 0.5 5.4 1.0}
# M8 carries power alone, so its straps are as dense as M9's: at full load two thirds of the top's drop lay in
# the M8 and M9 mesh between the bumps and the lanes (runs/power-1.rst)
set m8_strap {1.6 1.0 10.8 5.0}
set m9_strap {1.6 1.0 10.8 2.0}
set bump_pitch 50.0
set bump_pad 16.0

# scan
set scan_enable scan_en
set scan_exclude {*u_reset_sync* *u_ring_reset_sync*}
set scan_chain_limit 600
# chains by clock, in port order
set scan_chains {{clk 19} {ring_clk 1}}

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.55
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# spare cells, one cluster in each 30 um tile of free rows and a double one at each unit where late
# changes are most likely (doc/plan.rst)
set spare_tile 30.0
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
  {dispatch {*u_dispatch.*}}
  {out {*u_out_port.*}}
  {select {*u_rd_select.*}}
}

# clock tree
# sign-off judges hold at TT as well, where the lanes' views left up to seven top endpoints a few ps short
# while SS and FF passed
set repair_corners {ss tt ff}
set macro_clock_pins {clk}
# each SRAM port's own clock gate drives 25 fF of clock pin, which an ICGx1 takes to 220 ps at TT
# against sign-off's 60 ps. this size gives about 30 ps
set macro_gate_cell ICGx8DC_ASAP7_75t_R
set clock_wire_layer M5
set clock_max_skew 20
# sign-off bounds the edge at register clock pins at the typical corner
set clock_slew_limit 60
# no BUFx12f: in the idle window its 341 tree cells drew 1.14 of the tree's 1.89 mW (so-4)
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
# each field SRAM takes a clock buffer of its own one level above the gate of its write registers, so
# that it runs 35 to 45 ps ahead of them at FF (release 1.0 had it 20 to 35 ps behind). its inputs need
# 50 ps of hold and keep over 300 ps of setup at SS
set macro_clock_buffer BUFx4_ASAP7_75t_R
# a port buffer that the ECO stage puts back where repair took one away, as strong as the flow's own choice
# at out_ready
set port_buffer_cell BUFx6f_ASAP7_75t_SL
set macro_clock_lead 1
# the tree meets each lane's clock pin by the late insertion delay of the lane's view (351 ps at SS
# against 293 early), so the lanes' registers ran up to 25 ps ahead of the top's at SS and the record
# bits fell short of hold at the top's edge registers. this cell in front of each pin adds 25 to 32 ps at
# SS and 10 to 15 at FF, which the lanes' inputs can spare
set block_clock_delay BUFx2_ASAP7_75t_R
# the tree left lane 2 30 ps and lane 3 18 ps ahead of lane 1 at SS on the 70.20 um lanes at 1.25 GHz, which
# took 29 ps from the scan inputs of lane 2 against the top's mean. a further cell adds about 25 ps, so a
# lane gets one only when it is more than 20 ps ahead, where the cell leaves it at most 5 ps behind the
# others. each cell also moves the lanes' share of the mean clock arrival that flat timing counts from
set block_clock_tolerance 20
set block_clock_rounds 3
# hold is repaired 4 ps beyond the constraints' 8 ps of uncertainty. on the west and east inputs every ps
# of hold at FF costs about 2 ps of setup at SS through the hold cells, and at 0.800 ns those paths kept
# 1 ps with a margin of 8
set hold_margin 4
# flat timing counts the lanes' registers into the mean clock arrival that the west and east inputs are
# timed from, and at FF that mean came 10 ps before the top's own on release 1.3's layout at 1.1 GHz
# (u_out_port.out_data -6.0 ps flat, +4.5 ps in the top alone), so those inputs keep this much more hold
set port_hold_margin 12
# flat timing also counts the west and east inputs' setup from that mean, which lay 24 ps later at SS than
# the top's own on release 1.5's first layout (out_ready to out_data -2.7 ps flat at 1.1 GHz, +21.6 ps in
# the top alone, behind two hold cells that global route's repair had placed), so the ECO repairs those
# inputs' setup against this much more input delay
set port_setup_margin 25
# the ECO repairs setup that comes within this margin, since the ports' paths carry hold cells that the
# stages before it place first
set eco_setup_margin 15
# percent of the slew and capacitance limits that the ECO keeps in hand
set electrical_margin 5
set port_inputs {in_valid in_data* out_ready ring_in_*}
set port_outputs {in_ready out_valid out_data* ring_out_*}

# routing
set antenna_cell {}
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# detailed routing starts only from a global route this close to meeting setup
set route_slack_limit -20

# abstract
# shapes within this distance of the edge stay as drawn, so the chip reaches the pins past the cells and
# via pads of the outer rows. the inside is closed
set abstract_edge_detail 1.0
