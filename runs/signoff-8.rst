signoff-8: release 1.4 on the lane's new outline
================================================

Release 1.4's clock gates took the hold multiplexers of 1,748 lane registers out of the netlist, and the lane's
synthesized utilization fell to 51.5% at 1.1 GHz against 54 +- 2% on the 71.28 x 142.56 um outline
(runs/signoff-7.rst). The outline was derived again from the same netlists (commit 23b9e79's RTL, synthesized
again with no change), and the runs below lay out and sign off release 1.4 on it.

Outline
-------

Synthesis gave 3,267.9 um2 of cells at 1.1 GHz and 3,338.4 um2 at 1.25 GHz, with 1,966.3 um2 of SRAMs. The
height must be a multiple of 2.16 um and the width half of it, so two outlines lie near 54%. Each was laid
out to global route at both grades from the same netlists (runs ol-1 to ol-4), with the pin table refitted
to its edges.

====== ================ ======= =========== ======== ========= ============ ==================
run    outline (um)     grade   synthesized placed   overflow  usage        setup / hold (ps)
====== ================ ======= =========== ======== ========= ============ ==================
ol-1   70.20 x 140.40   1.1     53.1%       58.5%    0         15.42%       +9.3 / +8.1
ol-2   70.20 x 140.40   1.25    53.8%       59.2%    0         15.55%       +12.9 / +8.1
ol-3   69.12 x 138.24   1.1     54.8%       60.3%    0         15.89%       +13.4 / +8.1
ol-4   69.12 x 138.24   1.25    55.5%       61.0%    0         16.52%       +15.7 / +8.1
====== ================ ======= =========== ======== ========= ============ ==================

Placed utilization counts every placed cell and macro over the core after placement's repair and the spare
clusters (make check-utilization takes it from place.def). Both outlines route globally with no overflow and
similar timing. The smaller one places the lane over the 60% bound at both grades, which is what decides,
so the lane is 70.20 x 140.40 um. The pin table was refitted by `scripts/pin_table.py --refit`, which keeps
each pin's edge, layer, size and place along its edge (north pins at y 140.316 um, east pins at x 70.116 um).
`make check-pin-band-bad` now also holds a cut-down abstract of the 71.28 um lane against the new table's
rec_data[3] row, and fails it. The full abstract of the 71.28 um lane (the rebuilt so-18 layout below) fails
the check against the new table with 429 faults: pins off their new places, and 143 shapes too near a pin.

The lane's router reports 70 faults against its own obstructions in eco_drc.rpt at both grades (93 in the
71.28 um lane at 1.25 GHz), all between the grid and the clear band's routing blockages, which are not
layout and which sign-off's routing and DRC checks do not see.

Top clock tree at 1.25 GHz
--------------------------

On the new lanes the top at 1.25 GHz stopped at global route (top-b1): the scan inputs of lane 2 missed setup
by 28.9 ps in `func` against the top's mean clock arrival, over the flow's limit of 20 ps for starting detailed
routing. The tree had reached lane 2's clock pin 30.4 ps and lane 3's 18.0 ps ahead of lane 1's at SS, and
the lanes' scan inputs have the least margin of their ports, since the top gives them 410 ps of external delay
against the lane budget's 45% of the period.

========== =============================================== ============== ============== ==================
run        change                                          top after ECO  flat `func`    result
========== =============================================== ============== ============== ==================
top-b1     new lanes, flow of 722b64c                      not routed     not run        stopped at global
                                                                                         route, -28.9 ps
top-b2     a cell for each lane pin more than 15 ps ahead  +2.1 / +4.3    -14.8 / +4.3   flat misses
top-b3     the same, more than 20 ps ahead (4bddb7b)       +8.2 / +3.6    -1.3 / +4.2    flat misses
top-b4     no balance cell, route limit -40 ps (trial)     +9.8 / +4.1    -2.4 / +4.1    flat misses
top-b5     no lane delay cell, balance at 20 ps, route     +0.9 / +3.4    +11.0 / +3.4   1.1 GHz flat hold
           limit -45 ps (trial)                                                          -3.3 ps
========== =============================================== ============== ============== ==================

Top figures are setup at SS and hold at FF after the ECO stage, flat figures setup and hold. The global
route's estimate of the clock tree puts the top's mean register arrival about 150 ps later at SS than the
routed tree does, so paths timed from the mean, the scan inputs among them, read 30 to 40 ps short at global
route and close after routing (top-b4 routed the same tree to +9.8 ps). The balance cell (4bddb7b) was kept,
at 20 ps, because it removes a real spread between the lanes. top-b5 shows the cost of the lanes' own delay
cell: without it the 1.25 GHz flat figure passes, but at 1.1 GHz the record bits miss hold at the top's edge
registers by 3.3 ps, the case the cell was added for, so it stays.

Flat `func` at 1.25 GHz
-----------------------

Release 1.3's flat run flat-22 gave +16.8 ps at 1.25 GHz, and release 1.4's so-18 (flat-24) +2.4 ps. Both
builds were made again from their commits (a23547a and 23b9e79) and repeat those figures. Flat timing counts
input and output delays from the register nearest the mean clock arrival of every register in the design,
the lanes' included, while each level alone counts from its own registers.

================================ ================== ==================== ====================
figure (SS)                      release 1.3        release 1.4,         release 1.4,
                                 (flat-22)          71.28 um (flat-24)   70.20 um (flat-26)
================================ ================== ==================== ====================
worst path                       `u_blend2` wedge   `out_ready` to       `in_data[5]` to
                                 mask to product    `out_data[18]`       `main_data[5]`
worst slack                      +16.8 ps           +2.4 ps              +11.3 ps
`out_ready` to `out_data[18]`    +86.1 ps           +2.4 ps              +28.1 ps
mean arrival, top's registers    591.1 ps           589.4 ps             592.2 ps
mean arrival, lanes' registers   580.5 to 596.5     596.1 to 609.7       591.6 to 599.5
mean arrival, all registers      588.7 ps           601.0 ps             594.6 ps
================================ ================== ==================== ====================

From release 1.3 to release 1.4 the data of `out_ready` to `out_data[18]` arrives 85 ps later: repair built
`out_ready`'s fan-out to the output registers' enables as an OR2 and four buffer stages. The lanes' clock
gates also deepened their trees, so the lanes' registers moved from about the top's mean to 7 to 20 ps after
it, and the flat reference moved 12 ps later, which the top's input and output paths lose in flat timing
only. On the final layouts (flat-26, commit 18bfbf7) the lanes' registers lie within 7 ps of the top's mean
and the reference 2.4 ps after it. The worst flat path is a west input of the top, whose margin goes to the
hold cells in front of the input port's registers, and `out_ready` to `out_data[18]` keeps +28.1 ps. The
trials above show how far the west and east ports move with the tree: from -14.8 to +11.3 ps between builds
that differ only in a lane's grid or the top's regions.

so-19: a fault under the register files' straps
-----------------------------------------------

so-19 is `make signoff SIGNOFF_FLAGS=--record` at 1.1 GHz on a clean checkout of 4bddb7b (12 jobs). The lane
signed off. The top passed 28 checks and failed DRC on one rule:

::

  FAIL  drc          3 of 4 items passed, 887 s
          fail rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm' at (315.89, 109.16) in orford_rdo, (315.92, 109.16) in orford_rdo, (315.89, 111.46) in orford_rdo and 3 more; stock blocks have none
          note: the deck ran on 149 of the die's 741 windows; --seed draws others

The three pairs lie in lane 3 at the pin edge of the west register file (`u_resid_buf0`, lane x 8.30 to
8.34 um). The lane grid's straps across each SRAM ran from 1.5 um past its west edge at a 1.35 um pitch, so
the last one stood 0.11 um from that file's pin edge, and its M4 via pads came 34 nm from the ends of the wires
on 14 of the file's pins. The same 14 pairs stand in every lane of release 1.4's 71.28 um layouts at both
grades and of release 1.3's at 1.25 GHz (a23547a rebuilt), found in their GDS by a script that was not
committed, where sign-off's sampled windows did not fall on them. The grid has been the same since release
1.3, so release 1.3's 1.1 GHz layout carries them too, though it was not checked. From eed3360 the straps start 1.45 um past the edge, and the lane's GDS has no via pad within 40 nm
of a wire end at either register file.

The new lane changed the top's tree at 1.25 GHz, and its ECO could not place the hold cells that the inputs
of lane 2's feed column then needed: after global routing the sample bus's stage 2 registers were clocked 78
ps ahead of that column at FF, and detailed placement failed (DPL-0036). The column regions were sized at 45%
density by their own cells, which leaves the hold cells little room. At 40% (18bfbf7) the top routes with
+16.4 ps setup and +4.2 ps hold after its ECO, and flat timing passes at both grades (flat-25, flat-26).

so-20 and so-21
---------------

so-20 (1.1 GHz) and so-21 (1.25 GHz) are `make signoff SIGNOFF_FLAGS=--record` on clean checkouts of commit
18bfbf7 with empty build folders, the layouts built beforehand by the same targets (about 3 min each), then
sign-off with 12 and 14 jobs (34 and 28 min). Both ended "signed off: both levels pass and every check
passes". In so-20 the tree left lanes 0 and 1 28.5 and 25.7 ps ahead of lane 3 at SS, and each got one
balance cell. In so-21 no lane stood more than 12.3 ps ahead, and none got one.

======================================= =========================== ===========================
figure                                  so-20, 1.1 GHz              so-21, 1.25 GHz
======================================= =========================== ===========================
verdict, lane and top                   SIGNOFF PASS, SIGNOFF PASS  SIGNOFF PASS, SIGNOFF PASS
setup / hold, lane                      +16.9 / +8.1 ps             +19.1 / +6.4 ps
setup / hold, top                       +30.2 / +1.8 ps             +16.8 / +2.1 ps
power at full load, lane / whole        26.05 / 135.35 mW           28.86 / 148.74 mW
standard cells at full load, whole      51.13 mW (-19.8%)           60.48 mW (-18.0%)
IR drop, lane / top / summed            0.32% / 0.79% / 1.11%       0.55% / 0.79% / 1.34%
idle share, whole design                4.4%                        5.3%
flat timing, `func` setup / hold        +13.0 / +4.6 ps (flat-25)   +11.3 / +4.2 ps (flat-26)
flat timing, `shift` setup / hold       +6,709.7 / +4.6 ps          +6,320.9 / +4.2 ps
mutants, lane / top                     26 of 30, 19 of 20 /        the same as so-20
                                        30 of 30, 16 of 20
coverage, lane / top                    100.0 / 97.8%,              the same as so-20
                                        99.7 / 98.2%
spares' farthest point, lane / top      18.3 / 25.0 um              18.1 / 25.0 um
lane utilization, synthesized / placed  53.1% / 58.5%               53.8% / 59.2%
top's outline, lanes' channels          389.88 x 188.46 um, 11.016  the same
======================================= =========================== ===========================

Whole-design standard-cell power counts four lanes at their own runs' power and the top's own cells, from
`make power-breakdown` on each build (doc/plan.rst, Power). Against release 1.3's 63.79 mW (so-13) and
73.72 mW (so-14) the target of at least 10% less is met at both grades. At 1.25 GHz the new lane's clock tree
draws 2.87 mW against 2.52 mW in so-18, so the saving is smaller than the 19.8% that so-18 gave. The top's
own spare cells are 1,256 against 1,304 on the larger outline. The sign-off reports' check lines are in
runs/signoff/.

The layout pictures (doc/img/) were drawn again on so-20's build. The band above the lanes is still about
half empty at its east end, as on the 71.28 um layouts. It keeps its 40 um, and the top's own cells fill
20.5% of the area that the macros leave (doc/plan.rst, Floorplan).

Release runs, on so-20's and so-21's builds, each with its own output folder and 14 jobs, one after another:

================== ============ ===================================================================
level              time         result
================== ============ ===================================================================
rdo_lane           260 s        SIGNOFF PASS, 29 passed, lock and record passed
rdo_lane_g1250     270 s        SIGNOFF PASS, 29 passed, lock and record passed
orford_rdo         876 s        SIGNOFF PASS, 30 passed, levels, lock and record passed
orford_rdo_g1250   908 s        SIGNOFF PASS, 30 passed, levels, lock and record passed
================== ============ ===================================================================

signoff/pending is empty. `.ci/run` on a clean clone of a3d4692 with an empty HOME passed 18 of 18 steps in
15 min.
