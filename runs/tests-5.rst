tests-5: top survivors 93 and 106, a strengthened proof and a ring node bench
=============================================================================

Release 1.3 left two control mutants of the top open after tests-4. Each got a second attempt by another
method: top 93 a proof whose invariant is strengthened until the induction closes, and top 106 a unit bench
of the ring node that stops `clk` while table writes cross, which the top's bench never does. Both are
decided. Sign-off's mutant check runs the top's bench alone, so it still lists both as survivors.

=========== ==========================================================================================
survivor    sign-off's line
=========== ==========================================================================================
top 93      rtl/lane/resid_buf.sv:110: u_lane3.u_resid_buf.strip_done stuck at 1 as the condition of
            'meta_last[write_strip[2:0]] <= resid_last;', in the logic of u_lane3.u_resid_buf.meta_last
top 106     rtl/lane/ring_node.sv:120: '~acknowledge_ring' stuck at 1 in 'held_full & ~request &
            ~acknowledge_ring', in the logic of u_lane0.u_ring_node.held_full
=========== ==========================================================================================

Top 93: proof with a backlog invariant
--------------------------------------

The mutant writes `resid_last` into the `meta_last` entry of the strip being written at every edge, not
only at the strip's last word. Entries of finished strips are the same in both designs. The tile sequencer
reads the entry of its strip only while it reads the strip's last tile, so the mutant can show only if the
sequencer reaches the last tile of the strip that is still being written, or falls eight strips behind the
writer. Plain k-induction did not close in tests-4 because it starts from such states.

The sequencer reads a strip in as many cycles as the writer takes to write it (2W cycles for a W-wide strip
at two coefficients per cycle) and starts it once the strip's last row has begun. The backlog, beats written
and not yet read counted in sequencer cycles, therefore grows only while the sequencer waits for row 3 of
the strip being written, and is at most 3W/2 + 3 = 51 for W = 32. A strip takes 16 cycles or more, so the
sequencer is at most four strips behind. While it reads the strip being written, the backlog is at least
3W/2 + 2, and the last tile would need a backlog of 7 or less (15 at one coefficient per cycle).

`formal/top93.sby` states this as assertions on a miter of the original and the mutant, fed the same inputs
from the same start state, with `resid_last` free in every cycle. The copies agree in every register but
`meta_last`, whose entries agree for every strip written and not yet read. The backlog stays between 0 and 51
(101 at one coefficient per cycle), the strip distance stays at 7 or less, and the sequencer idles only on
the strip being written. The rule at the buffer's inputs is that a strip has no gap and keeps one width code
(8, 16 or 32 wide). The `feed` task proves that rule from the lane's port rule in doc/interface.rst (two
header beats, then W x H / 2 data beats on consecutive cycles, W and H of 8 to 32, a reset cutting a
candidate short) through `feed_in`. The `reach` tasks cover a candidate end leaving the buffer, the copies'
`meta_last` differing, and a last tile read while the next strip is written, so the rules are not
contradictory.

=================== ================================================ ========= ===========================
task                what                                             time      result
=================== ================================================ ========= ===========================
`proof`             miter at two coefficients per cycle, depth 3     2.3 s     proof
`single`            miter at one coefficient per cycle, depth 3      1.9 s     proof
`reach`             three covers, depth 40                           2.7 s     all reached, steps 15 to 25
`feed`              buffer rule from the port rule, depth 4          1.9 s     proof
`feed_single`       the same at one coefficient per cycle            1.6 s     proof
`feed_reach`        two covers, depth 45                             2.0 s     both reached at step 36
`gap` (bad)         miter with gaps allowed in a strip, BMC 30       5.5 s     counterexample at step 25
`feed_gap` (bad)    port rule without consecutive beats, BMC 30      0.7 s     counterexample at step 6
=================== ================================================ ========= ===========================

Each runs as `formal/prove_mutant.sh top93 TASK`. A false bound (backlog at most 40) failed the base case at
step 42, and a mutant that writes `meta_last` at the start of the last row instead of the end failed at step
17, so the invariant is reached and the miter sees a real difference.

Top 106: ring node bench
------------------------

With the mutant, a write that arrives while the acknowledge of the previous one is still high raises its
request at once, and the request falls with the old acknowledge. The write is dropped without setting overrun.
With `clk` running at 1.1 GHz the acknowledge falls 7 `ring_clk` cycles after the node accepts a write, and
the next write to the node completes 12 cycles after it at the earliest (11 bytes and a gap), so only a
stopped `clk` reaches the state.

`tb/unit/ring_node_tb.sv` drives the node's ports directly. It checks every write on the `clk` side in order
and reads LANESTAT through the ring. It also checks through `held_full` and `acknowledge_ring` that the
state was reached. `tb/unit/run_ring_node.sh rtl|top106` runs it, with the simulator's command line in
`SIMULATE`. For `top106` it applies the mutation to a copy in the build folder and stops unless the copy
differs in exactly that line.

====================== ===================================================================================
step                   case
====================== ===================================================================================
running                three table writes and one above the tables, back to back, `clk` running
stopped_after_take     `clk` stops one ring cycle after a write's request, and the next write waits in the
                       node until `clk` runs again
stopped_before_take    `clk` stops before a write is taken, and the second write is dropped and sets overrun
ring_reset_stopped     ring reset with `clk` stopped after a take, and a write after the release
busy                   the lane busy while a taken write and the next one wait, `clk` stopped meanwhile
====================== ===================================================================================

========== ======== ====================================================================================
version    time     result
========== ======== ====================================================================================
RTL        0.1 s    BENCH PASS, 10 table writes (also at 0.800 ns, and from random starts with seeds 1 to 3)
top 106    0.1 s    BENCH FAIL stopped_after_take: 1 table writes not performed, next 1112131415161718 at 013
========== ======== ====================================================================================

The `ring_reset_stopped` step kills the mutant on its own as well. In `stopped_before_take` the second write
is dropped as doc/interface.rst says. After a take the node holds one more write (`stopped_after_take`, as in
the lane's `clock_stop` run), which the interface's sentence on a stopped `clk` does not distinguish.

Argued, not proved
------------------

- The two residual buffer SRAMs are a port stub in the proof. Their ports are proved equal in both copies at
  every cycle, so they hold and return the same words.
- Both copies start in the same arbitrary state, one die with one change, as in top 108.
- The `feed` task runs `feed_in` and `resid_buf` on one clock. In the lane, the buffer's clock gate is open
  from a candidate's first beat to its record (`gate_enable` in rdo_lane.sv), so it never stops within a
  strip. This is read from the RTL and from lane 9's simulation check.
- `fdct4x4` reads `row_cand_end` only with `row_valid` and row 3, which is read from the RTL.
- The bench reaches its state by timing and confirms it through two internal signals, so a rename stops the
  build rather than passing the bench.

A separate cover of strip distance 4, the largest that the invariant allows, was reached at step 113 after
19 minutes, with a 32-wide strip followed by 8-wide ones. It is too slow for the checks and is not in the
task list.

Not run: the unit bench in Verilator, and sign-off's mutant check on the top.
