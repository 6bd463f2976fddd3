Integration
===========

orford-rdo is delivered as one hard block, `orford_rdo`, which holds four copies of the hardened lane
`rdo_lane`. The chip places one block beside each encoder pipe, with motion compensation and intra
prediction to its west, mode decision to its east and the register ring along its north edge. The block is
built in ASAP7 at SS (0.63 V, 100 C) in two speed grades from one RTL: 1.1 GHz (`clk` at 0.909 ns, levels
`orford_rdo` and `rdo_lane`) and 1.25 GHz (`clk` at 0.800 ns, levels `orford_rdo_g1250` and
`rdo_lane_g1250`). The grades have the same ports, outline, pins, floorplan and limits, and differ in the
netlists, the layouts, the lane's budget set and the period of `clk` in `func`. Ports, formats, registers and
the reset rules are specified in the interface chapter, and the sizes and budgets are derived in the plan.

The outline, floorplan and macro placement are the same in every build since release 1.0. From release 1.3
the lane's pins come from a committed table and are the same at both grades, while the top's pins are placed
in each build. The per-port slack tables and the spare cell tables come from release 1.4's layouts (sign-off
runs so-17 at 1.1 GHz and so-18 at 1.25 GHz, from commit 23b9e79, which repeat so-15 and so-16 of b108bdd
figure for figure). The other tables of this chapter come from the layouts of release 1.3, built from commit
a23547a by sign-off runs so-13 (1.1 GHz) and so-14 (1.25 GHz), unless a table names another source; they
were not measured again on release 1.4's layouts, except where a table says so. The layouts are in
build/LEVEL/final.odb and final.def for the 1.1 GHz grade and in build/g1250/LEVEL/ for the 1.25 GHz grade.
A table that does not name a grade gives the 1.1 GHz layouts.
Figures that rest on the SRAMs' typical-only models are marked as estimates. The kit's SRAMs
(`fakeram_256x128`, `fakeram_256x64`, `fakeregfile_128x64`) have one typical Liberty view that serves every
corner, with twice the cells' derate (0.90 early, 1.10 late), and abstract LEF views without layout.

Hand-off views
--------------

`make views` builds both levels to GDS and collects their hand-off views in build/handoff/LEVEL/, where LEVEL
is `rdo_lane` or `orford_rdo`, and `make views GRADE=g1250` those of the 1.25 GHz grade in
build/g1250/handoff/LEVEL/. It fails when any view is missing or empty. Every view is written from the
routed database after the ECO stage. The Liberty and SPEF of each corner are written in a session of their
own from the functional constraints without the driving cells, and the top's Liberty and SPEF count each lane
with the lane's Liberty view of the same corner.

===================================== ============ ================= =================================================
file in build/handoff/rdo_lane/       view         corner or mode    notes
===================================== ============ ================= =================================================
rdo_lane.gds                          GDS                            the four SRAM instances' cells are empty
rdo_lane.lef                          LEF                            the lane abstract, one for all four positions
rdo_lane_ss.lib                       Liberty      SS, 0.63 V, 100 C timing model of the routed lane (estimate)
rdo_lane_tt.lib                       Liberty      TT, 0.70 V, 25 C  timing model of the routed lane (estimate)
rdo_lane_ff.lib                       Liberty      FF, 0.77 V, 0 C   timing model of the routed lane (estimate)
rdo_lane.v                            netlist                        final netlist, without fill cells
rdo_lane_ss.spef                      SPEF         SS                extracted parasitics
rdo_lane_tt.spef                      SPEF         TT                extracted parasitics
rdo_lane_ff.spef                      SPEF         FF                extracted parasitics
rdo_lane.func.sdc                     SDC          `func`            sources rdo_lane.sdc, rdo_lane.budget_v2.tcl and
                                                                     rdo_lane.scan_ports.tcl
rdo_lane.shift.sdc                    SDC          `shift`           sources the same files
rdo_lane.sdc                          SDC          both modes        clocks, derates, drivers, loads and crossings
rdo_lane.budget_v2.tcl                SDC          both modes        second budget set, the one the lane is built and
                                                                     signed off with
rdo_lane.scan_ports.tcl               SDC          both modes        scan ends, on their chain's budget
rdo_lane.budget_v1.tcl                SDC          both modes        first budget set, handed over beside v2 and
                                                                     sourced by no file
===================================== ============ ================= =================================================

===================================== ============ ================= =================================================
file in build/handoff/orford_rdo/     view         corner or mode    notes
===================================== ============ ================= =================================================
orford_rdo.gds                        GDS                            with the lanes' layout merged in, and every SRAM
                                                                     cell of both levels empty
orford_rdo.lef                        LEF                            the top's abstract
orford_rdo_ss.lib                     Liberty      SS, 0.63 V, 100 C timing model of the block (estimate)
orford_rdo_tt.lib                     Liberty      TT, 0.70 V, 25 C  timing model of the block (estimate)
orford_rdo_ff.lib                     Liberty      FF, 0.77 V, 0 C   timing model of the block (estimate)
orford_rdo.v                          netlist                        final netlist, lanes as instances of `rdo_lane`
orford_rdo_ss.spef                    SPEF         SS                top-level parasitics, lanes as blocks
orford_rdo_tt.spef                    SPEF         TT                top-level parasitics, lanes as blocks
orford_rdo_ff.spef                    SPEF         FF                top-level parasitics, lanes as blocks
orford_rdo.func.sdc                   SDC          `func`            sources orford_rdo.sdc
orford_rdo.shift.sdc                  SDC          `shift`           sources orford_rdo.sdc
orford_rdo.sdc                        SDC          both modes        clocks, derates, port budgets and exceptions
===================================== ============ ================= =================================================

The 1.25 GHz grade's folders hold the same views of its own layouts. Its constraint files are
rdo_lane_g1250.func.sdc, rdo_lane_g1250.shift.sdc, orford_rdo_g1250.func.sdc and orford_rdo_g1250.shift.sdc,
and the lane's files source rdo_lane.budget_g1250.tcl in place of the second set.

The mode files set the clock periods and the case value of `scan_en` and then source the common file. Both
common files also source the port-budget helper of the sign-off installation (/opt/signoff/sdc.tcl), which is
not copied into the hand-off because it belongs to that installation. Its `at_mean_arrival` makes every port
budget count from the mean clock arrival at the level's registers. A tool without the helper can apply the
same budgets by adding the mean arrivals under Clocks below to each input and output delay.

The kit has one set of extraction rules, so the three SPEF files of a level differ only in rounding. The
Liberty views are estimates because every path through an SRAM uses its typical model with the doubled
derate. The GDS holds the kit's SRAMs as empty cells of the right name, which the real macros must replace
before the chip's DRC and LVS.

Outline and placement
---------------------

====================== ======================= ======================= =============================================
item                   `rdo_lane`              `orford_rdo`            notes
====================== ======================= ======================= =============================================
die                    71.28 x 142.56 um       396.144 x 190.62 um     DIEAREA of each routed DEF
signal layers          M1 to M6                M1 to M7                the top's LEF obstructs M1 to M9
supply pins            M6                      M9                      VDD and VSS
SRAMs                  four, below             four, below
====================== ======================= ======================= =============================================

The four lanes stand in a row along the south edge, all in the same orientation (N, never mirrored), with
origins on a pitch of 82.944 um, a multiple of the site and track pitches, so every lane meets the tracks
alike. That leaves 11.664 um between lanes. The four field SRAMs form a 2 x 2 block at the west end, and a band
48.06 um tall above the lanes carries the sample bus, the blend and feed registers of each lane column, the
record path and the port slices.

========================================== ========================= ==================== ===========
instance                                   master                    origin (um)          orientation
========================================== ========================= ==================== ===========
`u_lane0`                                  `rdo_lane`                (63.936, 0)          N
`u_lane1`                                  `rdo_lane`                (146.880, 0)         N
`u_lane2`                                  `rdo_lane`                (229.824, 0)         N
`u_lane3`                                  `rdo_lane`                (312.768, 0)         N
`u_field_store.u_field_src.u_macro`        `fakeram_256x128`         (14.000, 95.280)     N
`u_field_store.u_field_p0.u_macro`         `fakeram_256x128`         (30.720, 95.280)     FN
`u_field_store.u_field_p1.u_macro`         `fakeram_256x128`         (14.000, 10.800)     N
`u_field_store.u_field_intra.u_macro`      `fakeram_256x128`         (30.720, 10.800)     FN
========================================== ========================= ==================== ===========

The SRAM block spans 14.0 to 47.44 um in x and 10.8 to 179.28 um in y. Lane 0 starts 16.5 um east of it, and
lane 3 ends 12.1 um short of the east edge. The west column's pins face the input channel and the east
column's (FN) face the sample bus.

Inside the lane the SRAMs sit flush with the edges, with their pins facing the centre:

========================================== ========================= ==================== ===========
instance in `rdo_lane`                     master                    origin (um)          orientation
========================================== ========================= ==================== ===========
`u_resid_buf.u_resid_buf0.u_macro`         `fakeregfile_128x64`      (0, 108.960)         FN
`u_resid_buf.u_resid_buf1.u_macro`         `fakeregfile_128x64`      (62.920, 108.960)    N
`u_cost_tables.u_cost_copy0.u_macro`       `fakeram_256x64`          (0, 0)               FN
`u_cost_tables.u_cost_copy1.u_macro`       `fakeram_256x64`          (54.560, 0)          N
========================================== ========================= ==================== ===========

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north edge. Positions are the pin centres in
the routed DEFs of so-13 (1.1 GHz) and so-14 (1.25 GHz), in um from the level's origin. The pin placer puts
the top's pins in each build, so they differ between the grades, while the lane's come from its pin table.

=========== ====== =================================================== ======================= =======================
edge        layer  top pins                                            1.1 GHz                 1.25 GHz
=========== ====== =================================================== ======================= =======================
west        M4     `in_valid`, `in_ready`, `in_data[63:0]`             y 162.7 to 171.1,       y 160.0 to 169.0,
                                                                       except `in_data[60:41]` except `in_data[60:41]`
east        M4     `out_valid`, `out_ready`, `out_data[63:0]`          y 156.7 to 175.5        y 157.5 to 177.6
north       M5     `ring_in_valid`, `ring_in_data[7:0]`                x 79.6 to 81.8          x 76.3 to 78.6
north       M5     `ring_rst_n`, `scan_en`, `ring_clk`                 x 93.3 to 100.2         x 91.0 to 99.9
north       M5     `clk`                                               x 156.7                 x 158.5
north       M5     `rst_n`                                             x 224.2                 x 189.1
north       M5     `ring_out_valid`                                    x 217.9                 x 236.2
north       M5     `ring_out_data[7:0]`                                x 383.4 to 384.5        x 383.4 to 384.5
north       M5     `scan_in[67:0]`, `scan_out[67:0]`                   x 6.3 to 379.2          x 4.0 to 380.0
=========== ====== =================================================== ======================= =======================

The block has 291 signal pins (66 west, 66 east, 159 north). `in_data[60:41]` carry no field in any beat
format and are not connected inside the block. The pin placer put them at the ends of the west edge (y 0.7 to
1.9 and 186.3 to 189.9), and they may be tied low.

=========== ====== =================================================== ==============================================
edge        layer  lane pins                                           position
=========== ====== =================================================== ==============================================
north       M5     `feed_valid`, `feed_header`, `feed_last`,           x 26.8 to 45.1
                   `feed_data[44:0]`
north       M5     `rec_valid`, `rec_data[55:0]`                       x 12.0 to 38.6
north       M5     `clk`, `ring_clk`, `rst_n`, `ring_rst_n`, `scan_en` x 30.9 to 41.1
north       M5     `scan_in[11:0]`, `scan_out[11:0]`                   x 4.6 to 54.9
west        M4     `ring_in_valid`, `ring_in_data[7:0]`                y 44.0 to 45.9
east        M4     `ring_out_valid`, `ring_out_data[7:0]`              y 44.4 to 46.3
=========== ====== =================================================== ==============================================

The lane has 152 signal pins (134 north, 9 west, 9 east). Its ring pins face each other across the channel
between two lanes, so a lane's ring output drives the next lane's input with no top-level cell between them.
Every lane pin is 24 nm wide and 84 nm deep, at the edge, and stands in flow/rdo_lane/pins.csv (name, edge,
layer, lower left corner and size in um, lane coordinates), from which both grades' lanes are placed and
against which the top's floorplan check reads the lane's abstract. The lane keeps a band 1.0 um deep in front
of its pins clear of its own wiring (M4 to M6 along the north edge, M3 to M5 along the ring pins from y 43.0
to 47.3 on either side), so each pin meets only its own straight stub there, and no strap or other shape on a
pin's layer comes within 72 nm of it (`make check-pin-band`). A wire of the top may end anywhere on a pin.

.. include:: ../flow/rdo_lane/pins.csv
   :literal:
   :start-line: 2

The ring runs west to east through the block:

===== ========================= ========================================= =========================================
hop   node                      enters from                               leaves to
===== ========================= ========================================= =========================================
0     top `u_ring_node`         `ring_in_*` pins (north, x 86 to 88)      `u_lane0` west edge
1     `u_lane0`                 top ring node                             `u_lane1` west edge
2     `u_lane1`                 `u_lane0` east edge                       `u_lane2` west edge
3     `u_lane2`                 `u_lane1` east edge                       `u_lane3` west edge
4     `u_lane3`                 `u_lane2` east edge                       `ring_out_*` pins (north, x 222 to 385)
===== ========================= ========================================= =========================================

The top's ring node is placed in the band above lane 0, near its input pins. Lane 3's ring outputs
reach the top's `ring_out_*` pins through buffers and the gating by the synchronized ring reset, with no
register of the top in between.

Clocks
------

=========== ============== ============== ===========================================================
clock       `func`         `shift`        source
=========== ============== ============== ===========================================================
`clk`       0.909 ns       10 ns          the pipe's core clock, north pin at x 157.3 um
`ring_clk`  5.0 ns         10 ns          the register ring's clock, north pin at x 99.4 um
=========== ============== ============== ===========================================================

The two clocks need no phase or frequency relation. Setup is timed with 30 ps and hold with 8 ps of
uncertainty, and every cell and wire with a 5% derate (0.95 early, 1.05 late). `clk` is balanced from its pin
to the four lane clock pins and the top's registers, and the top's tree absorbs each lane's own insertion
delay from the lane's timing views. Each field SRAM takes its clock from a clock gate of its own (ICGx8DC),
opened by the SRAM's enable and driven from one level above the clock gate of the registers that write it, so
that it is clocked ahead of them as its 50 ps of input hold needs. Each lane's clock pin sits behind a buffer of its own, and the tree meets that pin by the
late insertion delay of the lane's view.

The insertion delays below were measured by scripts/clock_arrivals.tcl (`make clock-tables`, with
`GRADE=g1250` for the 1.25 GHz grade) on the routed databases of release 1.3, the builds of sign-off runs
so-13 (1.1 GHz) and so-14 (1.25 GHz), with the parasitics that their last ECO stage extracted, one corner a
session. An arrival is taken midway between its early and late values, which is how the port budgets count
it. The registers are those whose mean the port budgets count from: every flip-flop clocked on the rising
edge, and the SRAMs. At the top the lanes are their Liberty views, so the top's registers do not include the
lanes' registers. The register counts are the same in both grades.

============================================================== ============== ============== ============== ==============
from the top's clock pins (ps)                                 1.1 GHz, SS    1.1 GHz, FF    1.25 GHz, SS   1.25 GHz, FF
============================================================== ============== ============== ============== ==============
`clk` at the lane pins `u_lane0/clk` to `u_lane3/clk`          312.2 to 322.1 165.0 to 172.0 250.7 to 265.9 129.5 to 139.8
`ring_clk` at the lane pins                                    230.5 to 237.6 123.4 to 132.6 308.3 to 309.4 157.0 to 158.7
`clk` at the top's 9,537 registers                             517.7 to 625.2 275.2 to 331.2 527.3 to 628.2 270.5 to 324.6
mean of the same                                               599.8          318.2          591.1          305.6
`clk` at the 157 registers of the west and east ports          590.9 to 606.1 313.0 to 322.9 573.8 to 597.3 296.3 to 310.8
same, from the mean of the top's registers                     -8.9 to +6.3   -5.2 to +4.6   -17.2 to +6.3  -9.3 to +5.3
`clk` at the field SRAM pins                                   517.7 to 538.2 275.2 to 289.5 527.3 to 547.2 270.5 to 280.0
`ring_clk` at the top's 43 registers                           428.5 to 430.0 223.2 to 225.1 508.9 to 510.3 259.9 to 261.4
mean of the same                                               429.5          224.7          509.7          260.8
`ring_clk` at the 34 ring port registers, from their mean      -1.1 to +0.4   -1.5 to +0.4   -0.8 to +0.6   -0.9 to +0.6
============================================================== ============== ============== ============== ==============

============================================================== ============== ============== ============== ==============
from the lane's clock pins (ps)                                1.1 GHz, SS    1.1 GHz, FF    1.25 GHz, SS   1.25 GHz, FF
============================================================== ============== ============== ============== ==============
`clk` at the lane's 5,425 registers                            298.7 to 330.7 158.6 to 179.0 328.9 to 365.4 174.7 to 203.0
mean of the same                                               303.9          161.9          334.6          181.8
`clk` at the 106 registers of the feed, reset and record ports 307.1 to 321.0 159.9 to 166.9 333.4 to 348.4 175.7 to 185.1
same, from the mean of the lane's registers                    +3.2 to +17.1  -2.0 to +5.0   -1.2 to +13.8  -6.1 to +3.3
`clk` at the lane's SRAM pins                                  309.0 to 330.7 163.4 to 179.0 340.1 to 365.4 184.3 to 203.0
`ring_clk` at the lane's 166 registers                         206.3 to 209.6 110.3 to 115.1 205.5 to 213.0 112.3 to 115.6
mean of the same                                               208.0          111.8          211.1          114.4
`ring_clk` at the 50 ring port registers, from their mean      -1.1 to +1.6   -0.8 to +3.3   -5.6 to +1.9   -2.1 to +1.2
============================================================== ============== ============== ============== ==============

On average a lane's registers are therefore reached 616 to 626 ps after the top's `clk` pin at SS and 327 to
334 ps at FF, which is 16 to 26 ps after the mean of the top's own registers at SS and 9 to 16 ps after it at
FF. At SS lane 3 is the earliest and lane 1 the latest, and at FF lane 2 and lane 1. At 1.25 GHz they are
reached 585 to 601 ps and 311 to 322 ps after the pin, from 6 ps before to 9 ps after the top's mean at SS
and 6 to 16 ps after it at FF, lane 0 the earliest and lane 3 the latest at both corners. Sign-off's clock
check holds port registers within 5% of the period of the mean arrival (45 ps at 1.1 GHz, 40 ps at
1.25 GHz). At SS the top's port registers lie from 8.9 ps before the mean (`u_out_port.out_data[37]`, in the
east output slice) to 6.3 ps after it (`u_in_port.main_valid`, the west input slice's main register). At
1.25 GHz they lie from 17.2 ps before it (`u_reset_sync.u_sync.q`, the output stage of the core reset
synchronizer, which holds `in_ready` and `out_valid` low) to 6.3 ps after it (`u_in_port.main_data[38]`).

A tool that reads the Liberty views sees these insertion delays as clock tree paths. The values below are
for an input transition of 0 ps, from the minimum to the maximum path, and are estimates because the views
are. The same script reads them from the views of release 1.3 (build/LEVEL/views and
build/g1250/LEVEL/views of so-13 and so-14).

=============================== =============== =============== ===============
Liberty view                    SS (ps)         TT (ps)         FF (ps)
=============================== =============== =============== ===============
`rdo_lane` clk                  260.3 to 315.2  184.6 to 223.5  142.4 to 172.8
`rdo_lane` ring_clk             181.9 to 195.4  129.6 to 140.2  99.6 to 109.0
`orford_rdo` clk                492.8 to 635.6  347.6 to 449.0  264.3 to 343.7
`orford_rdo` ring_clk           408.0 to 431.6  289.5 to 310.6  216.9 to 241.3
`rdo_lane` clk, 1.25 GHz        300.3 to 357.8  213.9 to 256.5  163.1 to 200.2
`rdo_lane` ring_clk, 1.25 GHz   183.4 to 199.8  132.3 to 142.8  102.7 to 110.3
`orford_rdo` clk, 1.25 GHz      512.8 to 630.4  354.2 to 446.2  263.8 to 342.4
`orford_rdo` ring_clk, 1.25 GHz 480.4 to 504.4  337.9 to 353.3  250.9 to 266.6
=============================== =============== =============== ===============

Clock gating is described in the plan (Clocks and gating). In short, each lane gates its pipeline at the root
through `u_clock_gate`, and its port registers run on `u_port_gate`, the same cell with its enable tied high
at the same depth, so both see the same insertion delay. The top gates each blend column while its lane is
parked and clocks its storage and data stages only when they are written. The tree builder balances the
branches behind gates against the free ones. Every gate takes `scan_en` on its test enable, and every gate in
front of registers with a reset is held open while its domain's reset is asserted.

Resets
------

`rst_n` and `ring_rst_n` are active low and may be driven asynchronously, since the block synchronizes each
with two flip-flops for assertion and release. Each must be held for at least 8 cycles of its own clock with
that clock running. At power-up both are asserted together, with both clocks running, and they may be
released in either order. The top sends each lane a registered copy of each reset, so the lanes leave reset
in the same cycle.

============== =========== ====================================================== =========================
reset          clock       port outputs held low                                  from the pin
============== =========== ====================================================== =========================
`rst_n`        `clk`       `in_ready`, `out_valid`, from the second rising edge   one `clk` period to the
                           at which `rst_n` is sampled low to the second at which synchronizer, no hold
                           it is sampled high                                     check
`ring_rst_n`   `ring_clk`  `ring_out_valid`, over the same window of `ring_clk`   one `ring_clk` period, no
                           edges, and ring bytes that arrive in it are lost       hold check
============== =========== ====================================================== =========================

A core reset alone empties the input port, the queues, the field store, the lanes and the record FIFO, loses
the records of blocks in progress and sets CONTROL.load. Cost tables and ring registers keep their values,
and a table write or CONTROL write in flight completes after the release. A ring reset alone empties every
ring node's packet state and write register and clears the overrun bits. Pricing goes on, and `load` keeps
its value. The interface chapter gives the exact rules.

Table loading
-------------

A packet is 11 bytes on consecutive `ring_clk` cycles, followed by at least one idle cycle. Each node delays
every byte by one cycle. After every core reset, and whenever the tables change, firmware loads them as
follows:

1. Write 1 to CONTROL (address 0x0000, hop 0). After a core reset it is already 1.
2. Read STATUS (address 0x0001, hop 0) until bit 0, parked, reads 1.
3. Send the table writes as broadcast writes with hop count 1: COST at 0x0000 to 0x00FF, RANGE at 0x0100
   to 0x012F, EOB at 0x0130 to 0x013F, SKIP at 0x0140 and 0x0141 and DCSIGN at 0x0142 and 0x0143, 324
   packets in all.
4. Read LANESTAT (address 0x0200) at hops 1 to 4. If the overrun bit of any lane is set, write LANESTAT of
   that lane to clear it and repeat step 3.
5. Write 0 to CONTROL.

At 12 ring cycles a packet, step 3 takes about 19.4 us. Every block whose first group had started when `load`
was set is finished with the old tables, and every later block is priced with the new ones.

Port budgets of the block
-------------------------

Every budget counts from the mean clock arrival at the top's registers (see Clocks), and every minimum
delay is 0.

============================================================ ========== ================ =================
ports                                                        clock      input delay      output delay
============================================================ ========== ================ =================
`in_valid`, `in_data`, `out_ready`                           `clk`      410 ps
`in_ready`, `out_valid`, `out_data`                          `clk`                       365 ps
`ring_in_valid`, `ring_in_data`                              `ring_clk` 2.5 ns
`ring_out_valid`, `ring_out_data`                            `ring_clk`                  2.5 ns
`scan_in`, `scan_out` of the `clk` chains                    `clk`      410 ps           365 ps
`scan_in`, `scan_out` of the `ring_clk` chains               `ring_clk` 2.5 ns           2.5 ns
============================================================ ========== ================ =================

The budgets are the same in both speed grades, so at 1.25 GHz the inputs keep 360 ps less setup inside the
block and the outputs 405 ps. The same budgets apply in `shift` mode at the 10 ns periods. `rst_n` and `ring_rst_n` are timed from the pin
to their synchronizer within one period of their clock, with no hold check. Each input is taken as driven by a
`BUFx2_ASAP7_75t_R`, and each output drives 10 fF, about 50 um of wire and one input pin. The only other
exceptions are the crossings between `clk` and `ring_clk` inside the block, which are bounded by one `clk`
period and have no hold check.

Lane port budgets
-----------------

The lane's budgets are internal to the block and are handed over with it. One constraint set serves all four
lane positions. The first set (v1) was derived from the floorplan, and the second (v2) from flat timing of
the assembled design with extracted parasitics (flat-5 in runs/budget-v2.rst). The 1.1 GHz lane is built
and signed off with v2. The 1.25 GHz grade has a set of its own (constraints/rdo_lane.budget_g1250.tcl),
derived once from flat timing of that grade's routed levels (doc/plan.rst, port budgets), which kept v2's
shares. A share is the arrival (in) or the departure (out) as a share of the clock's period,
counted from the mean clock arrival at the lane's registers. The minimum delay of every port is 0, and the
scan ends take the shares of their chain's clock.

============================== ========== ======================= ======================= =======================
ports                          clock      v1                      v2                      1.25 GHz set
============================== ========== ======================= ======================= =======================
`feed_*`, `rst_n`              `clk`      in 40% (363.6 ps)       in 45% (409.1 ps)       in 45% (360.0 ps)
`rec_*`                        `clk`      out 50% (454.5 ps)      out 42% (381.8 ps)      out 42% (336.0 ps)
`ring_in_*`, `ring_rst_n`      `ring_clk` in 50% (2,500 ps)       in 25% (1,250 ps)       in 25% (1,250 ps)
`ring_out_*`                   `ring_clk` out 50% (2,500 ps)      out 20% (1,000 ps)      out 20% (1,000 ps)
============================== ========== ======================= ======================= =======================

The per-port slack below comes from flat timing of both levels (`make check-flat-timing`, setup at SS, hold
at SS and FF, extracted parasitics of both levels), as tabled by scripts/port_table.py. flat-5 timed the
gated layouts built under v1 (commit 40bcb59) and flat-9 the layouts of release 1.0 (commit e314bd9,
sign-off run so-5). flat-9 passed with a worst setup slack of +12.5 ps and a worst hold slack of +8.1 ps, and
every one of the 596 lane ports was timed. Each cell gives the worst setup and hold slack at the lane's pins of that port line in ps,
with the top's and the lane's margins against the budget in brackets. Between two lanes the top's margin is
the gap between the driving lane's departure and the receiving lane's arrival. Under v1 the ring ports had
left the top no share, which shows as the negative top margins of `ring_in_*` and `ring_out_*` in flat-5.

.. list-table:: Lane ports under v1, on the gated layouts built under v1 (flat-5)
   :header-rows: 1

   * - ports
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - `feed_*`
     - 353.9 / 86.5 (95, 236)
     - 391.8 / 86.8 (142, 235)
     - 403.4 / 93.4 (151, 232)
     - 404.5 / 89.0 (155, 237)
   * - `rst_n`
     - 353.9 / 137.8 (48, 306)
     - 497.2 / 82.4 (188, 309)
     - 507.2 / 77.9 (206, 301)
     - 477.7 / 93.9 (175, 302)
   * - `rec_*`
     - 380.7 / 42.4 (110, 266)
     - 438.6 / 45.4 (148, 266)
     - 394.4 / 41.1 (113, 265)
     - 442.6 / 32.9 (166, 260)
   * - `ring_in_*`
     - 4259.7 / 111.9 (2213, 2018)
     - 4288.5 / 94.7 (-22, 2028)
     - 4324.3 / 84.3 (9, 2033)
     - 4312.6 / 84.9 (-3, 2033)
   * - `ring_rst_n`
     - 4582.8 / 107.9 (2280, 2302)
     - 4406.3 / 177.5 (2110, 2296)
     - 4266.7 / 234.8 (1972, 2294)
     - 4130.9 / 288.7 (1832, 2299)
   * - `ring_out_*`
     - 4288.5 / 94.7 (-22, 2252)
     - 4324.3 / 84.3 (9, 2253)
     - 4312.6 / 84.9 (-3, 2253)
     - 1764.6 / 138.8 (-514, 2254)
   * - `scan_in*`
     - 103.8 / 25.0
     - 107.5 / 25.8
     - 102.5 / 30.6
     - 105.6 / 31.3
   * - `scan_out*`
     - 104.4 / 84.5
     - 128.7 / 69.7
     - 129.2 / 77.6
     - 142.8 / 82.2

.. list-table:: Lane ports under v2, on the layouts of the sign-off run so-5 (flat-9)
   :header-rows: 1

   * - ports
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - `feed_*`
     - 389.9 / 93.2 (179, 192)
     - 375.1 / 98.8 (172, 193)
     - 381.1 / 84.2 (189, 190)
     - 392.5 / 86.5 (191, 190)
   * - `rst_n`
     - 491.7 / 88.2 (250, 242)
     - 467.6 / 89.4 (237, 231)
     - 509.2 / 76.1 (267, 242)
     - 527.7 / 72.2 (286, 242)
   * - `rec_*`
     - 306.1 / 78.4 (46, 225)
     - 390.2 / 41.5 (148, 220)
     - 341.0 / 37.7 (84, 227)
     - 350.0 / 34.3 (96, 229)
   * - `ring_in_*`
     - 4221.6 / 140.4 (877, 3299)
     - 4423.8 / 61.6 (251, 3301)
     - 4417.8 / 61.3 (252, 3294)
     - 4420.1 / 58.6 (247, 3302)
   * - `ring_rst_n`
     - 4597.9 / 94.0 (1044, 3553)
     - 4339.8 / 206.4 (788, 3552)
     - 4184.1 / 274.8 (639, 3545)
     - 4044.8 / 333.6 (500, 3545)
   * - `ring_out_*`
     - 4423.8 / 61.6 (251, 850)
     - 4417.8 / 61.3 (252, 850)
     - 4420.1 / 58.6 (247, 850)
     - 1789.0 / 104.7 (922, 848)
   * - `scan_in*`
     - 89.0 / 28.8
     - 91.9 / 37.0
     - 122.4 / 19.3
     - 112.9 / 20.4
   * - `scan_out*`
     - 137.8 / 85.6
     - 118.0 / 55.2
     - 100.8 / 70.4
     - 102.4 / 71.0



Release 1.3's layouts (commit a23547a) keep v2 at 1.1 GHz and the 1.25 GHz set at 1.25 GHz, and pass flat
timing in both modes with all 596 lane ports timed on their budget's clock. At 1.1 GHz (so-13, flat-21) the
worst slack is +13.5 ps of setup and +4.0 ps of hold in `func`, and +6,509.7 ps and +4.0 ps in `shift`. At
1.25 GHz (so-14, flat-22) it is +16.8 ps and +4.2 ps in `func`, and +6,676.9 ps and +4.2 ps in `shift`. In
`shift` the scan ends get margins as well. The top's margin at the `ring_clk` chain's `scan_in` is negative,
because the top's own constraint gives that scan pin the whole 2.5 ns of the ring budget and the lane's set
25% of the 10 ns period. The path itself meets by over 7 ns.

Release 1.4's layouts keep the same budget sets and pass flat timing in both modes with all 596 lane ports
timed. At 1.1 GHz (so-15, flat-23; so-17 gave the same report) the worst slack is +20.1 ps of setup and +4.0
ps of hold in `func`, and +6,871.4 ps and +4.0 ps in `shift`. At 1.25 GHz (so-18, flat-24; so-16 gave the
same figures) it is +2.4 ps and +3.9 ps in `func`, and +6,357.2 ps and +3.9 ps in `shift`. The tables below
give release 1.4.

.. list-table:: Lane ports under v2, on the 1.1 GHz layouts of release 1.4, sign-off run so-15 (flat-23)
   :header-rows: 1

   * - ports
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - `feed_*`
     - 468.4 / 57.4 (210, 214)
     - 469.6 / 50.2 (216, 214)
     - 440.8 / 48.0 (214, 205)
     - 482.0 / 49.8 (221, 213)
   * - `rst_n`
     - 534.1 / 61.2 (293, 241)
     - 563.7 / 50.5 (325, 239)
     - 552.2 / 47.2 (320, 232)
     - 544.4 / 59.0 (304, 240)
   * - `rec_*`
     - 448.7 / 21.8 (188, 193)
     - 407.6 / 36.3 (143, 188)
     - 423.3 / 25.5 (154, 184)
     - 459.2 / 15.4 (195, 186)
   * - `ring_in_*`
     - 4234.7 / 143.0 (915, 3297)
     - 4402.6 / 58.9 (253, 3291)
     - 4385.2 / 67.3 (242, 3285)
     - 4405.4 / 56.3 (256, 3291)
   * - `ring_rst_n`
     - 4481.2 / 149.4 (909, 3572)
     - 4660.5 / 67.7 (1087, 3573)
     - 4541.4 / 117.7 (971, 3571)
     - 4342.6 / 199.6 (767, 3576)
   * - `ring_out_*`
     - 4402.6 / 58.9 (253, 847)
     - 4385.2 / 67.3 (242, 847)
     - 4405.4 / 56.3 (256, 847)
     - 1986.3 / 105.7 (1145, 841)
   * - `scan_in*`
     - 66.3 / 17.3
     - 59.6 / 13.4
     - 65.6 / 15.8
     - 94.0 / 14.3
   * - `scan_out*`
     - 130.6 / 65.8
     - 127.0 / 64.3
     - 192.7 / 83.4
     - 158.1 / 66.8

.. list-table:: Lane ports in shift mode under v2, on the layouts of so-15 (flat-23)
   :header-rows: 1

   * - ports
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - `feed_*`
     - 9559.4 / 57.4 (4301, 5214)
     - 9560.6 / 50.2 (4308, 5214)
     - 9531.8 / 48.0 (4305, 5205)
     - 9573.0 / 49.8 (4312, 5213)
   * - `rst_n`
     - 9625.1 / 61.2 (4384, 5241)
     - 9654.7 / 50.5 (4416, 5239)
     - 9643.2 / 47.2 (4411, 5232)
     - 9635.4 / 59.0 (4395, 5240)
   * - `rec_*`
     - 9539.7 / 21.8 (5461, 4011)
     - 9498.6 / 36.3 (5416, 4007)
     - 9514.3 / 25.5 (5427, 4002)
     - 9550.2 / 15.4 (5468, 4004)
   * - `ring_in_*`
     - 9234.7 / 143.0 (2165, 7047)
     - 9402.6 / 58.9 (503, 7041)
     - 9385.2 / 67.3 (492, 7035)
     - 9405.3 / 56.3 (506, 7041)
   * - `ring_rst_n`
     - 9481.2 / 149.4 (2159, 7322)
     - 9660.5 / 67.7 (2337, 7323)
     - 9541.4 / 117.7 (2221, 7321)
     - 9342.6 / 199.6 (2017, 7326)
   * - `ring_out_*`
     - 9402.6 / 58.9 (503, 1847)
     - 9385.2 / 67.3 (492, 1847)
     - 9405.3 / 56.3 (506, 1847)
     - 6986.3 / 105.7 (5145, 1841)
   * - `scan_in*`
     - 7210.0 / 17.3 (-66, 5141)
     - 7217.6 / 13.4 (-63, 5139)
     - 7203.9 / 15.8 (-73, 5141)
     - 7211.8 / 14.3 (-63, 5139)
   * - `scan_out*`
     - 7162.3 / 65.8 (5242, 1793)
     - 7142.4 / 64.3 (5241, 1794)
     - 7142.2 / 83.4 (5272, 1793)
     - 7137.8 / 66.8 (5249, 1794)

.. list-table:: Lane ports under the 1.25 GHz set, on the layouts of release 1.4, sign-off run so-18 (flat-24)
   :header-rows: 1

   * - ports
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - `feed_*`
     - 342.0 / 60.4 (177, 118)
     - 330.2 / 66.7 (179, 120)
     - 338.7 / 55.3 (185, 117)
     - 354.8 / 50.4 (177, 116)
   * - `rst_n`
     - 340.9 / 95.1 (155, 186)
     - 431.2 / 60.0 (231, 200)
     - 454.7 / 49.1 (258, 197)
     - 346.8 / 100.4 (148, 199)
   * - `rec_*`
     - 302.1 / 28.7 (94, 169)
     - 241.9 / 22.2 (29, 172)
     - 249.7 / 23.8 (43, 172)
     - 275.1 / 27.6 (72, 173)
   * - `ring_in_*`
     - 4176.5 / 142.4 (844, 3271)
     - 4355.5 / 60.3 (254, 3272)
     - 4345.5 / 64.6 (250, 3266)
     - 4351.6 / 57.6 (250, 3272)
   * - `ring_rst_n`
     - 4564.5 / 105.1 (1010, 3555)
     - 4346.0 / 197.1 (785, 3561)
     - 4123.0 / 297.6 (562, 3561)
     - 4035.6 / 334.8 (475, 3561)
   * - `ring_out_*`
     - 4355.5 / 60.3 (254, 830)
     - 4345.5 / 64.6 (250, 830)
     - 4351.6 / 57.6 (250, 830)
     - 1692.4 / 119.8 (864, 828)
   * - `scan_in*`
     - 39.9 / 18.2
     - 39.8 / 18.0
     - 34.5 / 11.5
     - 16.7 / 15.3
   * - `scan_out*`
     - 22.8 / 58.8
     - 102.3 / 77.0
     - 29.2 / 58.5
     - 39.3 / 56.2

.. list-table:: Lane ports in shift mode under the 1.25 GHz set, on the layouts of so-18 (flat-24)
   :header-rows: 1

   * - ports
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - `feed_*`
     - 9542.0 / 60.4 (4317, 5178)
     - 9530.2 / 66.7 (4319, 5180)
     - 9538.7 / 55.3 (4325, 5177)
     - 9554.8 / 50.4 (4317, 5176)
   * - `rst_n`
     - 9540.9 / 95.1 (4295, 5246)
     - 9631.2 / 60.0 (4371, 5260)
     - 9654.7 / 49.1 (4398, 5257)
     - 9546.8 / 100.4 (4288, 5259)
   * - `rec_*`
     - 9502.1 / 28.7 (5430, 4033)
     - 9441.9 / 22.2 (5365, 4036)
     - 9449.7 / 23.8 (5379, 4036)
     - 9475.1 / 27.6 (5408, 4037)
   * - `ring_in_*`
     - 9176.5 / 142.4 (2094, 7021)
     - 9355.5 / 60.3 (504, 7022)
     - 9345.5 / 64.6 (500, 7016)
     - 9351.6 / 57.6 (500, 7022)
   * - `ring_rst_n`
     - 9564.5 / 105.1 (2260, 7305)
     - 9346.0 / 197.1 (2035, 7311)
     - 9123.0 / 297.6 (1812, 7311)
     - 9035.6 / 334.8 (1725, 7311)
   * - `ring_out_*`
     - 9355.5 / 60.3 (504, 1830)
     - 9345.5 / 64.6 (500, 1830)
     - 9351.6 / 57.6 (500, 1830)
     - 6692.4 / 119.8 (4864, 1828)
   * - `scan_in*`
     - 7186.7 / 18.2 (-99, 5206)
     - 7215.4 / 18.0 (-69, 5206)
     - 7227.2 / 11.5 (-62, 5205)
     - 7223.2 / 15.3 (-61, 5203)
   * - `scan_out*`
     - 7105.8 / 58.8 (5204, 1797)
     - 7170.9 / 77.0 (5266, 1793)
     - 7093.1 / 58.5 (5216, 1795)
     - 7105.8 / 56.2 (5220, 1799)


Power grid and IR drop
----------------------

The supplies are VDD and VSS. The chip feeds the block through bumps on its M9 supply pins, and the drop
from the bumps to the supply outside the block is the chip's.

=============================== ========================= ========================= =========================
item                            `rdo_lane`                `orford_rdo`              both levels
=============================== ========================= ========================= =========================
rails                           M1 and M2, 0.018 um       M1 and M2, 0.018 um
straps                          M5 (0.12 um on a 5.4 um   M5 and M6 as in the
                                pitch, and 1.35 um over   lane, M7 (0.544 um,
                                each SRAM), M6 (0.288 um  10.8 um, and 5.4 um
                                on a 5.4 um pitch)        over the lanes), M8
                                                          and M9 (1.6 um,
                                                          10.8 um)
supply pins                     M6                        M9
SRAM power assumed              2 x 2.5 mW + 2 x 2 mW     4 x 4 mW = 16 mW
                                = 9 mW
static IR drop limit per rail   1.0% (7.0 mV)             2.0% (14.0 mV)            3% (21 mV)
full-load power, 1.1 GHz        40.47 mW                  201.41 mW with the lanes
IR drop at full load, 1.1 GHz   VDD 0.55% (3.85 mV),      VDD 0.90% (6.29 mV),      VDD 1.45% (10.14 mV),
                                VSS 0.40% (2.77 mV)       VSS 0.96% (6.73 mV)       VSS 1.36% (9.50 mV)
full-load power, 1.25 GHz       45.11 mW                  222.67 mW with the lanes
IR drop at full load, 1.25 GHz  VDD 0.45% (3.15 mV),      VDD 1.00% (7.00 mV),      VDD 1.45% (10.15 mV),
                                VSS 0.42% (2.97 mV)       VSS 1.02% (7.11 mV)       VSS 1.44% (10.08 mV)
=============================== ========================= ========================= =========================

Rails, straps and supply pins are those that flow/LEVEL/pdn.tcl draws at release 1.3. The IR drop is taken
over the lanes' full-load window, and the figures come from sign-off runs so-13 and so-14
(runs/signoff-6.rst). The lane's worst drop is at the clock buffer of a cost table SRAM at the end of its row
(19.3, 41.9 um), and the top's at a lane's centre or, at 1.1 GHz on VDD, at a field SRAM. Release 1.2's grid,
at full load, dropped 0.66% in the lane and 2.34% at the top at 1.1 GHz (runs/power-1.rst).

The drops of the two levels add, so the 3% limit per rail, of the typical 0.70 V supply, is shared as 1.0% for
the lane and 2.0% for the top. The first split, 0.5% and 2.5%, followed an estimate of 2.8 to 3.6% at the top;
release 1.3's grids drop about 1% at the top and up to 0.55% in the lane. The sum is taken by
`make check-ir-sum` (scripts/ir_sum.py) from the two sign-off reports, as the lane's worst drop on either rail
plus the top's, which gave 1.51% (10.59 mV) at 1.1 GHz and 1.47% (10.27 mV) at 1.25 GHz; the sums per rail
in the table add each rail's own drops. The IR figures are estimates because the SRAMs' power is assumed rather than taken from
their models. At the top, M7 straps run over the lanes and meet the lanes' M6 supply pins, and the field
SRAMs' M4 supply pins meet the M5 straps.

The top's drop assumes bumps for each rail 50 um apart, VDD at (12.5 + 50i, 12.5 + 50j) um and VSS at (37.5 +
50i, 37.5 + 50j) um, 32 of each, with 16 um pads. Each bump is modelled as the points on the M9 straps under
its pad, at its centre and 8 um north and south of it, rather than as one point, because a single point per
bump concentrates the current (an estimate with single points gave 2.8 to 3.6% at the top). The power grid
stage (flow/orford_rdo/pdn.tcl) writes these points, 144 for VDD and 132 for VSS, to
build/orford_rdo_base/power_sources.toml, and signoff/orford_rdo.bumps.toml is a copy of that file. The top row of
VSS bumps overhangs the north edge and feeds the straps only below it. A chip bump plan that is sparser than
this grid invalidates the top's IR figure.

Scan
----

Scan flip-flops replace every functional register except the reset synchronizers. From release 1.3 the
seven registers of the drained status are scan flip-flops on the top's chains, so STATUS[2] needs no mask
in test patterns (release 1.2 built them from spare flip-flops off the chains). In `shift` mode `scan_en`
is 1, both clocks run at 10 ns, every clock gate is open and both resets are held inactive. Chains are
stitched by placement within one clock domain, each chain keeps the flip-flops behind one clock gate
together, and a synchronizer's first stage is followed directly by its second. Each flip-flop's inverted
output drives the next one's scan input, so a chain of an odd length inverts. The lane chains are wired
straight from the top's pins to the lane.

============================== ================== ========== ============== ====================
top pins                       chains             clock      flops          polarity
============================== ================== ========== ============== ====================
`scan_in[18:0]`,               top 0 to 18        `clk`      501, and 502   inverting, and
`scan_out[18:0]`                                             in 6, 12, 18   straight in 6, 12, 18
`scan_in[19]`, `scan_out[19]`  top 19             `ring_clk` 39             inverting
`scan_in[20+12k+c]`,           lane k chain c,    `clk`      492 (c = 0, 2, straight, and
`scan_out[20+12k+c]`           k = 0 to 3,                   5, 8), 493     inverting at 493
                               c = 0 to 10
`scan_in[31+12k]`,             lane k chain 11    `ring_clk` 166            straight
`scan_out[31+12k]`
============================== ================== ========== ============== ====================

The block holds 68 chains and 31,908 scan flip-flops, 9,568 in the top and 5,585 in each lane (releases 1.3
and 1.4; 9,561 in the top of releases 1.0 to 1.2). The longest
chain of 502 shifts in 5.02 us at 100 MHz. The five `ring_clk` chains follow the ring from west to east, bit
19 in the top's node and then bits 31, 43, 55 and 67 in lanes 0 to 3. Chain lengths are the "scan chain" lines
of build/LEVEL/logs/place.log of the e314bd9 build, and the polarities come from walking the routed DEFs from
each `scan_in` to its `scan_out`.

Spare cells and metal-only changes
----------------------------------

Both levels hold spare cells for changes in the metal layers alone (plan, Floorplan). Their instances,
types and places are listed in doc/spares/LEVEL.csv for each level of each grade, with the state of each
cell in the released layout (every one is free in release 1.4). `make spare-tables` writes these
files from the final DEFs with scripts/spare_cells.py, and `make check-spares` checks the distance bound.

================= ======== ========================================================================
cell              per grid per double cluster, at the units where late changes are most likely
                  cluster
================= ======== ========================================================================
INVx1, BUFx2,     2 each   4 each
NAND2x1, NOR2x1
AOI21x1, OAI21x1, 1 each   2 each
XOR2x1, XNOR2x1
DFFHQNx1          2        4
TIELOx1, TIEHIx1  1 each   1 each
================= ======== ========================================================================

Inputs are tied to the cluster's TIELOx1 and outputs are open. The logic cells and the tie nets are
dont_touch, and the flip-flops have their clock pins tied low and are not scan cells.

Release 1.2's change (STATUS[2]) was built this way on the top, and release 1.3 carries it in rtl/ as a
full-layer revision, so the next metal-only change starts from release 1.3's routed top. While eco/ holds
no patch, the top is laid out in build/orford_rdo alone. Once a patch is there, make lays the base out
again from rtl/ in build/orford_rdo_base, which gives release 1.3's layout again since the flow repeats
exactly at a fixed thread count, and builds the change from its final database into build/orford_rdo. Each
metal-only change is built on that base, whose base layers are those of the masks, with every change since
the base applied together, so the metal of earlier changes is laid out again with it.

1. Write the RTL change as a patch against rtl/ in eco/ (`patch -p1` from the repository's root), and the
   bench's new checks as a patch against tb/. Every existing check stays. List new runs under "runs" in
   eco/design.json and write the design files again with `python3 scripts/eco_designs.py`. Point the top's
   sign-off files (signoff/orford_rdo.files.toml and signoff/orford_rdo_g1250.files.toml) at
   designs/orford_rdo_eco.json and designs/orford_rdo_g1250_eco.json.
2. Add to eco/changed_registers.txt every base register whose next state changes. New registers are found
   from synthesis by name. A change that removes a register or changes a port cannot be made this way.
3. Run `make eco-sources`, then the bench through sign-off's `bench` check, and check the change's
   equivalence and crossings early with `signoff run signoff/orford_rdo.toml --only equiv,rtl,crossings`
   once the layout exists.
4. Run `make route-top`. It synthesizes the patched RTL twice (with the full library for equivalence, and
   with the spare types alone), copies each changed register's fan-in cone onto the nearest free spares
   (scripts/eco_patch.py and flow/orford_rdo/metal_eco.tcl), routes the changed nets on the routed base and
   mends hold with spare buffers. It stops with "no free spare ... left" when a type runs out, and then the
   change must be written with fewer gates of that type.
5. Read build/orford_rdo/reports/metal_eco.rpt: timing at SS and FF before and after, the spares used by
   type and place, the nets rerouted, the hold buffers, the router's violations (0), the cells moved (0),
   and the slack through every base pin that the patch taps, whose load the change adds.
6. Write the frozen table again with `python3 scripts/frozen_config.py build/orford_rdo/reports/metal_eco.rpt
   build/orford_rdo_base/final.def signoff/orford_rdo.frozen.toml` (and the same under build/g1250/ for the
   1.25 GHz grade), add that file to the includes of signoff/orford_rdo.toml (and of the grade's), and run
   `make signoff` for each grade. The frozen check compares the top with the base, and make runs
   `check-eco-designs` and `check-frozen` among the checks while eco/ holds a patch.

The ECO routes the changed nets with the rest of the layout in place, so M6 and M7 are not held. The
global router puts the patch's long nets on M6 and M7, and the detailed router also moves wires of nearby
nets there, clock trunks among them. Release 1.2's change altered wires of 91 nets on M6 and 50 on M7 at
1.1 GHz, of which 22 and 9 were nets that the patch did not touch, and 72 and 53 at 1.25 GHz, of which 11
and 6 (scripts/def_layers.py on the base and final DEFs, runs/eco-2.rst). Limiting the changed nets to M2
to M5 in the ECO's global route did not keep them or their neighbours off M6 and M7. A change that must
keep those masks needs its nets routed in a separate session in which every other net is fixed, and that
step is not part of the flow.

Known restrictions
------------------

Feed beats. The lane takes the beats of one candidate only on consecutive cycles, since its transform reads a
strip on a fixed schedule from the start of the strip's last row. An idle cycle inside a candidate gives a
wrong record, which the lane asserts. The top's `lane_feed` always feeds that way, so this binds only a reuse
of the lane on its own.

Candidate counts. A block of n candidates takes ceil(n / 4) groups, so counts that are not a multiple of four
leave lanes parked in the last group. The pricing rate then falls to n / (4 x ceil(n / 4)) of the full rate.
Blocks of eight or fewer candidates are limited by the input rather than by the lanes. At 16x16 the plan
(Throughput, Candidate counts) gives:

======= ======= ======= =====================
count   groups  fill    samples per cycle
======= ======= ======= =====================
4       1       100%    3.923
8       2       100%    7.728
13      4       81%     6.400
14      4       88%     6.892
16      4       100%    7.877
17      5       85%     6.695
======= ======= ======= =====================

Minimum input delay at FF. The top's minimum input delay of 0 ps counts from the mean clock arrival at the
top's own registers, as the top's timing views see it. Flat timing counts the lanes' registers in that mean
too. In the layouts of runs/budget-v2.rst they sat earlier than the top's at FF, so the same path had about
9 ps less hold slack when the block was timed flat. In the layouts of this chapter the lanes' registers at FF
lie 10 to 13 ps behind the top's mean at 1.1 GHz and 15 to 18 ps behind it at 1.25 GHz, so flat timing finds
more hold slack at these inputs than the top's views, not less. The
top's ECO stage repairs hold at the west and east inputs (`in_valid`, `in_data`, `out_ready`) against a
minimum input delay 12 ps below the constraint's (`port_hold_margin` in flow/orford_rdo/settings.tcl). A chip
that times the block from its Liberty views therefore finds about 12 ps more hold slack at these inputs than
the constraint asks for, and flat timing finds them met (flat-9).

SRAM models. The SRAMs are the kit's abstract macros, with typical timing only, assumed power and no layout.
Timing through them, the Liberty views and the IR drop are estimates, and the GDS needs the real macros
before DRC and LVS.

Coefficient setting. The block is delivered with `COEFFS_PER_CYCLE` = 2. Setting 1 has been simulated only at
the lane (`make check-lane-c1`) and has no layout.

Open items
----------

- `COEFFS_PER_CYCLE` = 1 has no layout, and runs only in the lane's own simulation.
- The top's pins are placed by the pin placer in each build, so they differ between the grades (Pins) and may
  move with a change to the top. The lane's pins come from its table.
