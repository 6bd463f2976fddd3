spares-1: the base of release 1.2
=================================

The base of release 1.2 is commit bb6ca4d: the RTL of 9a56632, unchanged, laid out at both grades with
the spare cells that the placement stage adds (plan, Floorplan), and with the ECO stage's repairs of slew
and load with a 5% margin and the scan enable free. Its final databases, build/orford_rdo_base/final.odb
and build/g1250/orford_rdo_base/final.odb, are the start of the metal-only ECO (runs/eco-2.rst). A clean
checkout rebuilds the base from the committed RTL and flow (make builds it under build/orford_rdo_base/
before the ECO), so no layout is committed.

Runs. Each is `make signoff SIGNOFF_JOBS=8 LAYOUT_THREADS=4 SIGNOFF_FLAGS=--record` from a clean
checkout with an empty build folder.

====== ======= ========= ================================================================================
run    grade   commit    outcome
====== ======= ========= ================================================================================
so-8   1.1     d70210b   rdo_lane SIGNOFF PASS (27 passed), orford_rdo SIGNOFF PASS (28 passed); the
                         top's scan check failed (below), every other check passed; 52 min
so-9   1.25    7f34410   rdo_lane_g1250 SIGNOFF PASS (28 passed), orford_rdo_g1250 SIGNOFF PASS (29
                         passed), every check passed ("signed off at g1250"); 63 min
====== ======= ========= ================================================================================

The layouts of the base commit bb6ca4d are those of so-8 and so-9. Between d70210b and bb6ca4d, commit
7f34410 changed the top's ECO stage so that a port whose buffer repair had turned into logic gets a buffer
again, which happened only at 1.25 GHz (`out_ready`, whose buffer the global route's repair had remapped
into an OR2, a port that sign-off's electrical check refuses). At 1.1 GHz the stage finds no such port and
does nothing more: so-8's checkout, moved to bb6ca4d, redid the stages whose scripts had changed and got
the same final DEFs of both levels byte for byte (SHA-256 a89d59bf for the lane and 5d721fc2 for the top),
so the GDS and views were not redone. bb6ca4d's own builds give the same final DEFs. Commits f4c3abc, fccb00d and bb6ca4d changed only checks:

- The top's scan chain check (scripts/scan_chains.py) followed at most six buffers between two flops. With
  the spares, placement strings seven buffers on chain 12 from the sample bus's stage 3 to its stage 0,
  and the check reported "chain 12 broken after 364 flops at net u_sample_bus._0661_". It now follows up
  to 16, and all 68 chains trace and shift. It still refuses its broken chain (`make check-scan-bad`).
- The placement check (tools/place_check.tcl) and the floorplan check (scripts/check_floorplan.py) took the
  spare flip-flops for unclocked and unscanned registers. Both now leave them out by name, and fail on any
  other.

so-8's checkout ran in a folder with no locked files beside it, so its lock check was not applicable. On
its commit, `signoff run signoff/NAME.toml --only lock` from a checkout with the locked files beside it
passed 2 of 2 items at all four levels. so-9 ran with the locked files beside it.

The checks of both bases at bb6ca4d (`make -k checks check-floorplan check-place-lane`, on so-8's and
so-9's builds, layouts unchanged):

============================== ======================================== ========================================
check                          so-8's build, 1.1 GHz                    so-9's build, 1.25 GHz
============================== ======================================== ========================================
four-state reset, RTL and      PASS at both levels, 0 unknown cycles    PASS at both levels, 0 unknown cycles
netlists
scan shift                     PASS, 12 lane and 68 top chains          PASS, 12 lane and 68 top chains
utilization and channels       lane 52.6% synthesized, 57.9% placed,    lane 53.2% synthesized, 58.4% placed,
                               channels 11.664 um: PASS                 channels 11.664 um: PASS
spare cells                    PASS, 19.4 and 25.3 um                   PASS, 19.5 and 25.0 um
IR sum                         1.99% on the worst rail against 3%: PASS 2.14% on the worst rail against 3%: PASS
idle power share               11.9% against 15%: PASS (top's own cells 13.0% against 15%: PASS (top's own cells
                               13.7%, a lane 9.9%)                      14.7%, a lane 11.0%)
flat timing, `func`            +23.9 / +3.9 ps, 596 lane ports timed:   +0.8 / +4.2 ps, 596 lane ports timed:
                               PASS (flat-16)                           PASS (flat-17)
flat timing, `shift`           +6,426.7 / +3.9 ps: PASS (flat-16)       +6,482.9 / +4.2 ps: PASS (flat-17)
floorplan, placed lane         PASS at both levels                      PASS at both levels
============================== ======================================== ========================================

The 1.1 GHz column is from `make -k checks check-floorplan check-place-lane` on so-8's build at bb6ca4d
(the same layouts, as above), and the 1.25 GHz column from so-9's own checks, with the scan, floorplan
and placed-lane checks run again at bb6ca4d. The lane at one coefficient per cycle passed in both.

Spare cells, from `make check-spares` on the final DEFs:

============== ======== ======== ========== ==================== ====================
level          clusters cells    area (um2) farthest point (um)  bound (um)
============== ======== ======== ========== ==================== ====================
rdo_lane       21       378      43.83      19.4                 24
orford_rdo     78       1,304    150.29     25.3                 30
rdo_lane_g1250 21       378      43.83      19.5                 24
orford_rdo_g1250 78     1,304    150.29     25.0                 30
============== ======== ======== ========== ==================== ====================

Each lane holds 18 grid clusters and 3 double ones (ring node, `record`, `pricer`), the top 74 and 4
(ring node, `dispatch`, `u_out_port`, `rd_select`). Every cell's place is in doc/spares/LEVEL.csv, which
gives the released layouts, with the cells that release 1.2's change uses marked.

What the spares cost, against release 1.1 (so-7 and so-6, runs/signoff-3.rst), from the sign-off reports
and checks of the same kind:

============================== ============================ ============================
figure                         1.1 GHz, so-7 to so-8        1.25 GHz, so-6 to so-9
============================== ============================ ============================
setup, lane / top              +17.9 / +54.8 to             +18.5 / +21.0 to
                               +30.3 / +37.3 ps             +23.0 / +21.1 ps
hold, lane / top               +7.0 / +2.8 to +7.3 / +2.8   +7.2 / +3.7 to +7.3 / +3.2
                               ps                           ps
hold cells, lane / top         639 / 1,187 to 706 / 868     659 / 1,191 to 657 / 1,093
lane utilization, placed       57.5% to 57.9%               58.0% to 58.4%
utilization by sign-off,       59.1% / 69.6% to             59.8% / 69.7% to
lane / top                     59.6% / 69.8%                60.2% / 69.9%
idle power share               12.8% to 11.9%               12.8% to 13.0%
flat timing, setup / hold      +14.6 / +4.1 to              +14.5 / +4.6 to
                               +23.9 / +3.9 ps              +0.8 / +4.2 ps
IR sum                         2.03% to 1.99%               2.08% to 2.14%
============================== ============================ ============================

Hold cells are the final netlists' instances named hold. The spares take 1.5% of the lane's placed cells
and 3.5% of the top's, and 0.5 and 0.4 points of their utilization by sign-off. Since they shift the
placement, every layout differs from release 1.1's, and the slack moves either way by more than the spares'
own load: the 1.1 GHz lane gained 12.4 ps of setup and the top lost 17.5 ps, still over twice the lane's.
At 1.25 GHz flat timing fell from +14.5 to +0.8 ps of setup. It passes, but its worst path was not
analysed, and it leaves the grade's flat setup with almost no margin (runs/eco-2.rst gives the ECO's
effect on it).
