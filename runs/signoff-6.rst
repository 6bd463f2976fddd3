signoff-6: the lane's pin contract, and release 1.3 at both grades
==================================================================

Release 1.3's top failed sign-off's routing check alone in so-12 (signoff-5.rst): with the lane's abstract
drawn exactly, 346 end-of-line keep-out faults at the lanes' pins, and with its edge shapes grown, four M5
spacing faults that the router left at `rec_data[3]` of each lane. This record names the lane shapes behind
both, describes the pin table and the clear band that replaced them, and holds the sign-off runs of
release 1.3 at both grades.

The shapes at `rec_data[3]`
---------------------------

scripts/pin_shapes.tcl lists every wire, via pad and strap on M4 to M6 within 0.3 um of named pins in a
routed database. Run on the lanes of release 1.3 (so-12's build, commit c578d45) and release 1.2 (so-10's
build, commit fdc5acc) for `rec_data[3]` (x 13.968 to 13.992, y 142.476 to 142.560) and its two neighbours,
`rec_data[13]` (x 13.872) and `rec_data[20]` (x 14.064), it gives the same pins in both releases. No strap
lies within 0.3 um of the three pins in either release. Boxes are in um,
in the lane's coordinates.

Every shape of release 1.3's lane within 0.3 um of the three pins (so-12's build), with the obstruction it
became in the grown abstract and in the exact one (so-12's). In the grown abstract every M5 shape of the band
falls in the one rectangle from (11.04, 141.56) to (20.52, 142.56) and every M4 shape in the rectangles from
(11.152, 0) to (15.001, 142.488) and from (15.001, 0) to (15.973, 142.44); a wire that runs on below the
band also joins the closed interior. The exact
abstract draws the part of each shape inside the 1 um band as it is.

=============== ================== ===== ================================= ===================================
net             kind               layer box                               exact abstract
=============== ================== ===== ================================= ===================================
`rec_data[3]`   wire               M5    13.968 128.352 13.992 142.560     13.968 141.56 13.992 142.56
`rec_data[13]`  wire               M5    13.872 128.736 13.896 142.560     13.872 141.56 13.896 142.56
`rec_data[20]`  wire               M5    14.064 142.176 14.088 142.560     14.064 142.165 14.088 142.56
`rec_data[20]`  via pad (VIA45)    M5    14.064 142.165 14.088 142.211     the same rectangle
`rec_data[20]`  wire               M4    14.064 142.176 15.105 142.200     14.053 142.176 15.113 142.2
`rec_data[20]`  via pad (VIA45)    M4    14.053 142.176 14.099 142.200     the same rectangle
`rec_data[19]`  wire               M5    13.776 142.464 13.800 142.560     13.776 142.453 13.8 142.56
`rec_data[19]`  via pad (VIA45)    M5    13.776 142.453 13.800 142.499     the same rectangle
`rec_data[19]`  wire               M4    13.776 142.464 14.025 142.488     13.765 142.464 14.033 142.488
`rec_data[19]`  via pads (VIA45,   M4    13.765 142.464 13.811 142.488,    the same rectangle
                VIA34)                   13.993 142.464 14.033 142.488
`rec_data[12]`  wire               M5    14.256 142.416 14.280 142.560     14.256 142.405 14.28 142.56
`rec_data[12]`  via pad (VIA45)    M5    14.256 142.405 14.280 142.451     the same rectangle
`rec_data[12]`  wire, via pad      M4    14.256 142.416 15.465 142.440,    14.245 142.416 15.473 142.44
                (VIA45)                  14.245 142.416 14.291 142.440
`rec_data[0]`   wire               M5    14.352 127.392 14.376 142.560     14.352 141.56 14.376 142.56
`rec_data[6]`   wire, via pad      M4    13.488 142.320 14.349 142.344,    13.477 142.32 14.357 142.344
                (VIA34)                  14.317 142.320 14.357 142.344
`rec_data[5]`   wire               M4    12.912 142.224 17.481 142.248     12.901 142.224 17.489 142.248
=============== ================== ===== ================================= ===================================

Release 1.2's lane, in the same window, differs in the rows of the next table.


=============== ====================== ===== ================================== ==================================
net             kind                   layer release 1.2                        release 1.3
=============== ====================== ===== ================================== ==================================
`rec_data[19]`  wire                   M4    13.776 142.464 13.917 142.488      13.776 142.464 14.025 142.488
`rec_data[19]`  via pad (VIA34)        M4    13.885 142.464 13.925 142.488      13.993 142.464 14.033 142.488
`rec_data[20]`  wire                   M4    14.064 142.272 15.105 142.296      14.064 142.176 15.105 142.200
`rec_data[6]`   wire                   M4    13.488 142.368 14.349 142.392      13.488 142.320 14.349 142.344
`rec_data[5]`   wire                   M6    12.908 142.464 15.916 142.496      none in the window
`rec_data[3]`   wire, from the pin     M5    13.968 127.824 13.992 142.560      13.968 128.352 13.992 142.560
`rec_data[13]`  wire, from the pin     M5    13.872 128.736 13.896 142.560      the same
`rec_data[20]`  wire, from the pin     M5    14.064 142.272 14.088 142.560      14.064 142.176 14.088 142.560
=============== ====================== ===== ================================== ==================================

Written as an abstract with grown edge shapes (`write_abstract_lef -edge_detail 1.0`), both lanes give one
M5 obstruction over the north band from x 11.04 to 20.52 that covers all these pins. They differ on M4
(release 1.3: one obstruction from x 11.152 to 15.001 up to y 142.488, under the pin's lowest 12 nm;
release 1.2: none under the pin) and on M6 (release 1.2 closes the band over the pins, release 1.3 does
not).

The shape behind the four faults is none of these. Each trial below routed the top of commit c578d45 with
one lane abstract, from its floorplan through detailed routing, and the router's own check was read.

===== ======================================================================== ===============================
trial lane abstract                                                            faults left by the router
===== ======================================================================== ===============================
a     release 1.3's grown abstract                                             4, M5 spacing, x 13.902 to
                                                                               13.968 over the pin's height,
                                                                               at `rec_data[3]` of each lane
b     as a, with M4 cut back so that nothing lies under the pin                4, the same
c     as a, with release 1.2's M6 obstruction over the band                    4, the same
d     as a, without the M5 rectangle from x 13.59 to 13.902, y 0 to 1          0
===== ======================================================================== ===============================

That rectangle is the grown form of two straps of the lane's SRAM grid (commit 1f6c73f): VDD at x 13.782 to
13.902 and VSS at x 13.590 to 13.710 over `u_cost_tables.u_cost_copy0.u_macro`, which stands in the lane's
south-west corner, so the straps run to the south edge and the abstract draws their last micron in its edge
band. They abut the closed interior at y 1.0, which abuts the north band's obstruction at y 141.56, so the
strap ends at the south edge and the obstruction over the north pins form one polygon. The router keeps an
edge of that polygon beside a pin that the polygon covers wherever the polygon has a vertical edge, and the
strap's right edge, 142 um from the pin, lies at x 13.902, 66 nm left of `rec_data[3]` and short of the 72 nm
that M5 needs beside a shape wider than 25 nm. Release 1.2's lane has no M5 strap in that window. The same
check, run on trial a's wires with the strap's edge moved, confirms the relation: moved to x 13.80 it left no
fault, moved to 13.93 the fault narrowed to 38 nm, and with the VSS strap alone (edge at 13.71) the fault
moved to `rec_data[19]` (13.710 to 13.776). These probes reran the router's check on trial a's wires and are
not routes. One detail is not explained: `rec_data[13]` (x 13.872 to 13.896) lies 6 nm from the same edge and
is not flagged.

Two of so-12's 346 end-of-line keep-out faults, converted to lane 3's coordinates (origin x 312.768), and
the exact abstract's shapes at their corners:

================================================ ====================================== ======================================
fault                                            abstract shape at the corners          lane wire behind it
================================================ ====================================== ======================================
`Lef58EolKeepOut/M4`, `_0059_` at 312.852,       M4 obstruction 0.0 45.84 0.084 45.864, `ring_in_valid`'s own M4 wire, 0 to
45.840 and 45.864 (`u_lane2/ring_out_valid` to   drawn over the pin `ring_in_valid`;    0.084 on the pin's track, ending in a
`u_lane3/ring_in_valid`)                         the points are its east line end       VIA34 down to M3 at x 0.025 to 0.065;
                                                                                        the top's wire ends at x 0.024, inside
                                                                                        the pin
`Lef58EolKeepOut/M5`, `_0008_` at 325.488 and    M5 obstruction 12.72 142.453 12.744    `rec_data[7]`'s VIA45 at the end of
325.512, 142.464 (to `u_lane3/rec_data[7]`)      142.56; the points are its sides in    its M4 wire 12.720 to 12.801 at y
                                                 the 23 nm below the pin                142.464, whose M5 pad hangs 23 nm
                                                                                        below the pin; the top's wire ends
                                                                                        at y 142.532
================================================ ====================================== ======================================

In both, the lane's own wire leaves its pin in under 0.1 um and turns to another layer, so the exact
abstract has a line end or a pad just inside the pin, within the end-of-line keep-out of the top's wire,
which ends on the pin. The router does not weigh that rule against a block's obstructions, and sign-off's
checker does.

Pin table and clear band
------------------------

flow/rdo_lane/pins.csv holds the lane's 152 signal pins (name, edge, layer, lower left corner, size),
written by scripts/pin_table.py from so-12's routed lane at 1.1 GHz; the floorplan places every pin from it
at both grades, and the scan pins no longer move above their chain ends after placement. Before the grid is
built, an obstruction over each pin's track through the band, widened by the clearance, makes the grid
generator cut any strap there (release 1.3's straps already keep clear, so none was cut). From global
routing to the end of the ECO stage, routing obstructions close a band 1.0 um deep, the abstract's edge
detail, on M4, M5 and M6 along the north edge and on M3, M4 and M5 along the west and east edges from 1 um
below the lowest ring pin to 1 um above the highest. On a pin's own layer each pin keeps a slot of its track
widened by 72 nm on either side, the spacing that M4 and M5 ask beside a shape wider than 25 nm, so its wire
leaves it straight through the band. No cell stands under the west and east bands, whose M3 is closed, but
the end caps. The obstructions are removed before the final database is written. The abstract is now drawn
exactly (`-bloat_factor 0`).

`make check-pin-band` (scripts/check_pin_band.py) reads the lane's abstract, the table and the settings. It
fails where a pin differs from the table, where a pin has not exactly one stub on its track through the
whole band, where a shape on a pin's layer lies nearer the pin than the clearance, where the band is shallower
than the abstract's edge detail, or where a clearance is below the technology LEF's widest spacing for its
layer. On so-12's exact abstract it failed 180 times at 89 of the 152 pins (short stubs, and 95 shapes nearer
a pin than 72 nm), and on release 1.3's grown abstract 365 times at every pin (the band obstruction over the
pins). The cases in tests/cases/pin_band
(a short stub, the grown band, a copy of the pin as an obstruction, a shape 48 nm away and a moved pin, each
typed from these abstracts) fail it and a good case passes (`make check-pin-band-bad`, in CI). The floorplan
check holds the placed lane and, at the top, the lane abstract that the top reads to the same table; with
release 1.3's 1.25 GHz working lane, whose pins the pin placer had put elsewhere, it failed on 151 of 152.

Working builds of commit 2a82de3
--------------------------------

pin-1 (1.1 GHz) and pin-2 (1.25 GHz) are working builds of the lane and top of commit 2a82de3, at 6 threads.

================================== ====================== ======================
figure                             pin-1, 1.1 GHz         pin-2, 1.25 GHz
================================== ====================== ======================
lane router faults                 0                      0
lane ECO setup / hold at SS and FF +13.5 / +8.2 ps        +23.6 / +8.4 ps
top router faults                  0                      0
top ECO setup / hold               +35.0 / +4.0 ps        +16.8 / +4.2 ps
sign-off routing, top              passed, no fault       passed, no fault
flat `func` setup / hold           +13.5 / +4.0 ps        +16.8 / +4.2 ps
lane IR drop at full load          0.55% (VDD)            0.45% (VDD)
================================== ====================== ======================

Sign-off's routing check (`signoff run --only routing`) passed every item at both tops but the pending row of
release 1.3's fault itself, which then had nothing left to hold. The lane's IR figure is from `signoff run
--only power,ir`. Flat timing's worst `func` path at 1.1 GHz is the lanes' quantizer product,
`u_lane0/u_quantizer.g_lane[1].quant1[14]` to `product2[86]` (+13.5 ps, the lane's own worst path at its
ECO stage), and at 1.25 GHz the top's blend path from `u_blend2.g_sample[0].u_wedge_mask.mask[3]` to
`u_blend2.g_sample[0].product_3[14]` (+16.8 ps); release 1.3's earlier working build at 1.25 GHz had +3.9 ps
on the `in_data` family, which now keeps +20.5 ps (`u_in_port.main_data[26]`).

Sign-off of release 1.3
-----------------------

so-13 and so-14 are `make signoff SIGNOFF_JOBS=8 LAYOUT_THREADS=4 SIGNOFF_FLAGS=--record` from clean
checkouts of commit a23547a with empty build folders and the locked files beside them, so-13 at 1.1 GHz and
so-14 with `GRADE=g1250`. so-14's checkout built its levels first with the targets that make signoff calls
(`synth-lane synth-top views` and both final SPEFs, 5.3 min) while so-13 ran, and the sign-offs ran one after
the other. Each ended "signed off: both levels pass and every check passes".

====== ======= ========= ===================================================================================
run    grade   commit    outcome
====== ======= ========= ===================================================================================
so-13  1.1     a23547a   `rdo_lane` SIGNOFF PASS (28 passed), `orford_rdo` SIGNOFF PASS (29 passed), every
                         project check passed; 71 min from an empty build folder
so-14  1.25    a23547a   `rdo_lane_g1250` SIGNOFF PASS (28 passed), `orford_rdo_g1250` SIGNOFF PASS (29
                         passed), every project check passed; 66 min with the layouts built beforehand
====== ======= ========= ===================================================================================

============================== ===================== ===================== ===================== =====================
figure                         rdo_lane              orford_rdo            rdo_lane_g1250        orford_rdo_g1250
============================== ===================== ===================== ===================== =====================
period                         0.909 ns              0.909 ns              0.800 ns              0.800 ns
setup / hold slack             +18.1 / +5.7 ps       +38.1 / +3.7 ps       +28.1 / +7.8 ps       +20.0 / +3.9 ps
clock latency / skew           303 / 22.2 ps         604 / 46.9 ps         333 / 18.8 ps         594 / 59.3 ps
port skew                      15.2 ps               26.0 ps               11.1 ps               26.7 ps
power over full load           40.47 mW              201.41 mW             45.11 mW              222.67 mW
IR drop over full load         0.55% (VDD, 3.85 mV)  0.96% (VSS, 6.73 mV)  0.45% (VDD, 3.15 mV)  1.02% (VSS, 7.11 mV)
cells                          22,621 synthesized    24,345 synthesized,   23,117 synthesized    24,456 synthesized,
                                                     114,748 all levels                          116,828 all levels
utilization by sign-off        59.5%                 69.9%                 60.2%                 69.5%
coverage, lines / branches     100.0% / 97.9%        99.7% / 98.2%         100.0% / 97.9%        99.7% / 98.2%
mutants, all / control         27 of 30, 19 of 20    30 of 30, 16 of 20    27 of 30, 19 of 20    30 of 30, 16 of 20
router and rule faults         0                     0                     0                     0
============================== ===================== ===================== ===================== =====================

The project's checks at each grade (1.1 GHz, then 1.25 GHz): the four-state reset check of both levels and
netlists, the lane at one coefficient per cycle, the ring node's unit bench, scan shift of 12 lane and 68 top
chains, utilization 52.6% and 53.2% synthesized, 57.9% and 58.4% placed, channels 11.664 um, spare cells
within 19.3 and 19.5 um (lane, bound 24) and 25.2 and 25.0 um (top, bound 30), the IR sum 1.51% (10.59 mV)
and 1.47% (10.27 mV) against 3%, the idle share 3.9% and 4.2% for the whole design (the top's own cells
14.1% and 15.0%, a lane 1.7% and 2.1%, not judged alone), flat timing in `func` +13.5 / +4.0 ps (flat-21) and
+16.8 / +4.2 ps (flat-22) and in `shift` +6,509.7 / +4.0 ps and +6,676.9 / +4.2 ps with all 596 lane ports
timed, every mutant proof with the new top 93 tasks, and the pin band check. The top's mutant draws still list
top 93, 99, 106 and 108 as survivors, since sign-off runs the top's bench alone; the proofs and the ring
node's bench decide them (tests-4.rst, tests-5.rst).

Flat timing's worst `func` path at 1.1 GHz is the lanes' quantizer product, `u_laneN/u_quantizer.g_lane[1]`
from `quant1[14]` to `product2[86]` (+13.5 ps, equal in lanes 0 and 3, and the lane's own worst path in its
sign-off). The lane's ECO stage repairs setup only where it misses, so a setup margin there, or the
multiplier's partial products split over the stage before, would raise it. At 1.25 GHz it is the top's blend
path from `u_blend2.g_sample[0].u_wedge_mask.mask[3]` to `u_blend2.g_sample[0].product_3[14]` (+16.8 ps),
which the top's ECO stage repairs within its 15 ps margin only; a larger margin there would raise it. The
`in_data` family that limited release 1.3's earlier working build at 1.25 GHz (+3.9 ps) keeps +20.5 ps.

The lane's worst IR drop lies at the clock buffer of the west cost table SRAM at the end of its row (19.3,
41.9 um) at both grades, the spot that fl-9 named. With this build's placement the 1.1 GHz lane went from
0.35% (so-12) to 0.55% and the 1.25 GHz lane from 0.51% (fl-9) to 0.45%; the pin table and band changed the
placement, and the grid is unchanged (no strap was cut at the pins). Both lie within the lane's 1.0%, so
release 1.3's grids are kept.

Release runs
------------

On the builds of so-13 and so-14, `signoff run signoff/NAME.toml --release -j 10`, one level at a time:

========================= ====================== ========================= ============= ==========
level                     build                  outcome                   lock, record  time
========================= ====================== ========================= ============= ==========
`rdo_lane`                so-13                  SIGNOFF PASS, 29 passed   passed        12.4 min
`orford_rdo`              so-13                  SIGNOFF PASS, 30 passed   passed        33.5 min
`rdo_lane_g1250`          so-14                  SIGNOFF PASS, 29 passed   passed        9.6 min
`orford_rdo_g1250`        so-14                  SIGNOFF PASS, 30 passed   passed        27.7 min
========================= ====================== ========================= ============= ==========

Each top's run also passed the levels check, which reads its lane's release run. Release 1.3 is the commit
that records these runs; its build inputs are those of a23547a, and the commits after a23547a changed only
documents, run records, pictures, tools/README.rst, the picture script with a make target for the pin band
picture and the pin shape listing script, none of which make signoff reads.

The hand-off tables of doc/integration.rst (clock arrivals and Liberty insertion delays from `make
clock-tables`, the top's pin positions, per-port slack in all four positions under each grade's budget set,
and the grid and IR figures) and the spare tables in doc/spares/ were measured again on these builds. The
README's layout pictures come from so-13's build.
