eco-1: ECO stage on the routed database
=======================================

Detailed routing now ends with ``route.odb`` and no fill, and a new stage (``flow/rdo_lane/eco.tcl`` and
``flow/orford_rdo/eco.tcl``, shared procedures in ``flow/eco_common.tcl``) turns it into ``final.odb``,
``final.def`` and ``final.v``, so every later stage reads the same files as before. The stage runs on every
build. It removes any fill, extracts the routed wires with the kit's rules, reads the one extraction for
SS and FF, and times both corners. It repairs only what misses: ``repair_design`` on any slew, capacitance
or fanout violation, ``repair_timing -setup`` below 0 ps of setup slack and ``repair_timing -hold`` below
the hold margin of 8 ps, as the clock tree and global route stages repair. Cells that the repair left as
they were are locked while ``detailed_placement`` legalizes the others, then set back to placed. The wires
of every net that reaches an added, resized or moved cell, or whose pins changed, are destroyed inside an
incremental global route, and detailed routing runs on them. Where the router stops on a pin with no
access point, the wires of the nets it names are destroyed too and it runs again (three attempts at most).
The stage then fills the rows, connects the supplies, checks the placement, counts violations with the
router's own check, extracts again and writes ``build/LEVEL/reports/eco.rpt``. Detailed routing is skipped,
and the report says so, only when no net changed. The stamp of the stage hashes both scripts, the routed
database, the extraction rules, the settings and constraints, and at the top the lane's SS and FF views.

The procedures sit in a file of their own because every layout stage hashes ``flow/common.tcl``, so a
change there would redo all fourteen stages of both levels.

Results
-------

eco-1 ran ``make views`` on 4 threads in a checkout of 9f97a1b, on a copy of that commit's last complete
build. The edited routing scripts redid detailed routing at both levels, and the ECO found nothing to
repair at either.

=============================== ============================ ============================
item (before / after the ECO)   rdo_lane                     orford_rdo
=============================== ============================ ============================
WNS / TNS at SS                 +17.61 / 0 ps, unchanged     +23.66 / 0 ps, unchanged
WNS at FF                       +297.31 ps, unchanged        +263.54 ps, unchanged
hold at SS / FF                 +23.51 / +8.39 ps, unchanged +23.84 / +9.05 ps, unchanged
slew, capacitance, fanout       0, 0, 0                      0, 0, 0
repairs                         none                         none
cells added / resized / moved   0 / 0 / 0                    0 / 0 / 0
nets rerouted                   0 (routing skipped)          0 (routing skipped)
fillers placed                  129,361                      624,921
router violations               0                            0
detailed routing (route stage)  3.7 s                        68.9 s
ECO stage, wall / peak memory   8.2 s / 0.9 GB               17.3 s / 1.7 GB
=============================== ============================ ============================

The ECO stage was timed once more outside make, on copies of the same ``route.odb``, and wrote the same
top database. Each level's timing agrees to 0.07 ps with ``make route-lane route-top``, which times the new
``final.odb`` one corner a session, and with the figures of top-r8. ``final.def``, ``final.v``, the LEF,
Liberty and SPEF views and every hand-off file but the top's GDS came out identical to those of the copied
build. The top's GDS was merged again (see below) and is of the same size as before. Two merges of the same
DEF were compared here and differ only in their date records. ``final.odb`` differs in some bytes from the
old route stage's, which was not examined further.

Make
----

The first ``make views`` after the change (3 min 01 s) ran the route and ECO stages of both levels, the
lane's abstract and its three timing views (because ``final.odb`` differed), and at the top the GDS merge
and the four view sessions. The top's views and LEF came out the same, so nothing further ran, and of the
hand-off files only the top's GDS was copied again. The top's GDS stamp was rewritten only because it holds the lane LEF's absolute
path, and the copied build had been made in another checkout. Each later ``make views`` ran nothing. An
edit of ``flow/eco_common.tcl`` (with the lane's ``route.odb`` put back after the failure test below) redid
the two ECO stages alone. A later edit of both routing scripts and both ECO scripts redid routing and the
ECO at both levels and stopped there, because both final databases came out the same.

Exercises of the repair path
----------------------------

Because the build needs no repair, the repair path was run on the lane in a scratch folder with
constraints that exist only for the test. Each one sources ``constraints/rdo_lane.sdc`` and then changes
the clock or a limit. None of these figures describe the design. eco-t1 and eco-t2 read the copied build's
``final.odb``, whose fill the stage removes, and ran before the last edits of the report's wording and of
the match on the router's message. eco-t3 read the new ``route.odb`` with the scripts as they stand.

=============================== ================ ================ ================
item                            eco-t1           eco-t2           eco-t3
=============================== ================ ================ ================
constraints                     clk 885 ps       clk 885 ps, hold clk 909 ps, hold
                                                 uncertainty 14,  uncertainty 14
                                                 max fanout 12    ps
repairs                         setup            design, setup,   hold
                                                 hold
WNS / TNS at SS, before         -6.39 / -26.13   -6.39 / -26.13   +17.61 / 0
WNS / TNS at SS, after          -0.04 / -0.04    -15.43 / -36.29  +17.52 / 0
hold at FF, before / after      +11.39 / +11.39  +2.39 / +7.99    +2.39 / +8.08
fanout violations, before/after 0 / 0            927 / 161        0 / 0
cells added / resized / moved   0 / 9 / 0        1,935 / 880 / 10 556 / 51 / 0
nets rerouted                   36               3,968            1,210
router violations               0                0                0
stage time                      11.0 s           15.4 s           13.9 s
=============================== ================ ================ ================

eco-t1 set the hold uncertainty of clk to 5 ps, against the 8 ps of the project's constraints. eco-t2
shows the limit of one round. Setup at SS came out worse after rerouting than before the ECO, most likely
from the 1,935 fanout buffers, and 161 fanout violations remained. In eco-t2, ten existing cells were moved by the repair itself,
not by legalization. They count as changed, and their nets were rerouted.

Failures were seen to stop the stage with a nonzero exit and no ``final.odb`` written:

- a missing ``route.odb`` (exit 1), and a truncated one run through ``make`` (make error 2, the old
  ``final.odb`` left untouched and its stamp rewritten, so the next build runs the stage again);
- a router made to stop on another error (exit 1);
- a router made to stop on a pin without access in each of three attempts (exit 1).

The retry itself was run once, on the eco-t3 case, with the first detailed route made to stop on
``u_quantizer._07388_/A``. The stage destroyed the wires of ``u_quantizer._01527_``, routed again with 0
violations and listed the net in its report.

Not run or not shown
--------------------

- Sign-off was not run on the new ``final.odb``. Its DEF and views are identical to those of the build
  that passed.
- A real stop of the router on a pin without access did not occur. The retry was shown only with the
  stop simulated, and the names in the router's own message are taken from the simulated form.
- The stage does not iterate. A repair that leaves setup or limits missed is only reported, as eco-t2
  shows, and the stage does not fail on remaining violations or on router violations.
- Setup repair runs when the worst setup slack of either corner is below 0, and hold repair when the worst
  hold slack of either corner is below the margin. In practice these are SS for setup and FF for hold.
- At the top the router's check warns that two pairs of abutting SRAMs have pins or obstructions too
  near, and counts no violation there. The same pairs are in the layout that passed sign-off.
- The extracted parasitics stay in ``build/LEVEL/eco.spef`` (25 MB for the lane, 54 MB for the top).
- One ``make views`` was stopped by a termination signal from outside the build, 30 s into the top's
  detailed routing. It was not reproduced and the next run completed.
