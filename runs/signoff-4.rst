signoff-4: sign-off of release 1.2 at both grades
=================================================

Each run below is `make signoff SIGNOFF_JOBS=8 LAYOUT_THREADS=4 SIGNOFF_FLAGS=--record` (10 jobs for so-11)
from a clean checkout of commit fdc5acc with an empty build folder, with the locked files beside it: synthesis
of the base RTL, of the patched RTL and of the patched RTL in the spare types, the lane and the base top to
their final databases, the metal-only ECO of the top, GDS and views, the lane's whole sign-off, the ECO'd
top's, the power of each level's idle window, and `make -k checks`. Both checkouts first built their levels
with the make targets that `make signoff` calls first (`make synth-lane synth-top views` and the two
parasitics copies), side by side while so-9 was running, and `make signoff` then found every stage built.
Their final DEFs are byte for byte those of the builds from which runs/eco-2.rst and the integration notes'
tables were taken.

====== ======= ========= ===================================================================================
run    grade   commit    outcome
====== ======= ========= ===================================================================================
so-10  1.1     fdc5acc   both levels SIGNOFF PASS, every project check passed ("signed off"), 73 min with the
                         layouts built
so-11  1.25    fdc5acc   both levels SIGNOFF PASS, every project check passed ("signed off at g1250"),
                         68 min with the layouts built, 10 sign-off jobs
====== ======= ========= ===================================================================================

Results:

============================== ===================== ===================== ===================== =====================
figure                         rdo_lane (so-10)      orford_rdo (so-10)    rdo_lane_g1250        orford_rdo_g1250
                                                                           (so-11)               (so-11)
============================== ===================== ===================== ===================== =====================
period                         0.909 ns              0.909 ns              0.800 ns              0.800 ns
verdict                        SIGNOFF PASS, 28      SIGNOFF PASS, 30      SIGNOFF PASS, 28      SIGNOFF PASS, 30
                               passed                passed                passed                passed
lock, frozen, levels           lock passed; no       lock, frozen 7 of 7,  lock passed; no       lock, frozen 7 of 7,
                               frozen table          levels passed         frozen table          levels passed
setup / hold slack             +30.3 / +7.3 ps       +37.3 / +2.8 ps       +23.0 / +7.3 ps       +9.8 / +3.1 ps
clock latency / skew           357 / 21.9 ps         608 / 55.8 ps         318 / 20.0 ps         594 / 47.1 ps
port skew                      7.3 ps                23.8 ps               15.1 ps               22.8 ps
power (workload)               15.03 mW              99.52 mW              15.24 mW              103.81 mW
IR drop                        0.28% (limit 0.5%)    1.71% (limit 2.5%)    0.32% (limit 0.5%)    1.82% (limit 2.5%)
cells                          22,621                24,345, all levels    23,117                24,456, all levels
                                                     114,748                                     116,828
utilization by sign-off        59.6%                 69.8%                 60.2%                 69.9%
coverage, lines / branches     100.0% / 97.9%        99.7% / 98.1%         100.0% / 97.9%        99.7% / 98.1%
mutants, all / control         27 of 30, 18 of 20    29 of 30, 16 of 20    27 of 30, 18 of 20    29 of 30, 16 of 20
hold cells, final netlist      706                   868                   657                   1,093
router and DRC violations      0 / 0                 0 / 0                 0 / 0                 0 / 0
============================== ===================== ===================== ===================== =====================

The lanes are the bases' lanes: their figures equal so-8's and so-9's, but for the control mutants, of
which these runs drew other samples (so-8 and so-9 found 19 of 20). The tops' cell counts are those of
the patched RTL's synthesis, which equivalence compares with. The top's bench check ran the 12 runs of the
patched bench, the drained run among them, and `equiv` and `rtl` compared the ECO'd netlist with the
patched RTL.

The project's checks on the same builds (`make -k checks` within make signoff):

============================== ======================================== ========================================
check                          so-10, 1.1 GHz                           so-11, 1.25 GHz
============================== ======================================== ========================================
four-state reset, RTL and      PASS at both levels, 0 unknown cycles    PASS at both levels, 0 unknown cycles
netlists
lane at one coefficient/cycle  PASS                                     PASS
scan shift                     PASS, 12 lane and 68 top chains          PASS, 12 lane and 68 top chains
utilization and channels       lane 52.6% synthesized, 57.9% placed,    lane 53.2% synthesized, 58.4% placed,
                               channels 11.664 um: PASS                 channels 11.664 um: PASS
spare cells                    PASS, 19.4 and 25.3 um, 87 of the top's  PASS, 19.5 and 25.0 um, 85 of the top's
                               used                                     used
IR sum                         1.99% on the worst rail against 3%: PASS 2.14% on the worst rail against 3%: PASS
idle power share               12.0% against 15%: PASS (top's own cells 13.1% against 15%: PASS (top's own cells
                               13.8%, a lane 9.9%)                      14.7%, a lane 11.0%)
flat timing, `func`            +23.9 / +4.0 ps, 596 lane ports timed:   +0.8 / +3.9 ps, 596 lane ports timed:
                               PASS (flat-18)                           PASS (flat-19)
flat timing, `shift`           +6,417.4 / +4.0 ps: PASS (flat-18)       +6,481.3 / +3.9 ps: PASS (flat-19)
ECO design files, frozen table PASS                                     PASS
SLVT share, synthesized and    lane 4.6% and 6.2%, top 2.8% and 3.7%    lane 6.1% and 6.1%, top 4.7% and 4.4%
final netlists
============================== ======================================== ========================================

The SLVT shares of the final netlists come from scripts/slvt_share.py run on each build's final.v
afterwards. Flat timing at 1.25 GHz keeps +0.8 ps of setup, as in the base (flat-17), so the ECO did not
touch its worst path, which was not analysed.

Mutant survivors. Against so-7 and so-6, the draws differ, and two control survivors are new. Both were
read against the RTL, and neither was simulated or proved, so no test was added for them:

- The lane's 99 (quantizer.sv:176, `valid[10]` stuck at 1 as the condition of the distortion sum) adds
  `square_sum` in cycles without a beat. Inside a candidate the beats come back to back, as the interface
  requires, and between candidates `fresh` is 1, so the next candidate's first beat starts the sum from 0
  again; the sum of the last beat is read in the cycle after it, before the next edge. It can change a
  record only with a gap inside a candidate, which the interface forbids and the lane asserts.
- The top's 99 (pricer.sv:175 in lane 2, `reset` stuck at 0 as the condition of `valid1`, `cost_enable0`
  and `cost_enable1`) leaves those registers to load `level_valid` terms during reset. `level_valid` (the
  quantizer's `valid[4]`, cleared by reset) is 0 after the first edge of reset, so they are 0 after the
  second, and a reset lasts at least 8 cycles.

The others are those of runs/signoff-3.rst and runs/tests-3.rst: lane 9, 20, 25 (all) and 106 (control);
top 19 (all), 93, 106 and 108 (control).

Release runs. After so-10 and so-11, `signoff run signoff/NAME.toml --release -j 10` ran on each of the
four levels, one after another, in the two checkouts with the locked files beside them: on so-10's build
for the 1.1 GHz levels and on so-11's for the 1.25 GHz ones. Each gave SIGNOFF PASS with lock and record
among the checks passed.

================== ========= =============== ===================================================================
level              build     time            result
================== ========= =============== ===================================================================
rdo_lane           so-10     10 min          SIGNOFF PASS, 29 passed, lock 2 of 2, record 17 of 17
orford_rdo         so-10     36 min          SIGNOFF PASS, 31 passed, lock 2 of 2, frozen 7 of 7, levels 1 of 1,
                                             record 21 of 21
rdo_lane_g1250     so-11     11 min          SIGNOFF PASS, 29 passed, lock 2 of 2, record 17 of 17
orford_rdo_g1250   so-11     37 min          SIGNOFF PASS, 31 passed, lock 2 of 2, frozen 7 of 7, levels 1 of 1,
                                             record 21 of 21
================== ========= =============== ===================================================================

.ci/run on commit e2d09a0, in a clean clone with an empty HOME, passed all 17 steps in about 18 minutes;
the run on commit c3d1f50 before it had failed the placed lane check and the lane's floorplan check, which
took the spare flip-flops for unclocked and unscanned registers (fixed in fccb00d and bb6ca4d).
