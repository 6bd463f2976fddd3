tests-3: top mutant 108, the AC quantizer reloaded at every quantizer clock
===========================================================================

The top's mutant check leaves control mutant 108 undecided, so it counts as a survivor and the control
figure falls from 17 of 20 (so-5) to 16 of 20. The mutant is in `quant_params.sv` line 110, with `lookup`
stuck at 1 as the condition that loads `ac_q`::

    survivor 108 (control): rtl/top/quant_params.sv:110: u_quant_params.lookup stuck at 1 as the condition
    of 'if (lookup) begin', in the logic of u_quant_params.ac_q

No legal input makes an output of the top differ, so no new case was written and the survivor stays on the
list. The argument follows, then the proof that was run for it.

Why no output shows it
----------------------

With the mutant, `ac_q` takes the AC value of `qindex_held` at every edge of the quantizer's gated clock,
which runs in the cycles in which `start`, `lookup` or `busy` is high. The original loads it only in the
lookup cycle.

`qindex_held` changes only at a start edge, and outside reset every start edge is followed by a lookup edge,
at which both designs load `ac_q` from the same `qindex_held`. From then on the original holds the table
value of `qindex_held`, and the mutant writes that same value again at each busy edge and at the next start
edge, which still reads the old `qindex_held`. The two differ only from a start edge to the lookup edge after
it, from a start edge taken while reset is asserted (it moves `qindex_held` and clears `lookup`) to the next
lookup edge, and from power-up to the first lookup edge.

Nothing reads `ac_q` in those windows. The divider reads it only at busy edges, and `busy` is set by a lookup
edge and cleared by a start. `dispatch` copies `ac_q` and `ac_quant` only when it starts the first group of a
block. That needs `next_quant`, which `quant_done` sets 17 cycles after the lookup cycle at the earliest.
The next `quant_start` comes one cycle after `block_pop`, and `block_pop` waits for `next_valid` to fall,
which happens only when that first group starts. A core reset clears `next_valid` and `next_quant`, so the
first copy after it also waits for a new lookup and `quant_done`. `ac_q` and `ac_quant` reach nothing else in
the top than those two copies, which are sent in the group header. So every output of the top is the same as
the original's for every input sequence, resets included, while `scan_en` is low.

With `scan_en` high every clock gate is open and `dispatch` copies `ac_q` in every cycle, so the mutant can
reach the header after a start edge taken in reset. That is scan mode, in which the interface specifies no
function and the bench holds the core in reset.

Proof
-----

The argument was checked with SymbiYosys on a model of `dispatch` and two copies of `quant_params`, the
original and the mutant, both started by the one `dispatch`. `dispatch` copies the `ac_q` and `ac_quant` of
both copies at the group start and the goal is that the two copies agree. Every other input, `rst_n`
included, is free, and registers start at zero. The gated registers were written as registers with enables,
which is exact while `scan_en` is low. The model was built in the build folder and is not kept.

The goal holds together with these invariants, which make it inductive:

- every register of the two copies other than `ac_q` agrees
- `quant_start`, `lookup`, `busy` and `quant_done` each imply `next_valid` and not `next_quant`
- no two of `quant_start`, `lookup` and `busy` are high together, and neither is `quant_done` with any of them
- `busy`, `quant_done`, and `next_valid` with `next_quant`, each imply that both copies of `ac_q` equal the
  table value of `qindex_held`

========================================================= ===============================================
run                                                       result
========================================================= ===============================================
k-induction, depth 4 (yices)                              pass, 2 s
PDR (ABC)                                                 pass, 29 s
cover of a group start that copies nonzero `ac_q` and     reached at cycle 21
`ac_quant`
goal alone, with the mutant changed to load `ac_q` only   fails at cycle 21, both header fields differ
at start edges (bad input), BMC depth 40
========================================================= ===============================================

The induction step does not depend on the start state, and every state after a reset edge meets the
invariants, so the result also holds from any start state that the two designs share, once the specified
reset has been applied.

A first model compared the two designs whole, with the clock gates as latches and `scan_en` free. It failed
at once from the zero start: with the gates open, `dispatch` copied the mutant's table value of qindex 0
against the original's zero. With `scan_en` held low, neither BMC nor PDR finished on that model within 25
minutes, which is why the invariants above were written.

Mutant run
----------

`signoff run signoff/orford_rdo.toml --only mutants --out build/so-mut-base -j 4` on 2f90559 (535 s):

=========== =========================== =============================================================
draw        result                      survivors
=========== =========================== =============================================================
all         29 of 30 (at least 85%)     19
control     16 of 20 (at least 70%)     93, 99, 106, 108; 109 was set aside by rule and redrawn
=========== =========================== =============================================================

The sources were not changed, so the bench, coverage and gate simulation were not run again. Survivors 19,
93, 99 and 106 keep their reasons from runs/signoff-2.rst and runs/tests-2.rst.
