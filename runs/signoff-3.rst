signoff-3: sign-off of both speed grades
========================================

Each run below is `make signoff` with `SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record` from a clean checkout of commit
54e1174 with an empty build folder: synthesis, both levels to GDS with the ECO stage and views, the lane's
whole sign-off, the top's, the power of each level's idle window, and `make -k checks`. so-6 ran with
`GRADE=g1250`. so-7's checkout built its levels with the same make targets that `make signoff` first
calls (`make synth-lane synth-top views` and the two parasitics copies) while so-6 was signing off, and
`make signoff` then found every stage built and went on to the sign-off runs and checks.

====== ======= ========= ===================================================================================
run    grade   commit    outcome
====== ======= ========= ===================================================================================
so-6   1.25    54e1174   both levels SIGNOFF PASS, every project check passed ("signed off at g1250"), 55 min
so-7   1.1     54e1174   both levels SIGNOFF PASS, every project check passed ("signed off"), 4.5 min of build and 47 min of sign-off
====== ======= ========= ===================================================================================

so-6's checkout had no copy of the locked files beside it, so its whole runs found the lock check not
applicable. The release runs below ran on the same build with the locked files in place, and their lock
check passed. An earlier attempt of so-6 with `SIGNOFF_FLAGS="--record --release"` built every
level and then stopped at each sign-off run ("CI and releases compare figures with the record; write it in
a run of your own"), and its idle runs of the top failed because the grade's configurations still named
the 1.1 GHz bench run as the power workload. Commit 54e1174 names the grade's runs
(`test=workload,period_ns=0.800`), and the clean run was started again.

Results:

============================== ===================== ===================== ===================== =====================
figure                         rdo_lane_g1250 (so-6) orford_rdo_g1250      rdo_lane (so-7)       orford_rdo (so-7)
                                                     (so-6)
============================== ===================== ===================== ===================== =====================
period                         0.800 ns              0.800 ns              0.909 ns              0.909 ns
verdict                        SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS          SIGNOFF PASS
setup / hold slack             +18.5 / +7.2 ps       +21.0 / +3.7 ps       +17.9 / +7.0 ps       +54.8 / +2.8 ps
clock latency / skew           319 / 20.8 ps         619 / 49.2 ps         329 / 21.4 ps         572 / 56.3 ps
port skew                      14.3 ps               23.1 ps               13.4 ps               17.9 ps
power (workload)               15.24 mW              103.78 mW, own cells  15.05 mW              99.66 mW, own cells
                                                     12.77 mW                                    11.04 mW
IR drop                        0.26% (limit 0.5%)    1.82% (limit 2.5%)    0.32% (limit 0.5%)    1.71% (limit 2.5%)
cells                          23,117                24,577, all levels    22,621                24,416, all levels
                                                     116,952                                     114,819
utilization by sign-off        59.8%                 69.7%                 59.1%                 69.6%
coverage, lines / branches     100.0% / 97.9%        99.7% / 98.1%         100.0% / 97.9%        99.7% / 98.1%
mutants, all / control         27 of 30, 19 of 20    29 of 30, 17 of 20    27 of 30, 19 of 20    29 of 30, 17 of 20
hold cells, final netlist      659                   1,191                 639                   1,187
router and DRC violations      0 / 0                 0 / 0                 0 / 0                 0 / 0
============================== ===================== ===================== ===================== =====================

The project's checks on the same builds:

============================== ======================================== ========================================
check                          so-6, 1.25 GHz                           so-7, 1.1 GHz
============================== ======================================== ========================================
four-state reset, RTL and      PASS at both levels, 0 unknown cycles    PASS at both levels, 0 unknown cycles
netlists
lane at one coefficient/cycle  PASS, all four lane runs at 0.800 ns     PASS, all four lane runs at 0.909 ns
scan shift                     PASS, 12 lane and 68 top chains          PASS, 12 lane and 68 top chains
utilization and channels       lane 53.2% synthesized, 58.0% placed,    lane 52.6% synthesized, 57.5% placed,
                               channels 11.664 um: PASS                 channels 11.664 um: PASS
IR sum                         2.08% on the worst rail against 3%: PASS 2.03% on the worst rail against 3%: PASS
idle power share               12.8% against 15%: PASS (top's own cells 12.8% against 15%: PASS (top's own cells
                               1.813 of 12.772 mW, 14.2%; a lane 0.290  1.671 of 11.040 mW, 15.1%; a lane 0.255
                               of 2.630 mW, 11.0%)                      of 2.512 mW, 10.2%)
flat timing, `func`            +14.5 / +4.6 ps, 596 lane ports timed:   +14.6 / +4.1 ps, 596 lane ports timed:
                               PASS (flat-14)                           PASS (flat-15)
flat timing, `shift`           +6,493 / +4.6 ps, 596 lane ports timed:  +6,587 / +4.1 ps, 596 lane ports timed:
                               PASS (flat-14)                           PASS (flat-15)
SLVT share, synthesized and    lane 6.1% and 7.2%, top 4.8% and 6.7%    lane 4.6% and 6.3%, top 2.9% and 5.4%
final netlists
============================== ======================================== ========================================

The SLVT shares of the synthesized netlists come from `make synth-lane synth-top` within make signoff, and
those of the final netlists from scripts/slvt_share.py run on each build's final.v afterwards. The
throughput goal read 7,845 samples per 1,000 cycles at both grades, since it counts cycles.

Mutant survivors, as these runs found them. A mutant that the check's own proof leaves undecided counts
as a survivor, so the figures can differ between machines: on another machine release 1.0's top found
16 of 20 control mutants, with survivor 108 undecided (runs/tests-3.rst shows it cannot change an output
while `scan_en` is low).

====== ======= ============================================================ ==================================
level  runs    survivor                                                     reason
====== ======= ============================================================ ==================================
lane   so-6, 7 9: rdo_lane.sv, write_valid stuck at 1 in gate_enable        as in runs/signoff-2.rst
lane   so-6, 7 20: feed_in.sv, reset value of cand_id, bit 1                as in runs/signoff-2.rst
lane   so-6, 7 25: quantizer.sv, level bit 17 stuck at 0                    as in runs/signoff-2.rst
lane   so-6, 7 99: quantizer.sv, valid[10] stuck at 1 (control)             as in runs/signoff-2.rst
top    so-6, 7 19: feed_in.sv, dc_round bit 9 of slot 3 stuck at 0          as in runs/signoff-2.rst
top    so-6, 7 93: resid_buf.sv, strip_done stuck at 1 (control)            as in runs/signoff-2.rst
top    so-6, 7 99: pricer.sv, reset stuck at 0 for cost_enable1 (control)   as in runs/signoff-2.rst
top    so-6, 7 106: ring_node.sv, acknowledge term stuck at 1 (control)     as in runs/signoff-2.rst
====== ======= ============================================================ ==================================

Both runs found the same survivors at both levels. The idle share of the top's own cells
at 1.1 GHz (15.1%) is above 15%, but the limit is on the whole design, which measured 12.8% at both grades.

The report lines of the four whole runs are in runs/signoff/, and their figures in runs/signoff.csv.

Release runs. After so-7, `signoff run signoff/NAME.toml --release -j 8` ran on each of the four levels, one
after another: on so-6's build for the 1.25 GHz levels and on so-7's for the 1.1 GHz ones, with the lock
beside both checkouts. Each gave SIGNOFF PASS with lock, levels and record among the checks passed.

================== ========= =============== ===================================================================
level              build     time            result
================== ========= =============== ===================================================================
rdo_lane_g1250     so-6      8.5 min         SIGNOFF PASS, 29 passed, lock 3 of 3, record 17 of 17
orford_rdo_g1250   so-6      29 min          SIGNOFF PASS, 30 passed, lock 3 of 3, levels 1 of 1, record 21 of 21
rdo_lane           so-7      7 min           SIGNOFF PASS, 29 passed, lock 3 of 3, record 17 of 17
orford_rdo         so-7      27 min          SIGNOFF PASS, 30 passed, lock 3 of 3, levels 1 of 1, record 21 of 21
================== ========= =============== ===================================================================

A run of .ci/run on commit 0b0945c passed 14 steps and failed the lane's floorplan check: it read the
qualified crossings from signoff/rdo_lane.toml only, and they now stand in signoff/rdo_lane.common.toml,
which that file includes, so the held ring data at the end of chain 10 was taken for a synchronizer's first
stage. scripts/check_floorplan.py now follows the includes, and passes on both grades' placed lanes. make
signoff does not run that script. .ci/run on commit 2769b3e, in a clean clone with an empty HOME, then
passed all 15 steps in 15.6 minutes.

Release 1.1 is commit 3d6e185, whose build inputs are those of 54e1174.
