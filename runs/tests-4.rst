tests-4: drained flag assertions and the mutant survivors of release 1.3
=========================================================================

Release 1.3 asserts in the RTL the flag relations that the drained status relies on, and gives every
mutant that survived the sign-off mutant check of release 1.2 either a bench check that catches it or a
proof that it cannot change a record under the interface's rules.

Assertions
----------

Twenty-two assertions stand in `in_port`, `desc_queue`, `dispatch`, `out_port`, `top_ring_node` and
`orford_rdo` (doc/plan.rst, Drained status, Verification). Each unit counts 16 `clk` cycles from the end of
its own synchronized reset before it judges, as the lane's assertions do, and `scan_en` clears the count, so
a random start and a scan shift are not judged. `top_ring_node` takes `scan_en` as a new input for this
count alone. Synthesis drops the counters and the port-side block count of `orford_rdo`, since only
assertions read them.

Each assertion was seen to fail on a one-line mutation of a flag in a scratch copy of the RTL, with the
12 top bench runs built by the bench's own Verilator command line. A few of them:

================================================== ==================== ===================================
mutation                                           runs failing         first failing assertion
================================================== ==================== ===================================
`in_port` `main_valid` drops a reserved beat       6 of 12              in_port.sv:137, accepted beat
`desc_queue` `busy <= block_valid & ~block_pop`    12                   desc_queue.sv:170, busy lag
`dispatch` `credits` reset to 17                   12                   dispatch.sv:389, credits at most 16
`dispatch` credits fall one edge late              12                   dispatch.sv:390, fall at group start
`dispatch` `owed` never falls                      10                   dispatch.sv:393, no owed record
`out_port` `main_valid <= pop` (spare lost)        4                    out_port.sv:144, spare with main
`out_port` credit returned while records wait      4                    out_port.sv:148, credit lag
`top_ring_node` drained ignores the core reset     12                   top_ring_node.sv:197
================================================== ==================== ===================================

Verilator stops at the first failing assertion, so the end-to-end assertion of `orford_rdo` (the four flags
against D rebuilt from the ports) was shown failing on its own by a build with `--no-stop-fail`. The first
four-state run of the simulator caught a fault in the ring node's reset assertion, which `disable iff`
evaluated after the edge that set its count. Its antecedent now waits one edge.

On the final RTL, sign-off's bench check passed 16 of 16 items (the 12 runs), in Verilator, and all 12 runs
passed in the simulator from four-state start, and from a random start for the drained, reset_core, shift
and workload runs. The mutant check drew the same 50 mutants and found the same survivors as before the
assertions (src13-top2). Not asserted: allocated field words only inside the block flags, `quant_params`
busy only with `next_valid`, and the pin-to-core reset lag.

Survivors
---------

The survivors of release 1.2's draws were lane 9, 20, 25 (all) and 99 (control), and top 19 (all), 93, 99,
106 and 108 (control), with the lane's ring-acknowledge mutant (106) in other draws. The top's draws are
unchanged by the fold (src13-top, src13-top2).

Each proof is `formal/prove_mutant.sh UNIT [TASK]`: the script applies the mutation to a copy of the RTL
file in build/formal/mutants, stops unless the copy differs in exactly that line and the module's name, and
runs a miter of the original and the mutant in SymbiYosys with Yices. It exits 0 only on a proof, 2 on a
counterexample, and otherwise on an error or after 280 s. Each proof has a bad case that drops the
interface rule it rests on and must end in a counterexample. `make check-mutant-proofs` runs every proof
and `make check-mutant-proofs-bad` every bad case. Times are wall times on this machine.

========== ===================================================== =================================== ============================================
mutant     decision                                              result                              bad case
========== ===================================================== =================================== ============================================
lane 99    proof, quantizer and pricer: beats of a candidate     k-induction depth 14, 2.8 s         `gap`: counterexample at step 14
           back to back, reset first
top 99     proof, quantizer and two pricers: resets of 8         depth 4, 13.6 s (`whole`: every      `short`: 1-cycle resets, counterexample at
           cycles, equal start                                   `if (reset)` term, 14.1 s)           step 7
top 108    proof, `quant_params`: `ac_q` read only after a       depth 4, 2.9 s                      `reset`: reads across a reset,
           `done`, reset first                                                                       counterexample at step 22
lane 20    proof, `feed_in`: the mutant is the original with     depth 2, 3.1 s                      `offset`: an offset of 1, counterexample
           every id two higher and the slots rotated, any input                                      at step 1
lane 25    proof, quantizer: coefficients within 32,741,         depth 2, 82 s                       `range`: no bound, level 133,955 at step 12
           reset first
lane 9     proof, unit by unit: each pipeline unit on the gated  eight tasks, 1.6 to 142 s            `busy`, `hold_busy`: the gate closed on
           and on the free clock agrees wherever it is read                                          work, counterexamples at steps 1 and 0
top 19     bench: the counts run ends with a qindex-200 block    the mutant fails the run (record 8   n/a
           of 32 equal candidates, whose DC rounding has bit 9   of the block: rate 11720, expected
                                                                 31680); every run passes on the RTL
lane 106   bench: new lane run `clock_stop`, table writes with   the mutant drops the second write    n/a
           `clk` stopped while one crosses                       (record 0 rate 0, expected 243556);
                                                                 both grades pass on the RTL
top 106    the same mutation in lane 0, caught by the lane's      open at the top: the top bench       n/a
           `clock_stop` run                                      stops no clock
top 93     proof attempted on `resid_buf`                        open: base case to depth 12, the     `gap` finds a counterexample at step 25
                                                                 induction does not close
========== ===================================================== =================================== ============================================

What each proof leaves argued rather than proved:

- lane 25 takes the transform's largest coefficient, 32,741, from doc/arithmetic.rst and does not prove it
  from fdct4x4.sv. With it the level stays below 2^16 for every header value, so no table is assumed.
- lane 20 proves the relation on `feed_in` for any input, resets included. That the units behind it use the
  id only as a slot select or as data carried along (resid_buf, fdct4x4, quantizer, pricer, record) is read
  from the RTL.
- lane 9 proves each unit under the assumption that its inputs agree where read. The lane invariant that
  the gate closes only on an empty pipeline was checked in simulation (an extra assertion passed the four
  lane runs and a false one failed the reset run), not proved.
- top 108 takes dispatch's read timing of `ac_q` (only after a `done`, and only while `scan_en` is low) from
  dispatch.sv.
- top 99: sign-off's mutant changes the reset of `cost_enable1` alone. The default task proves that, and the
  `whole` task the wider reading.

The equivalence checker was run on lane 99 and top 99 first. With no input assumptions it reported both
not equivalent, at `distortion_sum[15]` and `cost_enable1`, which is why the open proof tools stand in.
Top 93 and top 106 remain survivors at the top and are listed open.
