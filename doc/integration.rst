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

The lane is 70.20 x 140.40 um and the top 389.88 x 188.46 um (71.28 x 142.56 um and 396.144 x 190.62 um in
releases 1.0 to 1.3). The lane's pins come from a committed table and are the same at both grades, while the
top's pins are placed in each build. The tables of this chapter come from release 1.5's layouts, built from
commit 5a575e4 by sign-off runs so-24 (1.1 GHz) and so-23 (1.25 GHz), unless a table names another source. The
layouts are in build/LEVEL/final.odb and final.def for the 1.1 GHz grade and in build/g1250/LEVEL/ for the
1.25 GHz grade. A table that does not name a grade gives the 1.1 GHz layouts. The lane's layout inputs are
those of release 1.4, and its clock arrivals, timing views, SRAM timing, IR drop, power and spare cells equal
those of so-20 (1.1 GHz) and so-21 (1.25 GHz). Figures that rest on the SRAMs' typical-only models are marked
as estimates. The kit's SRAMs (`fakeram_256x128`, `fakeram_256x64`, `fakeregfile_128x64`) have one typical
Liberty view that serves every corner, with twice the cells' derate (0.90 early, 1.10 late), and abstract LEF
views without layout.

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
die                    70.20 x 140.40 um       389.88 x 188.46 um      DIEAREA of each routed DEF
signal layers          M1 to M6                M1 to M7                the top's LEF obstructs M1 to M9
supply pins            M6                      M9                      VDD and VSS
SRAMs                  four, below             four, below
====================== ======================= ======================= =============================================

After synthesis, cells and macros fill 53.1% of the lane at 1.1 GHz and 53.8% at 1.25 GHz, and once placed
58.5% and 59.2% (`make check-utilization` on the builds of so-24 and so-23). The plan (Floorplan) derives
the outline from these figures. The top's outline follows from the lane row, the SRAM block and the channels.

The four lanes stand in a row along the south edge, all in the same orientation (N, never mirrored), with
origins on a pitch of 81.216 um, a multiple of the site and track pitches, so every lane meets the tracks
alike. That leaves 11.016 um between lanes. The four field SRAMs form a 2 x 2 block at the west end, and a band
48.06 um tall above the lanes carries the sample bus, the blend and feed registers of each lane column, the
record path and the port slices. The origins below are those of the routed DEFs of so-24 and so-23, which
agree.

========================================== ========================= ==================== ===========
instance                                   master                    origin (um)          orientation
========================================== ========================= ==================== ===========
`u_lane0`                                  `rdo_lane`                (63.936, 0)          N
`u_lane1`                                  `rdo_lane`                (145.152, 0)         N
`u_lane2`                                  `rdo_lane`                (226.368, 0)         N
`u_lane3`                                  `rdo_lane`                (307.584, 0)         N
`u_field_store.u_field_src.u_macro`        `fakeram_256x128`         (14.000, 93.120)     N
`u_field_store.u_field_p0.u_macro`         `fakeram_256x128`         (30.720, 93.120)     FN
`u_field_store.u_field_p1.u_macro`         `fakeram_256x128`         (14.000, 8.640)      N
`u_field_store.u_field_intra.u_macro`      `fakeram_256x128`         (30.720, 8.640)      FN
========================================== ========================= ==================== ===========

The SRAM block spans 14.0 to 47.44 um in x and 8.64 to 177.12 um in y, with 0.48 um between its two rows.
Lane 0 starts 16.5 um east of it, and lane 3 ends 12.1 um short of the east edge. The west column's pins face
the input channel and the east column's (FN) face the sample bus.

Inside the lane the SRAMs sit flush with the edges, with their pins facing the centre:

========================================== ========================= ==================== ===========
instance in `rdo_lane`                     master                    origin (um)          orientation
========================================== ========================= ==================== ===========
`u_resid_buf.u_resid_buf0.u_macro`         `fakeregfile_128x64`      (0, 106.800)         FN
`u_resid_buf.u_resid_buf1.u_macro`         `fakeregfile_128x64`      (61.840, 106.800)    N
`u_cost_tables.u_cost_copy0.u_macro`       `fakeram_256x64`          (0, 0)               FN
`u_cost_tables.u_cost_copy1.u_macro`       `fakeram_256x64`          (53.480, 0)          N
========================================== ========================= ==================== ===========

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north edge. Positions are the pin centres in
the routed DEFs of so-24 (1.1 GHz) and so-23 (1.25 GHz), in um from the level's origin. The pin placer puts
the top's pins in each build, so they differ between the grades, while the lane's come from its pin table.

=========== ====== =================================================== ======================= =======================
edge        layer  top pins                                            1.1 GHz                 1.25 GHz
=========== ====== =================================================== ======================= =======================
west        M4     `in_valid`, `in_ready`, `in_data[63:0]`             y 160.0 to 169.8,       y 161.9 to 171.1,
                                                                       except `in_data[60:41]` except `in_data[60:41]`
east        M4     `out_valid`, `out_ready`, `out_data[63:0]`          y 157.5 to 172.4        y 156.4 to 173.4
north       M5     `ring_in_valid`, `ring_in_data[7:0]`                x 75.7 to 78.2          x 79.0 to 80.9
north       M5     `scan_en`                                           x 100.2                 x 99.9
north       M5     `ring_clk`                                          x 90.3                  x 92.8
north       M5     `clk`                                               x 155.7                 x 154.6
north       M5     `rst_n`                                             x 89.7                  x 214.4
north       M5     `ring_rst_n`                                        x 89.5                  x 95.9
north       M5     `ring_out_valid`                                    x 225.4                 x 246.1
north       M5     `ring_out_data[7:0]`                                x 377.4 to 378.1        x 377.4 to 378.1
north       M5     `scan_in[67:0]`, `scan_out[67:0]`                   x 5.3 to 369.6          x 2.9 to 362.6
=========== ====== =================================================== ======================= =======================

The block has 291 signal pins (66 west, 66 east, 159 north). `in_data[60:41]` carry no field in any beat
format and are not connected inside the block. The pin placer put them at the ends of the west edge (y 0.7 to
1.0 and 185.4 to 187.6 at both grades), and they may be tied low.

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
against which the top's floorplan check reads the lane's abstract. For release 1.4's outline the table was
refitted with each pin's edge, layer, size and place along its edge unchanged, so the north pins now reach
from y 140.316 to 140.40 um and the east pins start at x 70.116 um. The lane keeps a band 1.0 um deep in front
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
0     top `u_ring_node`         `ring_in_*` pins (north edge, Pins)       `u_lane0` west edge
1     `u_lane0`                 top ring node                             `u_lane1` west edge
2     `u_lane1`                 `u_lane0` east edge                       `u_lane2` west edge
3     `u_lane2`                 `u_lane1` east edge                       `u_lane3` west edge
4     `u_lane3`                 `u_lane2` east edge                       `ring_out_*` pins (north edge, Pins)
===== ========================= ========================================= =========================================

The top's ring node is placed in the band above lane 0, near its input pins. Lane 3's ring outputs
reach the top's `ring_out_*` pins through buffers and the gating by the synchronized ring reset, with no
register of the top in between.

Clocks
------

=========== ============== ============== ===========================================================
clock       `func`         `shift`        source
=========== ============== ============== ===========================================================
`clk`       0.909 ns       10 ns          the pipe's core clock, on the north edge (Pins)
`ring_clk`  5.0 ns         10 ns          the register ring's clock, on the north edge (Pins)
=========== ============== ============== ===========================================================

The two clocks need no phase or frequency relation. Setup is timed with 30 ps and hold with 8 ps of
uncertainty, and every cell and wire with a 5% derate (0.95 early, 1.05 late). `clk` is balanced from its pin
to the four lane clock pins and the top's registers, and the top's tree absorbs each lane's own insertion
delay from the lane's timing views. Each field SRAM takes its clock from a clock gate of its own (ICGx8DC),
opened by the SRAM's enable and driven from one level above the clock gate of the registers that write it, so
that it is clocked ahead of them as its 50 ps of input hold needs. Each lane's clock pin sits behind a buffer
of its own, and the tree meets that pin by the late insertion delay of the lane's view.

After that buffer, the tree builder compares the late arrivals at SS at the four lane clock pins and gives a
pin one more delay cell (BUFx2) when it stands more than 20 ps ahead of the latest lane
(`block_clock_tolerance` in flow/orford_rdo/settings.tcl), for up to three rounds. Its "clock balance" lines
in build/orford_rdo/logs/cts.log (build/g1250/orford_rdo/logs/cts.log at 1.25 GHz) show the outcome. In so-24
no lane stood more than 9.7 ps ahead of lane 3 (lane 0), and no lane took one. In so-23 the first round
found lanes 2 and 3 34.8 ps and 28.6 ps ahead of lane 1, and each took one more cell, after which they stood
10.3 ps and 4.2 ps ahead and lane 0 4.4 ps ahead.

The insertion delays below were measured by scripts/clock_arrivals.tcl (`make clock-tables`, with
`GRADE=g1250` for the 1.25 GHz grade) on the routed databases of so-24 (1.1 GHz) and so-23 (1.25 GHz), with
the parasitics that their last ECO stage extracted, one corner a session. An arrival is taken midway between
its early and late values, which is how the port budgets count it. The registers are those whose mean the port
budgets count from: every flip-flop clocked on the rising edge, and the SRAMs. At the top the lanes are their
Liberty views, so the top's registers do not include the lanes' registers. The register counts are the same in
both grades.

============================================================== ============== ============== ============== ==============
from the top's clock pins (ps)                                 1.1 GHz, SS    1.1 GHz, FF    1.25 GHz, SS   1.25 GHz, FF
============================================================== ============== ============== ============== ==============
`clk` at the lane pins `u_lane0/clk` to `u_lane3/clk`          269.0 to 286.5 132.1 to 150.8 295.0 to 308.5 151.6 to 166.0
`ring_clk` at the lane pins                                    289.4 to 301.5 151.1 to 162.5 262.7 to 268.3 140.3 to 143.5
`clk` at the top's 9,773 registers                             456.6 to 584.6 230.2 to 303.0 524.3 to 651.9 273.4 to 342.6
mean of the same                                               549.1          280.6          622.7          324.3
`clk` at the 157 registers of the west and east ports          526.0 to 550.0 264.5 to 285.9 597.4 to 642.9 308.0 to 334.9
same, from the mean of the top's registers                     -23.1 to +0.9  -16.1 to +5.3  -25.3 to +20.3 -16.3 to +10.7
`clk` at the field SRAM pins                                   456.6 to 468.4 230.2 to 240.0 524.3 to 542.1 273.4 to 289.0
`ring_clk` at the top's 43 registers                           529.7 to 530.8 278.7 to 279.9 469.1 to 471.6 244.1 to 245.4
mean of the same                                               530.3          279.2          470.6          244.8
`ring_clk` at the 34 ring port registers, from their mean      -0.5 to +0.5   -0.5 to +0.7   -1.5 to +1.0   -0.7 to +0.7
============================================================== ============== ============== ============== ==============

============================================================== ============== ============== ============== ==============
from the lane's clock pins (ps)                                1.1 GHz, SS    1.1 GHz, FF    1.25 GHz, SS   1.25 GHz, FF
============================================================== ============== ============== ============== ==============
`clk` at the lane's 5,425 registers                            298.7 to 324.7 157.1 to 173.1 335.3 to 370.2 173.5 to 196.1
mean of the same                                               306.7          162.0          343.9          180.0
`clk` at the 106 registers of the feed, reset and record ports 298.7 to 324.7 157.1 to 173.1 342.6 to 357.4 180.7 to 188.2
same, from the mean of the lane's registers                    -8.0 to +18.0  -4.9 to +11.0  -1.3 to +13.5  +0.7 to +8.2
`clk` at the lane's SRAM pins                                  305.0 to 316.2 159.5 to 169.1 357.5 to 370.2 182.0 to 196.1
`ring_clk` at the lane's 166 registers                         245.8 to 251.1 132.9 to 137.3 211.5 to 214.8 113.0 to 117.9
mean of the same                                               247.3          134.3          213.1          114.5
`ring_clk` at the 50 ring port registers, from their mean      -1.3 to +3.8   -1.2 to +3.0   -1.3 to +1.7   -1.2 to +3.4
============================================================== ============== ============== ============== ==============

On average a lane's registers are therefore reached 576 to 593 ps after the top's `clk` pin at SS and 294 to
313 ps at FF, which is 27 to 44 ps after the mean of the top's own registers at SS and 14 to 32 ps after it at
FF. Lane 0 is the earliest and lane 3 the latest at both corners. At 1.25 GHz they are reached 639 to 652 ps
and 332 to 346 ps after the pin, 16 to 30 ps after the top's mean at SS and 7 to 22 ps after it at FF. There
lane 2 is the earliest and lane 1 the latest at both corners. Sign-off's clock check holds port registers
within 5% of the period of the mean arrival (45 ps at 1.1 GHz, 40 ps at 1.25 GHz). At 1.1 GHz and SS the top's
port registers lie from 23.1 ps before the mean (`u_reset_sync.u_sync.q`, the core reset synchronizer's
output, which gates `in_ready` and `out_valid`) to 0.9 ps after it (`u_out_port.out_data[8]`, in the east
output slice). At 1.25 GHz they lie from 25.3 ps before it (`u_reset_sync.u_sync.q`) to 20.3 ps after it
(`u_in_port.main_data[30]`). In the lane at SS the port registers lie from 8.0 ps before the lane's mean
(`u_record.rec_data[35]`) to 18.0 ps after it (`u_feed_in.data_q[38]`) at 1.1 GHz, and from 1.3 ps before to
13.5 ps after it at 1.25 GHz.

A tool that reads the Liberty views sees these insertion delays as clock tree paths. The values below are
for an input transition of 0 ps, from the minimum to the maximum path, and are estimates because the views
are. The same script reads them from the views of so-24 and so-23 (build/LEVEL/views and
build/g1250/LEVEL/views).

=============================== =============== =============== ===============
Liberty view                    SS (ps)         TT (ps)         FF (ps)
=============================== =============== =============== ===============
`rdo_lane` clk                  262.6 to 310.1  185.7 to 218.8  142.2 to 167.7
`rdo_lane` ring_clk             221.0 to 236.2  158.2 to 169.8  122.1 to 131.3
`orford_rdo` clk                417.3 to 582.6  287.9 to 410.8  214.1 to 313.0
`orford_rdo` ring_clk           508.4 to 539.6  358.1 to 384.4  272.1 to 294.7
`rdo_lane` clk, 1.25 GHz        301.9 to 358.5  210.9 to 251.5  159.3 to 192.1
`rdo_lane` ring_clk, 1.25 GHz   186.2 to 202.1  132.5 to 144.1  102.2 to 111.9
`orford_rdo` clk, 1.25 GHz      502.8 to 672.1  351.0 to 472.4  263.5 to 359.8
`orford_rdo` ring_clk, 1.25 GHz 447.2 to 475.9  316.5 to 336.0  238.6 to 256.5
=============================== =============== =============== ===============

Clock gating is described in the plan (Clocks and gating). In short, each lane gates its pipeline at the root
through `u_clock_gate`, and its port registers run on `u_port_gate`, the same cell with its enable tied high
at the same depth, so both see the same insertion delay. The top gates each blend column while its lane is
parked and clocks its storage and data stages only when they are written. The tree builder balances the
branches behind gates against the free ones. Every gate takes `scan_en` on its test enable, and every gate in
front of registers with a reset is held open while its domain's reset is asserted.

SRAM timing
-----------

The tables below give, for each SRAM of both levels, the worst setup and hold slack of the paths into its
inputs and out of its outputs, the late arrival of the rising clock edge at its clock pin (the later of a
register file's two), and the hold cells in the buffer chains in front of its inputs. `make macro-tables`
(scripts/macro_timing.tcl, with `GRADE=g1250` for the 1.25 GHz grade) measures them in `func` on the routed
database of each level with the parasitics of its last ECO stage, one level and corner a session. All
figures are estimates, since each path into or out of an SRAM uses its typical-only model. The SRAMs are
named by their wrappers: each macro is the wrapper's `u_macro`, under `u_field_store` at the top and under
`u_resid_buf` or `u_cost_tables` in the lane. Each cell gives SS / FF in ps, except the hold cells, which are
given for the layouts of this chapter / release 1.4's layouts on the 71.28 um lanes. The latter count comes
from the same script on the layouts of so-17 and so-18, built again from commit 23b9e79 by the same make
targets (their flat timing repeated so-17's and so-18's figures).

.. list-table:: SRAM timing at 1.1 GHz, so-24 (hold cells: so-24 / so-17's layouts)
   :header-rows: 1

   * - SRAM
     - setup in
     - hold in
     - setup out
     - hold out
     - clock
     - hold cells
   * - `u_field_src`
     - 451.4 / 655.6
     - 131.4 / 28.8
     - 634.7 / 630.9
     - 66.8 / 126.0
     - 492.4 / 254.0
     - 0 / 0
   * - `u_field_p0`
     - 532.5 / 686.4
     - 98.9 / 18.5
     - 633.9 / 636.0
     - 54.3 / 117.0
     - 485.9 / 245.0
     - 0 / 0
   * - `u_field_p1`
     - 337.3 / 595.4
     - 136.6 / 34.0
     - 630.5 / 630.4
     - 75.9 / 130.0
     - 499.3 / 255.9
     - 0 / 0
   * - `u_field_intra`
     - 418.9 / 635.0
     - 114.1 / 29.3
     - 553.4 / 595.1
     - 72.7 / 126.4
     - 492.8 / 249.2
     - 0 / 0
   * - `u_resid_buf0`
     - 421.4 / 639.7
     - 84.1 / 8.9
     - 460.6 / 542.4
     - 192.4 / 189.9
     - 346.0 / 184.1
     - 87 / 68
   * - `u_resid_buf1`
     - 376.1 / 624.7
     - 93.3 / 11.9
     - 466.5 / 548.3
     - 205.7 / 196.7
     - 344.5 / 183.5
     - 56 / 65
   * - `u_cost_copy0`
     - 252.8 / 550.5
     - 82.5 / 12.5
     - 592.3 / 616.4
     - 153.5 / 166.9
     - 332.7 / 172.8
     - 2 / 52
   * - `u_cost_copy1`
     - 330.0 / 589.0
     - 92.7 / 11.9
     - 580.2 / 607.8
     - 146.9 / 166.1
     - 334.4 / 176.6
     - 17 / 60

.. list-table:: SRAM timing at 1.25 GHz, so-23 (hold cells: so-23 / so-18's layouts)
   :header-rows: 1

   * - SRAM
     - setup in
     - hold in
     - setup out
     - hold out
     - clock
     - hold cells
   * - `u_field_src`
     - 279.6 / 509.3
     - 145.0 / 44.5
     - 540.6 / 539.0
     - 26.5 / 99.2
     - 559.3 / 291.6
     - 0 / 0
   * - `u_field_p0`
     - 336.1 / 535.4
     - 145.0 / 42.6
     - 535.7 / 533.4
     - 25.5 / 99.9
     - 558.7 / 291.0
     - 0 / 0
   * - `u_field_p1`
     - 155.2 / 457.8
     - 129.1 / 30.9
     - 465.0 / 494.5
     - 64.8 / 124.6
     - 579.6 / 308.9
     - 0 / 0
   * - `u_field_intra`
     - 215.2 / 480.5
     - 138.8 / 37.1
     - 429.5 / 476.0
     - 58.3 / 119.4
     - 575.3 / 304.2
     - 0 / 0
   * - `u_resid_buf0`
     - 344.8 / 538.0
     - 86.2 / 9.7
     - 347.1 / 437.2
     - 211.5 / 198.8
     - 399.7 / 209.1
     - 141 / 108
   * - `u_resid_buf1`
     - 326.3 / 537.4
     - 102.7 / 15.8
     - 356.4 / 439.8
     - 226.1 / 207.4
     - 401.0 / 211.7
     - 152 / 97
   * - `u_cost_copy0`
     - 188.2 / 458.8
     - 69.5 / 9.1
     - 448.8 / 490.9
     - 171.6 / 177.8
     - 396.7 / 204.0
     - 72 / 77
   * - `u_cost_copy1`
     - 266.7 / 492.5
     - 64.7 / 11.8
     - 454.0 / 495.1
     - 156.0 / 165.3
     - 387.2 / 196.2
     - 65 / 88

Every slack is positive. The least setup slack is into `u_cost_copy0` at SS at 1.1 GHz (252.8 ps) and into
`u_field_p1` at SS at 1.25 GHz (155.2 ps). The least hold slack is into the lane's SRAMs at FF, 8.9 ps at
`u_resid_buf0` at 1.1 GHz and 9.1 ps at `u_cost_copy0` at 1.25 GHz. The field SRAMs need no hold cells,
because each is clocked ahead of the registers that write it (Clocks). In front of the lane's four SRAMs
these layouts hold 162 hold cells at 1.1 GHz and 430 at 1.25 GHz, against 245 and 370 on the 71.28 um
layouts.

Resets
------

`rst_n` and `ring_rst_n` are active low and may be driven asynchronously, since the block synchronizes each
with two flip-flops for assertion and release. Each must be held for at least 8 cycles of its own clock with
that clock running. At power-up both are asserted together, with both clocks running, and they may be
released in either order. For a reset of both to clear the table writes and CONTROL write in flight as well,
`rst_n` is asserted no later than `ring_rst_n` and held for at least 20 ns after it. The top sends each lane
a registered copy of the core reset and the ring reset straight from its synchronizer, so the lanes leave
each reset in the same cycle and a packet sent in the first `ring_clk` cycle after the ring reset finds
every lane node out of reset.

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



Release 1.5's layouts (commit 5a575e4) keep v2 at 1.1 GHz and the 1.25 GHz set at 1.25 GHz, and pass flat
timing in both modes with every one of the 596 lane ports timed on its budget's clock. At 1.1 GHz (so-24,
flat-29) the worst slack is +13.0 ps of setup and +1.6 ps of hold in `func`, and +6,428.4 ps and +1.6 ps in
`shift`. At 1.25 GHz (so-23, flat-30) it is +8.5 ps and +4.0 ps in `func`, and +6,622.2 ps and +4.0 ps in
`shift`. The worst setup path in `func` lies inside the lanes at 1.1 GHz, from `u_resid_buf.row_index[1]` to
`u_fdct4x4.u_column.sum_q[13]` in each of the four, and at 1.25 GHz it runs from `in_data[11]` to
`u_in_port.skid_data[11]`. In `shift` it runs from the ring reset synchronizer to `ring_out_valid` at both
grades. The worst hold path in both modes runs from `u_dispatch.current_base[4]` to `scan_out[2]` at FF at
1.1 GHz, and from `u_sample_bus.stage_data[3][1]` to `u_lane_feed3.delay_source[0][1]` at FF at 1.25 GHz.

Flat timing counts the input delay from the register nearest the mean clock arrival of every register in the
design. With the lanes' registers 27 to 44 ps (1.1 GHz) and 16 to 30 ps (1.25 GHz) after the top's mean at SS
(Clocks), that reference lies later than the top's own. The top's ECO stage therefore repairs the setup of
`in_valid`, `in_data` and `out_ready` against an input delay 25 ps above the constraint's
(`port_setup_margin` in flow/orford_rdo/settings.tcl).

In `shift` the scan ends get margins as well. The top's margin at the `ring_clk` chain's `scan_in` is
negative, because the top's own constraint gives that scan pin the whole 2.5 ns of the ring budget and the
lane's set 25% of the 10 ns period, while the path itself meets by over 6 ns.

The 1.25 GHz set was not derived again for the 70.20 um lanes. Under it, as under v2, every lane port's top
side keeps within its share of the budget in `func`. The least top-side margin is +47.7 ps at 1.1 GHz and
+24.8 ps at 1.25 GHz, both at `u_lane1/rec_valid` (flat-29 and flat-30, build/checks/flat/ports.txt and
build/g1250/checks/flat/ports.txt).

.. list-table:: Lane ports under v2, on the 1.1 GHz layouts of release 1.5, sign-off run so-24 (flat-29)
   :header-rows: 1

   * - ports
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - `feed_*`
     - 463.1 / 46.7 (218, 215)
     - 456.2 / 43.2 (217, 207)
     - 441.6 / 56.6 (194, 213)
     - 484.0 / 42.1 (232, 213)
   * - `rst_n`
     - 568.8 / 53.1 (320, 248)
     - 540.6 / 55.4 (299, 242)
     - 563.0 / 52.7 (314, 249)
     - 548.9 / 56.1 (301, 248)
   * - `rec_*`
     - 310.0 / 12.5 (78, 204)
     - 274.2 / 23.9 (48, 201)
     - 403.3 / 26.4 (176, 196)
     - 388.5 / 31.0 (157, 195)
   * - `ring_in_*`
     - 4169.0 / 141.6 (870, 3299)
     - 4402.4 / 71.2 (237, 3297)
     - 4418.8 / 46.5 (261, 3290)
     - 4416.7 / 63.6 (248, 3300)
   * - `ring_rst_n`
     - 4584.5 / 88.5 (1022, 3563)
     - 4456.6 / 144.9 (896, 3560)
     - 4164.3 / 260.9 (606, 3558)
     - 3986.4 / 341.5 (431, 3555)
   * - `ring_out_*`
     - 4402.4 / 71.2 (237, 859)
     - 4418.8 / 46.5 (261, 859)
     - 4416.7 / 63.6 (248, 859)
     - 1573.9 / 131.8 (707, 855)
   * - `scan_in*`
     - 139.6 / 14.1
     - 144.0 / 18.8
     - 119.9 / 24.6
     - 104.9 / 16.5
   * - `scan_out*`
     - 106.5 / 61.9
     - 173.4 / 95.0
     - 112.0 / 72.3
     - 108.0 / 78.6

.. list-table:: Lane ports in shift mode under v2, on the layouts of so-24 (flat-29)
   :header-rows: 1

   * - ports
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - `feed_*`
     - 9554.1 / 46.7 (4308, 5215)
     - 9547.2 / 43.2 (4308, 5207)
     - 9532.6 / 56.6 (4284, 5213)
     - 9575.0 / 42.1 (4323, 5213)
   * - `rst_n`
     - 9659.8 / 53.1 (4412, 5248)
     - 9631.6 / 55.4 (4390, 5242)
     - 9654.0 / 52.7 (4405, 5249)
     - 9639.9 / 56.1 (4392, 5248)
   * - `rec_*`
     - 9401.0 / 12.5 (5350, 4022)
     - 9365.2 / 23.9 (5320, 4019)
     - 9494.3 / 26.4 (5449, 4014)
     - 9479.5 / 31.0 (5430, 4013)
   * - `ring_in_*`
     - 9169.0 / 141.6 (2120, 7049)
     - 9402.4 / 71.2 (487, 7047)
     - 9418.8 / 46.5 (511, 7040)
     - 9416.7 / 63.6 (498, 7050)
   * - `ring_rst_n`
     - 9584.5 / 88.5 (2272, 7313)
     - 9456.6 / 144.9 (2146, 7310)
     - 9164.3 / 260.9 (1856, 7308)
     - 8986.4 / 341.5 (1681, 7305)
   * - `ring_out_*`
     - 9402.4 / 71.2 (487, 1859)
     - 9418.8 / 46.5 (511, 1859)
     - 9416.7 / 63.6 (498, 1859)
     - 6573.9 / 131.8 (4707, 1855)
   * - `scan_in*`
     - 7210.0 / 14.1 (-59, 5222)
     - 7194.1 / 18.8 (-74, 5222)
     - 7178.7 / 24.6 (-91, 5230)
     - 7208.7 / 16.5 (-59, 5232)
   * - `scan_out*`
     - 7090.9 / 61.9 (5212, 1797)
     - 7103.2 / 95.0 (5265, 1797)
     - 7110.5 / 72.3 (5215, 1795)
     - 7132.4 / 78.6 (5221, 1796)

.. list-table:: Lane ports under the 1.25 GHz set, on the layouts of release 1.5, sign-off run so-23 (flat-30)
   :header-rows: 1

   * - ports
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - `feed_*`
     - 335.6 / 45.5 (162, 128)
     - 334.9 / 42.6 (166, 130)
     - 334.0 / 48.8 (147, 126)
     - 341.3 / 48.2 (153, 123)
   * - `rst_n`
     - 373.7 / 83.3 (177, 197)
     - 466.6 / 39.5 (268, 198)
     - 362.7 / 94.6 (165, 198)
     - 351.9 / 92.4 (159, 193)
   * - `rec_*`
     - 300.0 / 29.4 (110, 140)
     - 220.0 / 27.0 (25, 146)
     - 311.4 / 30.8 (118, 145)
     - 335.8 / 26.0 (145, 140)
   * - `ring_in_*`
     - 4211.1 / 126.3 (922, 3230)
     - 4332.5 / 64.2 (260, 3235)
     - 4308.0 / 66.7 (241, 3229)
     - 4327.1 / 64.6 (253, 3236)
   * - `ring_rst_n`
     - 4536.9 / 113.7 (1023, 3514)
     - 4439.5 / 163.0 (926, 3514)
     - 4202.5 / 261.4 (684, 3519)
     - 4013.2 / 344.4 (495, 3518)
   * - `ring_out_*`
     - 4332.5 / 64.2 (260, 838)
     - 4308.0 / 66.7 (241, 838)
     - 4327.1 / 64.6 (253, 838)
     - 1821.7 / 142.3 (991, 830)
   * - `scan_in*`
     - 42.2 / 13.9
     - 38.3 / 13.6
     - 42.4 / 14.2
     - 42.8 / 12.7
   * - `scan_out*`
     - 38.3 / 57.7
     - 39.8 / 61.6
     - 52.1 / 52.5
     - 83.0 / 80.6

.. list-table:: Lane ports in shift mode under the 1.25 GHz set, on the layouts of so-23 (flat-30)
   :header-rows: 1

   * - ports
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - `feed_*`
     - 9535.6 / 45.5 (4302, 5188)
     - 9534.9 / 42.6 (4306, 5190)
     - 9534.0 / 48.8 (4287, 5186)
     - 9541.3 / 48.2 (4293, 5183)
   * - `rst_n`
     - 9573.7 / 83.3 (4317, 5257)
     - 9666.6 / 39.5 (4408, 5258)
     - 9562.7 / 94.6 (4305, 5258)
     - 9551.9 / 92.4 (4299, 5253)
   * - `rec_*`
     - 9500.0 / 29.4 (5446, 4004)
     - 9420.0 / 27.0 (5361, 4010)
     - 9511.4 / 30.8 (5454, 4009)
     - 9535.8 / 26.0 (5481, 4004)
   * - `ring_in_*`
     - 9211.1 / 126.3 (2172, 6980)
     - 9332.5 / 64.2 (510, 6985)
     - 9308.0 / 66.7 (491, 6979)
     - 9327.1 / 64.6 (503, 6986)
   * - `ring_rst_n`
     - 9536.9 / 113.7 (2273, 7264)
     - 9439.5 / 163.0 (2176, 7264)
     - 9202.5 / 261.4 (1934, 7269)
     - 9013.2 / 344.4 (1745, 7268)
   * - `ring_out_*`
     - 9332.5 / 64.2 (510, 1838)
     - 9308.0 / 66.7 (491, 1838)
     - 9327.1 / 64.6 (503, 1838)
     - 6821.7 / 142.3 (4991, 1830)
   * - `scan_in*`
     - 7184.2 / 13.9 (-70, 5184)
     - 7197.1 / 13.6 (-56, 5183)
     - 7186.4 / 14.2 (-68, 5186)
     - 7193.6 / 12.7 (-62, 5186)
   * - `scan_out*`
     - 7111.7 / 57.7 (5222, 1770)
     - 7103.3 / 61.6 (5214, 1770)
     - 7115.4 / 52.5 (5241, 1768)
     - 7134.0 / 80.6 (5268, 1770)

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
                                each SRAM from 1.45 um    10.8 um, and 5.4 um
                                past its west edge), M6   over the lanes), M8
                                (0.288 um on a 5.4 um     and M9 (1.6 um,
                                pitch)                    10.8 um)
supply pins                     M6                        M9
SRAM power assumed              2 x 2.5 mW + 2 x 2 mW     4 x 4 mW = 16 mW
                                = 9 mW
static IR drop limit per rail   1.0% (7.0 mV)             2.0% (14.0 mV)            3% (21 mV)
full-load power, 1.1 GHz        26.05 mW                  135.69 mW with the lanes
IR drop at full load, 1.1 GHz   VDD 0.32% (2.26 mV),      VDD 0.75% (5.22 mV),      VDD 1.07% (7.47 mV),
                                VSS 0.29% (2.04 mV)       VSS 0.69% (4.86 mV)       VSS 0.99% (6.90 mV)
full-load power, 1.25 GHz       28.86 mW                  148.97 mW with the lanes
IR drop at full load, 1.25 GHz  VDD 0.55% (3.83 mV),      VDD 0.88% (6.17 mV),      VDD 1.43% (10.01 mV),
                                VSS 0.50% (3.49 mV)       VSS 0.85% (5.96 mV)       VSS 1.35% (9.45 mV)
=============================== ========================= ========================= =========================

Rails, straps and supply pins are those that flow/LEVEL/pdn.tcl draws at commit 5a575e4, the same as at
18bfbf7. The power and the IR drop are taken over the full-load window of each level's workload run, and the
figures come from the `power` and `ir` checks of sign-off runs so-24 (1.1 GHz) and so-23 (1.25 GHz). The top's
power counts each lane with the power of the lane's own run. The sums per rail add each rail's own drops at
the two levels.

The lane's worst VSS drop lies at a register of the column transform at the lane's east edge (69.4, 85.9 um at
1.1 GHz and 69.4, 83.7 um at 1.25 GHz). Its worst VDD drop lies in the upper part of the lane, at a clock
buffer of the feed input registers (36.2, 126.1 um) at 1.1 GHz and at a hold cell beside the east register
file (59.6, 121.2 um) at 1.25 GHz. At 1.1 GHz the top's worst VDD drop lies in the band just above lane 0, at
a clock buffer of lane 0's blend column (95.3, 154.7 um), and its worst VSS drop at the point where sign-off
draws lane 0's current, the middle of the lane's M6 grid (99.0, 68.0 um). At 1.25 GHz the top's worst VDD drop
lies at a clock buffer of the sample bus over the channel between lanes 1 and 2 (218.5, 140.1 um), and its
worst VSS drop at a clock buffer of lane 0's blend column (106.0, 155.0 um). Release 1.2's grid, at full load,
dropped 0.66% in the lane and 2.34% at the top at 1.1 GHz (runs/power-1.rst).

The drops of the two levels add, so the 3% limit per rail, of the typical 0.70 V supply, is shared as 1.0% for
the lane and 2.0% for the top. The first split, 0.5% and 2.5%, followed an estimate of 2.8 to 3.6% at the top.
The grids drop under 0.9% at the top and up to 0.55% in the lane. The sum is taken by `make check-ir-sum`
(scripts/ir_sum.py) from the two sign-off reports, as the lane's worst drop on either rail plus the top's,
which gives 1.07% (7.47 mV) for so-24 and 1.43% (10.01 mV) for so-23. The IR figures are estimates because the
SRAMs' power is assumed rather than taken from their models. At the top, M7 straps run over the lanes and meet
the lanes' M6 supply pins, and the field SRAMs' M4 supply pins meet the M5 straps.

The top's drop assumes bumps for each rail 50 um apart, VDD at (12.5 + 50i, 12.5 + 50j) um and VSS at (37.5 +
50i, 37.5 + 50j) um, 32 of each, with 16 um pads. Each bump is modelled as the points on the M9 straps under
its pad, at its centre and 8 um north and south of it, rather than as one point, because a single point per
bump concentrates the current (an estimate with single points gave 2.8 to 3.6% at the top). The power grid
stage (flow/orford_rdo/pdn.tcl) writes these points, 144 for VDD and 121 for VSS, to
build/orford_rdo/power_sources.toml, and signoff/orford_rdo.bumps.toml is a copy of that file. The top row of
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
`scan_in[18:0]`,               top 0 to 18        `clk`      514, and 513   straight, and
`scan_out[18:0]`                                             in 0, 6 and 12 inverting at 513
`scan_in[19]`, `scan_out[19]`  top 19             `ring_clk` 41             inverting
`scan_in[20+12k+c]`,           lane k chain c,    `clk`      492 (c = 0, 2, straight, and
`scan_out[20+12k+c]`           k = 0 to 3,                   5, 8), 493     inverting at 493
                               c = 0 to 10
`scan_in[31+12k]`,             lane k chain 11    `ring_clk` 166            straight
`scan_out[31+12k]`
============================== ================== ========== ============== ====================

The block holds 68 chains and 32,144 scan flip-flops, 9,804 in the top and 5,585 in each lane (the top held
9,568 in releases 1.3 and 1.4 and 9,561 in releases 1.0 to 1.2). The longest chain of 514 shifts in 5.14 us
at 100 MHz. The five `ring_clk` chains follow the ring from west to east, bit
19 in the top's node and then bits 31, 43, 55 and 67 in lanes 0 to 3. Chain lengths are the "scan chain" lines
of build/LEVEL/logs/place.log of so-24 and so-23, which agree, and each chain's polarity follows from its
length.

Spare cells and metal-only changes
----------------------------------

Both levels hold spare cells for changes in the metal layers alone (plan, Floorplan). Their instances,
types and places are listed in doc/spares/LEVEL.csv for each level of each grade, with the state of each
cell in the released layout. `make spare-tables` writes these files from the final DEFs with
scripts/spare_cells.py, and `make check-spares` checks the distance bound. In the layouts of so-24 and so-23
the lane holds 378 spare cells in 21 clusters and the top 1,256 in 75 clusters at both grades, and every one
is free. Every free row point lies within 18.3 um (1.1 GHz) and 18.1 um (1.25 GHz) of a cluster in the lane,
against a bound of 24 um, and within 25.2 um (1.1 GHz) and 25.0 um (1.25 GHz) in the top, against 30 um.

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
full-layer revision. Releases 1.4 and 1.5 are full-layer revisions as well, so the next metal-only change
starts from release 1.5's routed top. While eco/ holds no patch, the top is laid out in build/orford_rdo
alone. Once a patch is there, make lays the base out again from rtl/ in build/orford_rdo_base, which gives
release 1.5's layout again since the flow repeats exactly at a fixed thread count, and builds the change from
its final database into build/orford_rdo. Each metal-only change is built on that base, whose base layers are
those of the masks, with every change since the base applied together, so the metal of earlier changes is laid
out again with it.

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
lie 14 to 32 ps behind the top's mean at 1.1 GHz and 7 to 22 ps behind it at 1.25 GHz (Clocks), so flat timing
finds more hold slack at these inputs than the top's views, not less. At SS the lanes' lag moves the flat
reference later, which the top's ECO covers at both grades by repairing the setup of these inputs with a
margin (Lane port budgets). The top's ECO stage repairs hold at the west and east inputs (`in_valid`,
`in_data`, `out_ready`) against a minimum input delay 12 ps below the constraint's (`port_hold_margin` in
flow/orford_rdo/settings.tcl). A chip that times the block from its Liberty views therefore finds about 12 ps
more hold slack at these inputs than the constraint asks for, and flat timing finds them met (flat-29 and
flat-30).

SRAM models. The SRAMs are the kit's abstract macros, with typical timing only, assumed power and no layout.
Timing through them, the Liberty views and the IR drop are estimates, and the GDS needs the real macros
before DRC and LVS.

Coefficient setting. The block is delivered with `COEFFS_PER_CYCLE` = 2. Setting 1 has been simulated at the
lane (`make check-lane-c1`) and at the top (`make check-top-c1`), and has no layout.

Open items
----------

- `COEFFS_PER_CYCLE` = 1 has no layout, and runs only in simulation.
- The top's pins are placed by the pin placer in each build, so they differ between the grades (Pins) and may
  move with a change to the top. The lane's pins come from its table.
- The 1.25 GHz budget set was not derived again for the 70.20 um lanes. Every lane port meets it, the top
  side of `u_lane1/rec_valid` with the least margin, 24.8 ps (flat-30, Lane port budgets).
