tests-2: mutant survivors of signoff-2 and the run at one coefficient per cycle
===============================================================================

signoff-2 left five survivors at the lane (lane 27 of 30 and 18 of 20) and three at the top (30 of 30 and
17 of 20). This run answers the four named in the table below with a test, an assertion or a written reason,
and adds the lane at `COEFFS_PER_CYCLE` = 1 to CI. The benches, coverage and mutants were then run again at
both levels from the changed sources, with no layout:

- lane: `signoff run signoff/rdo_lane.toml --only bench,coverage,mutants --out build/so-lane -j 4`
- top: `signoff run signoff/orford_rdo.toml --only bench,coverage,mutants --out build/so-top -j 4`

The RTL and the benches had not changed since signoff-2, so its mutant list (build/signoff/orford_rdo and
build/signoff/rdo_lane) was read for the survivors, and a new top mutant run of the old sources was stopped
before it finished. The draw did not move: both runs drew the same survivors as signoff-2. build/so-lane
and build/so-top ran before the assertion took its final form (below), which changes nothing that the
mutant check simulates. The lane was run again whole on the final sources (build/so-lane-2), and the top's
bench and coverage (build/so-top-2).

The counts are unchanged. None of the four could be killed by a legal bench: two are reached by
no legal input, one changes only the timing of a crossing that the interface leaves free, and one is a
power-only fault that sign-off's check cannot see in an assertion.

Survivors
---------

========================================== ================================================ ===================
survivor                                   what was done                                    result
========================================== ================================================ ===================
top 93: `resid_buf.sv:110`, `strip_done`   analysed, reached by no legal input (below)      survives
stuck at 1 for `meta_last`
top 109: `ring_node.sv:100`,               `overrun` run extended with broadcast rewrites   survives
`~acknowledge_ring` stuck at 1             at the full ring rate while the lanes price
lane 24: `quantizer.sv:122`, level bit 17  lane case extended with the largest coefficient  survives, width
stuck at 0                                 at qindex 0 and 255                              explained
lane 10: `rdo_lane.sv:278`, `write_valid`  assertion on the root gate enable in             survives in
stuck at 1 in `gate_enable`                `rdo_lane.sv`                                    sign-off, caught by
                                                                                            the assertion
========================================== ================================================ ===================

Top 93. `meta_last[k]` is read only while the last tile of strip k is read. The reader starts a strip when
its last row starts and reaches the last tile (W / 4 - 1) x 16 / C cycles later, while the last row is
written in W / C cycles, so the strip is complete before its flag is read. The mutant writes `meta_last[k]`
in every cycle in which the writer is on strip k, k + 8, and so on. It gives the correct flag at strip k's
end, and it can change it before the read only if the writer has moved on by eight strips, a full buffer.
An instrumented copy of `resid_buf` (not kept) measured the strips between writer and reader whenever a last
tile was read: from 1 to 3 in the `stream`, `gaps` and `reset` runs of the lane bench at both settings. An
idle cycle inside a candidate could move the read ahead of the write, but the interface forbids it, and the
lane asserts it in every run of both benches.

Top 109. The mutant raises the ring side's request while the acknowledge of the previous write is still
high. Its synchronized copy falls two `ring_clk` edges after that write is cleared, since the `clk` side
drops its acknowledge within three `clk` cycles (2.7 ns of the 5 ns ring period). The mutant therefore
acts only when the next table write ends one ring cycle after the previous one is cleared, and then it
requests that write one ring cycle early, which the `clk` side takes as usual. `overrun` now sends
broadcast rewrites of the loaded tables back to back (11 bytes and one idle cycle) until the last block
starts, 56 packets, then clears and checks LANESTAT of every lane. With the mutant in every lane node of
a copy, the condition was reached in lanes 2 and 3 and the run still passed with the same 106 records
in 28,091 cycles. Lane 0, where the mutant was drawn, was never cleared one cycle before a write ended in
this run. The write landing one ring cycle earlier could change only which table version prices a candidate
fed in that window, which the interface leaves free, so no legal bench can catch this mutant at the
specified clock periods.

Lane 24. The largest coefficient is 32741 (a tile of residuals of 1023 in one sign, at positions 0, 2, 8
and 10), and the largest level 8185 at qindex 0, below 2^13. Two 8x8 candidates at qindex 0 and 255, each
tile holding one such coefficient at DC of both signs, position 2 and position 8, now end the lane case
(model/gen_cases.py; the 30 earlier records are unchanged). doc/arithmetic.rst gives the reason for the 18-bit
width.

Lane 10. The new assertion in `rdo_lane` holds the root gate enable low while the lane is parked and no
table write is taken or being performed. Its first form, with reset only under `disable iff`, failed
`make check-reset-x` at the edge where the lane's reset register falls: the four-state simulator takes
`disable iff` at the new value of reset and `gate_enable`, which contains reset, at the sampled one. Reset
is now also in the antecedent, and `make check-reset-x` passes. With the mutant written by hand into a copy
of `rdo_lane.sv`, all four lane bench runs fail on the assertion, in Verilator and in the four-state
simulator (at 61.5 ns, the first edge after reset). The sign-off mutant check simulates the design as
Yosys reads it, with assertions removed, so its count does not change and the survivor stays.

Setting 1
---------

The lane bench takes `+coeffs=1`, which reads `lane_feed_c1.hex` and sets the record bound to 160 cycles.
`make check-lane-c1` runs the bench's four runs in the simulator with the parameter set by a defparam,
since a sign-off bench may not override a parameter, and passes only when each run ends with BENCH PASS.
All four passed (latency at most 132 cycles against 160). `make check-lane-c1-bad` runs `stream` against
`tests/cases/scripts/lane_c1/lane_out_bad.hex`, whose last record has distortion bit 0 inverted, and passed
on the expected failure::

    BENCH FAIL stream: record 31: got a518383c018199 (tag 165 rate 396815 distortion 98713), expected
    a518383c018198 (tag 165 rate 396815 distortion 98712)

`.ci/run` runs both targets as the step `lane-c1`. A run at setting 1 that feeds the setting-2 file fails
at record 0, so the defparam is seen to take effect.

Results
-------

=========================== ============== ============== =======================================
figure                      signoff-2      this run       run
=========================== ============== ============== =======================================
lane mutants, all           27 of 30       27 of 30       build/so-lane, build/so-lane-2 (8, 10, 24)
lane mutants, control       18 of 20       18 of 20       build/so-lane, build/so-lane-2 (96, 104)
top mutants, all            30 of 30       30 of 30       build/so-top
top mutants, control        17 of 20       17 of 20       build/so-top (93, 100, 109)
lane bench, coverage        pass           pass           build/so-lane-2
top bench, coverage         pass           pass           build/so-top-2
lane at setting 1           not run        pass           `make check-lane-c1`, `check-lane-c1-bad`
=========================== ============== ============== =======================================

Survivors are given in parentheses.

Not run: the lane at setting 1 under sign-off's mutant and coverage checks, which take only the sign-off
benches. Survivors 8, 96 and 104 at the lane and 100 at the top keep the reasons of runs/signoff-1.rst.
