Design review
=============

The plan was reviewed against the statement of work before any design work, by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across the boundary and corners, the
clock and power plans, and the design's own hazards. Cases R1 to R14 were found in that review, S1 to S5
later, by working through the revised plan, and G1 to G12 in a review of the clock gating of the top's
storage, before that change was written. P1 to P4 come from a review of a change to the east port slice for
the 1.25 GHz grade, which moved `out_ready` from the select of every output bit into the output gate's
enable. The change was not made, since routed timing at 0.800 ns did not favour it (runs/g1250-1.rst).
D1 to D14 come from a review of the drained status change of release 1.2 (plan, Drained status ECO), from
its specification and change alone, before its RTL was written. Each row gives the failing case, its severity, the change made
to the plan or the reason for none, and the bench run (by its `+test` name) or sign-off check that covers
it. Runs of the lane bench are marked as such.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - The field SRAMs as two ping-pong halves. After a 32x32 block and an 8x8 block, the next 32x32 block
       can load only into the first block's half once it is freed, and the lanes idle about 900 cycles.
       Alternating 8x8 and 32x32 blocks give 5.6 samples per cycle against 7.239.
     - serious
     - Each field SRAM is a 256-word circular buffer allocated per block (refined in S2).
     - `workload`: `samples_per_kcycle` at or above 7,239 (sign-off `goals`)
   * - R2
     - A one-tile level buffer. Tile n is priced in reverse over cycles 8 to 15 while the levels of tile n+1
       arrive from cycle 8 and overwrite it. Holding the quantizer instead halves the throughput.
     - serious
     - The transform emits each tile in reverse scan order and the pricer streams with the quantizer, with
       no tile buffer.
     - lane bench `stream`, back-to-back tiles with an end of block of 16, against the model
   * - R3
     - Records of one group reach `rd_select` in the same cycle (lane 0's last tile has an end of block of
       16, lane 1's of 14 and one cycle later). One comparator takes one record a cycle and the lanes have
       no back-pressure, so a record is lost and the winner can be wrong.
     - serious
     - Two holding registers per lane in front of `rd_select`, served in candidate order.
     - `group_end`, with `out_ready` low as the group ends; `counts` and `backpressure`, whose appended
       cases send narrower blocks directly after 32-wide blocks that leave lanes parked; `setting1` in
       `make check-top-c1`
   * - R4
     - With `COEFFS_PER_CYCLE` = 1 the reverse pass of the last tile takes 16 + 4 cycles and misses the
       12-cycle record bound on every candidate whose last tile has an end of block above 8.
     - serious
     - Streaming pricing (R2) makes the latency independent of the setting, and the pricer stays two
       coefficients wide.
     - latency assertion in the lane RTL on every candidate of every run; the lane bench's four runs at
       setting 1 (`make check-lane-c1`, in CI)
   * - R5
     - A parked lane's gate is closed, so the clk side of the table write crossing and the cost SRAMs get no
       clock. The first write waits for ever and later writes are dropped.
     - serious
     - The clk side of the crossing is on the always-enabled twin, and a pending write opens the pipeline
       gate for that write.
     - every top bench run loads its tables into lanes parked after reset; `load` prices with a second table
       set
   * - R6
     - At power-up the lane gate enable resets to parked, so the gated pipeline sees no clock edge in reset,
       keeps random valid bits and can issue a spurious record. The blend column gates have the same fault.
     - serious
     - Every clock gate is held open while its domain's reset is asserted, and a reset is held for at least
       8 cycles.
     - sign-off `gatesim` (random starts and all ones); four-state reset simulation (`make check-reset-x`)
   * - R7
     - `load` set during group 2 of a 16-candidate block. Candidates 1 to 8 are priced with the old tables
       and 9 to 16 with the new, and the winner is chosen across two rate scales.
     - serious
     - `load` stops dispatch at the next block boundary, and the interface chapter names the first block
       priced with new tables.
     - `load`: every block matches one table version, with one switch at a block boundary
   * - R8
     - `rst_n` falls in mid-traffic in cycle k. `in_ready` is a register and stays 1 until edge k+1, so the
       sender counts a beat that `in_port` drops in reset.
     - serious
     - `in_ready` and `out_valid` are gated by the synchronized reset, in the window that the interface
       chapter states (see S4).
     - `reset_core` and `reset_ring`: no beat completes in reset, and an access in the first cycle after
       release
   * - R9
     - Distortion can reach about 2^35 and rate about 2^25 (Golomb codes of large levels at qindex 0), which
       do not fit 56 bits with a tag, and there was no saturation rule or Golomb term.
     - minor
     - The arithmetic chapter sets the widths, a distortion shift of 8, saturation at each field's maximum
       and the Golomb cost of levels of 15 or more.
     - `saturation`, at qindex 0 with the largest residuals and at qindex 255; lane bench `stream`, the
       largest coefficient at qindex 0 and 255
   * - R10
     - With lanes drawing 1.6 to 2.1 W/mm2 and one feed point per bump at 50 um, the top drops 2.8 to 3.6%,
       over a 2% share, while the lane drops about 0.2%.
     - serious
     - The 3% is shared as 0.5% for the lane and 2.5% for the top, and each bump is fed as the points under
       its pad on the M9 straps.
     - sign-off `ir` at each level; scripts/ir_sum.py adds the two drops per rail (not yet run on routed
       reports)
   * - R11
     - Ungated lane port registers sit 38 to 61 ps ahead of the gated pipeline at SS, outside the 45 ps
       window around the mean arrival, and with synchronous reset every flip-flop is on a path from `rst_n`.
     - serious
     - The port registers are behind an always-enabled twin of the root gate at the same depth, and the
       resets are registered once at the lane's edge.
     - sign-off `clocks` at the lane, SS and FF, from the first routed run
   * - R12
     - Blocks alternating 14 and 18 candidates (16 on average) need 4 and 5 groups and reach 7.11 samples
       per cycle.
     - serious, partly adopted
     - Lock-step groups are kept, because filling a group across blocks needs a second sample stream and
       twice the field SRAM reads. The requirement's 16 passes per pixel fill every group, and the plan
       states the loss for other counts.
     - `counts` reports its figure, which is not held to the goal
   * - R13
     - Table writes to a busy lane arrive every 50 ns while the lane stays busy up to 0.55 us, so later
       writes are dropped, and firmware cannot tell when all lanes are parked.
     - serious
     - STATUS.parked, which firmware polls before the first write (with R5 and R7).
     - `load` (with polling); `overrun` (writes without polling set and clear the overrun bit, and
       broadcast rewrites at the full ring rate while the lanes price leave the records unchanged)
   * - R14
     - The plan's sign-off ceiling row read as 50,000 and 32,000 cells, while sign-off allows 1.5 times the
       `cells` setting.
     - minor
     - The row is reworded: the `cells` setting is twice the estimate, and the synthesized netlist may hold
       1.5 times that.
     - sign-off `size` at both levels
   * - S1
     - `parked` could rise in the middle of a block when dispatch stalls on record credits with `load` set.
     - serious
     - `parked` is an acknowledgement of `load`: dispatch has stopped at a block boundary, no started block
       has groups left and every record has come back.
     - `load_stall`: `load` set while the east port is held and dispatch waits for record room; fails when
       `parked` ignores the block's remaining groups
   * - S2
     - Whole-block allocation in the field store misses the throughput on a 32x32, 8x8, 32x32 sequence,
       because the second 32x32 block waits for a whole free block of space.
     - serious
     - Words are allocated and freed one at a time, the descriptor queue holds 12 blocks and the candidate
       FIFO 128 words.
     - `workload` figure (sign-off `goals`)
   * - S3
     - A ring reset during a table load either restarts pricing with half-written tables (`load` reset to 0)
       or stops the core on every ring reset (`load` reset to 1).
     - serious
     - `load` lives in the `clk` domain. It is set by the core reset, changed only by completed CONTROL
       writes and kept by a ring reset.
     - `reset_ring`: a ring reset in the middle of a table write, and one part way through a table load with
       `load` set, after which `load` and `parked` must still read 1 and no record may leave
   * - S4
     - `in_ready` and `out_valid` fall asynchronously, at reset assertion, into neighbours that are still
       running.
     - serious
     - Reset assertion passes through the synchronizer flip-flops as well, and the ports and the internal
       reset come from that one synchronous output. The interface chapter gives the window.
     - `reset_core` port assertion; sign-off `crossings` and `constrained` on `rst_n` as a synchronized
       input
   * - S5
     - Descriptors sent ahead of their samples could hang the input port.
     - serious
     - The interface chapter states the input order: descriptor, candidate words, samples, then the next
       block.
     - input order check at the west port in every top bench run
   * - G1
     - An assertion that every gate is closed while STATUS.parked reads 1 fails on legal traffic: the last
       records still drain through `rd_select`, a waiting block is fetched and west beats keep arriving
       while parked. It also checks nothing in the idle window that power is measured over, where `load`
       is 0.
     - serious
     - Each unit asserts that its gates are closed when the unit itself is idle (no beat in the stages, no
       token, no group, no record owed), not against `parked`.
     - every bench run; the assertions do not count in sign-off's mutant check, which removes them
   * - G2
     - Ungated port registers would sit a gate's delay ahead of a mean clock arrival set by gated
       registers, outside sign-off's window.
     - serious
     - The tree builder balances the branches behind gates against the free ones, counting the gates'
       delay; the west data slice, the east output register and the feed data registers are gated too.
     - sign-off `clocks` and `slack` at the top; flop latencies after the tree (runs/gating-1.rst)
   * - G3
     - The field SRAMs' clock pins join the tree at the nearest free register, while the registers that
       address them are gated.
     - minor
     - None. With the branches balanced, a free register's leaf has the latency of a gated one.
     - sign-off `slack` on the SRAM pins
   * - G4
     - `rec_valid` straight into four gate enables costs 100 to 200 ps of the top's half of the record
       budget.
     - serious
     - Each lane's record is registered at the top's edge, the edge register gated by dispatch's owed
       count and the holding registers by the registered valid.
     - flat timing, record margins at all four positions (runs/budget-v2.rst)
   * - G5
     - The smallest gate cannot drive the larger groups, so the gated registers end at uneven depths.
     - minor
     - The tree builder buffers behind each gate and balances the branches.
     - sign-off `electrical`, and hold at FF in `slack`
   * - G6
     - The 15% idle share is not shown: with 237 gates the gates' own clock pins are a large part of the
       idle load, and the workload power falls too.
     - serious
     - The candidate FIFO takes 16 group gates with the word gates behind them, small stages share a
       gate, and the output and feed data registers are gated on registered enables. The first build
       measured 15.8%, and the west data slice, the field store's write positions and the lanes' ring
       bytes were gated as well.
     - `make check-idle-power` on both levels' workload and idle windows
   * - G7
     - In shift mode `scan_en` holds every gate open, and a timer that drops the clock through a gate with
       a constant enable leaves the registers behind it untimed; chains stitched by location cross between
       branches and need hold cells for their skew.
     - serious
     - The layout's timer and sign-off time through such gates. Chains keep each gate's flops together,
       which halved the top's hold cells.
     - sign-off `slack` in the shift mode; scan shift simulation of every chain
   * - G8
     - Gates without a reset term are safe only while no register with a reset sits behind one; a few
       registers that shifted reset values now stay unknown until their first use.
     - minor
     - The plan's reset rule names which gates are held open in reset. Every reader of those registers is
       qualified by a valid bit with a reset.
     - four-state reset check of RTL and netlists; `reset_core`, `reset_ring`
   * - G9
     - Held values in the sample bus, cost stages and delay stages could be read without their qualifier.
     - minor
     - None found: each is read only under its valid bit, and the feed port and `out_data` carry the same
       values in every valid beat.
     - every bench run against the model; sign-off `equiv` of both netlists (an equivalence of the old
       against the new RTL was not run)
   * - G10
     - A table load while parked might need a clock on a gated register.
     - minor
     - None: `load`, `parked` and the ring path are on free clocks, and a lane's pending write opens its
       own pipeline gate.
     - `load`, `load_stall`, `overrun`
   * - G11
     - Gates in front of a few registers save less than the gate's own clock pin costs.
     - minor
     - The token and column stages of the sample bus and the source stages of each column share one gate
       each.
     - `make check-idle-power`
   * - G12
     - The lane's assertion that its pipeline gate is closed while parked restates the gate's enable.
     - minor
     - Kept: it is the check that fails on the mutant that holds the gate open. Sign-off's mutant check
       removes assertions, so that mutant still survives there.
     - every lane bench run; runs/tests-2.rst
   * - P1
     - `out_ready` into the output gate's enable. The gate's clock arrives 80 to 100 ps before the output
       register's and the gate needs more setup than a flip-flop, which costs about what the 64-way select
       saves: between -35 and +50 ps at SS.
     - risk
     - The change was not made. The top laid out with and without it from the same flow ended at +14.2
       and +18.7 ps at SS after the ECO, and flat timing with it missed by 5.1 ps.
     - runs/g1250-1.rst, variants F and G
   * - P2
     - With the gate as the first sequential cell behind `out_ready`, its clock pin sits 80 to 100 ps ahead of
       the mean arrival, outside sign-off's window for port registers.
     - risk
     - None needed, since the change was not made.
     - sign-off `clocks` of `orford_rdo_g1250`
   * - P3
     - The plan's port budget paragraph counts from the pin to a register's setup, which a gate enable would
       not be.
     - minor
     - None needed, since the change was not made.
     - none
   * - P4
     - The old netlist against the new RTL with `scan_en` free differs while shifting with `main_valid` set and
       `out_ready` low. With `scan_en` at 0 both hold the same value in every register and cycle, from reset
       and from any start state, which the reviewer's own simulation of the two modules showed cycle by cycle.
     - none
     - None needed: shift takes the scan inputs, and the RTL stayed as it was, so the 1.1 GHz netlist is still
       synthesized from the same RTL.
     - sign-off `equiv` and `rtl` of both grades
   * - D1
     - `drained` with `out_ready` held low and the record FIFO full, then released. The east slice holds a
       record, so `out_valid` is high and D is 0. Once `out_ready` rises the last record leaves the FIFO at
       least one edge before its winner is taken, its credit is back by that edge t0, and the drained
       register rises at t0 + 2, holding D(t0).
     - none
     - None needed, provided the credit returns at the FIFO pop (D2).
     - `drained`, the phase with `out_ready` held low and the FIFO full, and the STATUS[2] monitor of every run
   * - D2
     - The plan's record FIFO section said a credit returns when a record leaves on the east port, and the
       change read `credits` as returning in the cycle after the FIFO pop. Returned at the east transfer,
       the drained register would rise one edge late.
     - minor
     - The RTL returns the credit in the cycle after the pop. The plan's sentence now says so.
     - `drained`, the phase with `out_ready` held low and the FIFO full, and the STATUS[2] monitor of every run
   * - D3
     - A descriptor accepted at the edge t where the drained register rises. `main_valid` is set after t,
       `u_in_port.idle` falls after t + 1 and the drained register after t + 2. The queue flag takes over at
       t + 2 with no gap. After a core reset this happens at the first edge at which `in_ready` is high.
     - none
     - None needed.
     - `drained`, the sweep of reads over every edge of a block's life and the lag phase's reads at the descriptor's edge
   * - D4
     - A read sent before the west sender was held can return 1 with a block inside. The specification did
       not say which reads a power manager may act on.
     - minor
     - The interface chapter now says that only a read sent after the hold has taken effect counts. Its
       byte 10 reaches the node at least ten `ring_clk` cycles later, beyond the lag.
     - `drained`, the lag phase (reads just inside and outside both bounds) and the held west sender
   * - D5
     - Core reset alone. The drained register's D gate takes the synchronized core reset, so the register is 0
       from the third edge at which `rst_n` is sampled low until the third at which it is sampled high, and
       the flags are defined from the fourth low edge.
     - none
     - None needed.
     - `drained`, the core reset phase (reads around assertion and release, and a reset in traffic)
   * - D6
     - Ring reset alone. The flags, the drained register and the synchronizer run on `clk` and `ring_clk`
       without the ring reset, and the first read after the release has no further lag.
     - none
     - None needed.
     - `drained`, the ring reset phase (first read after the release, and a read cut by the reset)
   * - D7
     - Power-up. The crossing may take a whole `clk` period, so the bit is known only after two `ring_clk`
       edges that follow the fourth low `clk` edge, one edge later than the specification said.
     - minor
     - The interface chapter counts from the fourth edge.
     - four-state reset check of the release's RTL and netlist (`make checks`)
   * - D8
     - The seven new registers stay off the scan chains, but the plan's reasons were partly wrong: STATUS[1:0]'s
       synchronizer stages are on a chain, `drained` also takes the reset synchronizer, and the cell count did
       not include the read multiplexer's cone.
     - minor
     - The plan and the integration notes now name the seven registers, state that test patterns must mask
       STATUS[2], and give the patch's cell count.
     - scan shift check of the release (`make checks`), chains unchanged
   * - D9
     - The crossing is one register's output into the synchronizer with no cell between, but the placement
       rule can put `drained` away from `meta[2]`, lengthening the crossing within its maximum delay.
     - risk
     - None in the ECO's rules. The run record gives the distance and the slack of the crossing's maximum
       delay.
     - sign-off `crossings` and `slack` of the release at both grades
   * - D10
     - The change's gates against the spare types. Every new function is built from NAND2, NOR2, INV and
       DFFHQNx1, but the copied cone of `ring_out_data[2]` repeats the read decode, and the supply near the
       ring node was not shown.
     - minor
     - The patch is synthesized with the spare types alone and its cells take the nearest free spares of
       any cluster. The run record gives the cells used by type and where they are.
     - ECO run records of both grades
   * - D11
     - The flags tap `main_valid` of both slices and the queue and dispatch registers, and their new loads
       slow paths of the base that the change's timing section did not look at (`out_valid` behind the east
       slice).
     - serious
     - The ECO reports the worst setup and hold slack through every tapped base pin before and after.
     - ECO report, tapped base pins, and sign-off `slack` of both grades
   * - D12
     - The read lag's upper bound is 4 `clk` plus 2 `ring_clk` periods, 13.636 ns at 1.1 GHz, which the
       specification rounded down to 13.6 ns, and the 1.25 GHz figures were missing.
     - minor
     - The interface chapter gives 11.8 and 13.7 ns at 1.1 GHz and 11.6 and 13.2 ns at 1.25 GHz.
     - `drained`, the lag phase (reads just inside and outside both bounds) and the held west sender
   * - D13
     - Every hand-off of the change's table, with the places that have no flag of their own. No cycle holds
       work in none of the flags, provided a reserved beat stays in `main_valid` for one edge, `block_used`
       counts up at the push, `credits` falls at the group start and a credit returns no earlier than the pop.
     - none
     - None needed. The four relations rest on the plan's argument and the bench's reads, and are not
       asserted, because from a random start they hold only after the first reset.
     - `drained`, the sweep, and the STATUS[2] monitor of every run
   * - D14
     - The 1.25 GHz grade needs the same patch run on its own base, with its own spare positions and
       margins, frozen table and run record.
     - minor
     - Each grade has its own ECO run, frozen table and sign-off.
     - `make signoff GRADE=g1250`
