signoff-2: sign-off of the assembled design with the second budget set
=======================================================================

Each run below is `make signoff SIGNOFF_FLAGS=--record` from a clean checkout with an empty build folder,
on 4 threads: synthesis, both levels to GDS with the ECO stage and views, the lane's whole sign-off, the
top's, the power of each level's idle window, and `make -k checks`.

====== ========= ============================================================================================
run    commit    outcome
====== ========= ============================================================================================
so-3   ce591b9   lane SIGNOFF PASS; top SIGNOFF FAIL, gatesim 11 of 22: the lane's back-to-back feed
                 assertion fired at 2 ns from the third random start
so-4   9a56632   both levels SIGNOFF PASS, every check passed but the idle share, 15.7% against 15%
so-5   e314bd9   both levels SIGNOFF PASS, every project check passed ("signed off" from make)
====== ========= ============================================================================================

so-3. From a random start the lane's reset register began at 0 while the top's feed registers held
arbitrary values, so the assertion judged the feed before any reset had acted. The lane's assertions now
judge only from 16 cycles after the last cycle of a reset, counted by a register that only they read and
that synthesis removes; both netlists came out unchanged, and the top's gatesim passed 22 of 22 on them.
Every other check of so-3 passed.

so-4. The top's own cells drew 2.396 of 11.626 mW idle and four lanes 4 x 0.254 of 4 x 2.516 mW, 15.7%.
The top's idle clock power was 2.0 mW, of which the tree's cells drew 1.89 mW, and its 341 BUFx12f cells
1.14 mW of that. The layout of so-4 also had the record region and the chains kept by clock gate, which
moved the tree since the layout of pw-2 (14.3%, runs/gating-1.rst). The top's tree is now built of BUFx4
and BUFx8 only.

Results of so-5:

============================== ==================== =============================
figure                         rdo_lane             orford_rdo
============================== ==================== =============================
verdict                        SIGNOFF PASS         SIGNOFF PASS
setup / hold slack             +18.1 / +9.0 ps      +46.2 / +7.9 ps
clock latency / skew           328 / 23.6 ps        605 / 45.6 ps
port skew                      13.5 ps              15.6 ps
power (workload)               15.06 mW             99.99 mW (11.35 mW own cells)
IR drop                        0.33% (limit 0.5%)   1.71% (limit 2.5%)
cells                          22,621               24,416, all levels 114,819
utilization by sign-off        59.4%                70.1%
coverage, lines / branches     100.0% / 97.9%       99.7% / 98.1%
mutants, all / control         27 of 30, 19 of 20   29 of 30, 17 of 20
router and DRC violations      0 / 0                0 / 0
============================== ==================== =============================

The project's checks on the same build:

============================== ==================================================================
check                          result
============================== ==================================================================
four-state reset, RTL and      PASS at both levels, 0 unknown cycles of the control outputs over 400
netlists                       cycles of each clock (`check-reset-x`, `check-reset-x-netlist`)
lane at one coefficient/cycle  PASS, all four lane runs (`check-lane-c1`)
scan shift                     PASS, 12 lane chains and 68 top chains shift 64 cycles past their length
utilization and channels       lane 52.6% synthesized and 57.5% placed, channels 11.664 um: PASS
IR sum                         2.05% on the worst rail (14.34 mV) against 3%: PASS
idle power share               whole design 12.9% against 15%: PASS (top's own cells 1.738 of 11.352 mW,
                               15.3%; a lane 0.254 of 2.516 mW, 10.1%)
flat timing under v2 (flat-9)  setup +12.5 ps, hold +8.1 ps, 596 lane ports timed: PASS
============================== ==================================================================

Mutant survivors, each within the bars:

====== =============================================================== =====================================
level  survivor                                                        reason
====== =============================================================== =====================================
lane   9: rdo_lane.sv, write_valid stuck at 1 in gate_enable           power only; the lane's gate assertion
                                                                       fails on it in every bench run, but
                                                                       sign-off removes assertions
lane   20: feed_in.sv, reset value of cand_id, bit 1                   slot ids travel with their data, so a
                                                                       shifted id sequence changes no output
lane   25: quantizer.sv, level bit 17 stuck at 0                       no legal coefficient reaches it
                                                                       (doc/arithmetic.rst, runs/tests-2.rst)
lane   99: quantizer.sv, valid[10] stuck at 1                          shows only with idle cycles inside a
                                                                       candidate, which the interface forbids
top    19: feed_in.sv, dc_round bit 9 of slot 3 stuck at 0             3q/8 of the largest DC quantizer (1336)
                                                                       is 501, below 512
top    93: resid_buf.sv, strip_done stuck at 1 for meta_last           unreachable while a candidate's beats
                                                                       come back to back (runs/tests-2.rst)
top    99: pricer.sv, reset stuck at 0 for cost_enable1                adds an SRAM read in reset, which no
                                                                       output uses
top    106: ring_node.sv, acknowledge term stuck at 1                  requests the next table write one ring
                                                                       cycle early; the overrun run drives the
                                                                       case, but no output differs at these
                                                                       clock periods (runs/tests-2.rst)
====== =============================================================== =====================================

The report lines of both whole runs are in runs/signoff/, and their figures in runs/signoff.csv.

Release runs. On the build of so-5, `signoff run signoff/rdo_lane.toml --release -j 4` gave SIGNOFF PASS
with 29 checks passed, and `signoff run signoff/orford_rdo.toml --release -j 8` SIGNOFF PASS with 30, record
included. A first release run of the top, started while so-5's lane run was still going, failed levels (no
lane run had judged that GDS yet) and record (runs/signoff.csv still held the so-2 figures); it was run
again once make signoff had finished.
