tests-6: tests of release 1.4's two top faults, parked lanes after a wide block and the top at one coefficient per cycle
========================================================================================================================

Release 1.4 (15da806) has two faults in the top that its bench did not reach. After a 32-wide block whose
last group leaves lanes parked, the parked lanes start the next block's first group with an empty
transform, while the other lanes still transform the wide candidate's last strip. Their records reach
`rd_select` early, and with one holding register per lane a narrower block's records are overwritten,
served out of order or lost, and a lost record keeps dispatch's credits from coming back. A top built at
`COEFFS_PER_CYCLE` = 1 instantiated its lanes without the parameter, so the lanes ran at 2 and priced
every one-pair beat as two pairs. Commit 5bc69eb mends both in the RTL: two holding registers per lane,
and the setting passed to the four lane instances.

What the tests send
-------------------

The new cases come from the reference model with the counts case's tables (tests/cases/README.rst).

============== ==============================================================================================
test           what it sends
============== ==============================================================================================
`counts`       its own blocks and the block of 32 equal candidates as before, then after_wide (a 32x8 block
               of 10 candidates and an 8x8 block of 8), after_wide29 (the same with 29 in the 8x8 block) and
               wide_narrow (40 blocks, 16 of them 16 or 32 wide with a count that is not a multiple of four,
               each followed directly by narrower blocks), `out_ready` high, each case from an empty core
`backpressure` its own blocks, then wide_narrow, with its random west gaps and `out_ready` stalls
`setting1`     setting1 (an 8x8 block of 4 candidates whose fields are all 512, then one block of each size),
               then after_wide and after_wide29. Not in design.json.
`check-top-c1` the setting1 and counts runs with the top built at `COEFFS_PER_CYCLE` = 1, in the simulator
               of tools/README.rst. `check-top-c1-bad` runs setting1 against a copy of its records with bit
               0 of the last inverted and must stop at that record. Both run in CI.
============== ==============================================================================================

A probe outside the project (a module that watches lane 0's feed in `orford_rdo_tb.dut`, run once by hand
on the mended RTL) counted the transitions from a block to a narrower one whose count is not a multiple of
four, and how many of them the lanes took without a gap between the groups. In the counts run 20 of 22 are
back to back (all 22 at setting 1), 9 of them a 32-wide block followed by an 8x8 block of 5 or more. In the
backpressure run 13 of 21 are, 7 of that kind, the others being held back by the east stalls or the west
gaps. In the setting1 run at setting 1 all 6 are.

Release 1.4
-----------

The tests are commits 8a5cf9b to 1faf70d. Before they were rebased onto the mended RTL, the same files
stood on 15da806, and with them `signoff run signoff/orford_rdo.toml --only bench
--out build/bench-14 -j 4` failed two runs and passed the other ten:

::

  fail run/test=backpressure,seed=1: BENCH FAIL backpressure: record 146 (block 15, item 2 of 27): got
    21290522e40006e8 (record block 33 tag 41 rate 84153 distortion 1768), expected 21250450940005a3
    (record block 33 tag 37 rate 70693 distortion 1443) (at 70944.4 ns)
  fail run/test=counts: BENCH FAIL counts: record 185 (block 11, item 2 of 9): got 47d600b7200002b3
    (record block 71 tag 214 rate 11720 distortion 691), expected 47d200b720000230 (record block 71 tag
    210 rate 11720 distortion 560) (at 28854.0 ns)

The counts run stops at after_wide's third 8x8 record, which carries candidate 6 (tag 0xD6) where
candidate 2 (0xD2) is due. The backpressure run stops in wide_narrow at block 33, an 8x8 block of 26
after a 32x16 block of 2, where candidate 6 again takes candidate 2's place. Run by hand with one case
appended to the counts run, after_wide29 fails at the same record (tag 214 for 210) and wide_narrow at
block 33 as in the backpressure run. The bench stops at the first wrong record. In a scratch copy of the
bench that only printed wrong records, after_wide29 gave 12 records out of place and then stopped:

::

  BENCH FAIL counts: no progress for 40000 cycles (beat 3221 of 3221 sent, record 209 of 213 taken)

`make check-top-c1` failed on the setting1 run's first record, 8 x SKIP[1] where 4 x SKIP[1] is due:

::

  BENCH FAIL setting1: record 0 (block 0, item 0 of 5): got 5080016e40000000 (record block 80 tag 128
    rate 23440 distortion 0), expected 508000b720000000 (record block 80 tag 128 rate 11720 distortion 0)

The counts run at setting 1 failed on its first record as well (rate 23,440 for 11,720), and
`make check-top-c1-bad` failed because the bench stopped at record 0, not at the bad record 61.

Fault 1 at setting 1 was seen by hand on a scratch copy of 15da806's RTL with 5bc69eb's `orford_rdo.sv`
alone (the lanes given the setting, `rd_select` unchanged). At setting 1 the setting1 run then failed at
record 48, an 8x32 block of 6 after a 32x8 block of 5, with a record of the next block (tag 182 for 180),
and the counts run failed at record 185 with tag 214 for 210, as at setting 2.

Mended RTL
----------

On ceb0b43 (5bc69eb's RTL) with the tests rebased onto it, every test passes. Run times are the
simulator's wall time on the shared machine, so they vary by some tens of percent between runs.

============================== ========================================== ===========================================
test                           15da806                                    ceb0b43
============================== ========================================== ===========================================
bench `counts`                 fail, record 185                           BENCH PASS, 45 us simulated, 1.4 s
bench `backpressure`           fail, record 146                           BENCH PASS, 148 us simulated, 3.4 s
other ten bench runs           BENCH PASS                                 BENCH PASS
bench, all twelve runs         12.3 s before the new cases (bench0)       16.3 s (bench-mended), 15.6 s (cov)
`setting1` at setting 2        not run                                    BENCH PASS, 0.7 s (by hand, with
                                                                          sign-off's build of the bench)
`make check-top-c1`            fail, record 0 of setting1                 both runs BENCH PASS, 5.6 s
`make check-top-c1-bad`        fail, stopped at record 0                  pass, stopped at record 61
CI step (both targets)         not run                                    8.0 s, 7.1 s in a fresh clone
============================== ========================================== ===========================================

The bench figures are sign-off's `rtl_simulation_s`, the sum of the twelve runs' times. The runs' times
on ceb0b43 (bench-mended) were 3.4 s for backpressure, 1.9 s each for workload and reset_ring, 1.9 s for
load_stall, 1.4 s each for counts and drained, and 0.4 to 1.0 s for the other six. The same bench without
the new cases took 10.7 s on ceb0b43 in the same conditions (cov-old).

`signoff run signoff/orford_rdo.toml --only bench,coverage --out build/cov -j 4` on ceb0b43 with the new
tests:

::

  PASS  bench        16 of 16 items passed, 64 s
  PASS  coverage     3 of 3 items passed, 67 s
  lines pass 99.684 % (at least 90), 1260 of 1264 covered
  branches pass 98.163 % (at least 90), 481 of 490 covered

The bench without the new cases gives the same figures on ceb0b43 with the same points uncovered, so the
new cases reach no line or branch that the earlier runs missed. The new runs' worth is in the order of
events they reach. The bench's reset item reads "rst_n is low for 0.0541 to 13.4% of a run" (0.134% before),
since the backpressure run is longer.

Not run: sign-off's gatesim and mutant checks on ceb0b43 with the new runs, the rest of CI, and the bench
in Verilator at setting 1 (the setting1 run at setting 1 ran in the simulator of tools/README.rst only).
The probe and the scratch RTL above were run by hand and are not part of the project.
