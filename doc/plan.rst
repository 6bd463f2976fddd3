Plan
====

orford-rdo prices the compound candidates of one AV1 encoder pipe. For every block from 8x8 to 32x32 it
blends the two inter predictions, or one inter and the intra prediction, with the AV1 compound weights and
masks, transforms the residual with 4x4 forward DCTs, quantizes and dequantizes it, and returns the
distortion and the coefficient rate of each candidate, followed by the block's winner. Mode decision takes
these records from the east port. The design is built in ASAP7 at 1.1 GHz as a top level and four copies of
one hardened lane. The ports, formats, registers and reset rules are specified in the interface chapter, and
every computed value in the arithmetic chapter. This chapter gives the structure and derives the sizes,
rates, budgets and margins that the design is built to.

Levels, clocks and modes
------------------------

================ ================== ============================================================================
name             kind               contents
================ ================== ============================================================================
`orford_rdo`     top level          input and output ports, field store, blending, dispatch, RD selection, ring
                                    node, and the lanes `u_lane0` to `u_lane3` from west to east
`rdo_lane`       hardened partition residual buffer, transform, quantizer, pricer, cost tables, record and ring
                                    node; one layout and one abstract for all four positions, never mirrored
================ ================== ============================================================================

=========== ============== =========================================================================
clock       period         domain
=========== ============== =========================================================================
`clk`       0.909 ns       the whole datapath, the field SRAMs and the lanes
`ring_clk`  5.0 ns         the register ring and its nodes, asynchronous to `clk`
=========== ============== =========================================================================

Speed grades. One RTL is built in two speed grades, which differ only in the period of `clk` in `func`.
The 1.1 GHz grade (0.909 ns) has the levels `rdo_lane` and `orford_rdo`, and the 1.25 GHz grade (0.800 ns)
has `rdo_lane_g1250` and `orford_rdo_g1250`. Each grade is synthesized and laid out for its own period and
has its own lane budget set, and everything else is common: `ring_clk`, the shift mode, the absolute port
delays of the top, the lane's outline and layers, and every limit. `make` targets take the grade as
`GRADE=g1250` and build it under build/g1250. The figures of this chapter are for the 1.1 GHz grade unless
a paragraph names the 1.25 GHz grade.

The design has two modes. In `func` both clocks run at speed and `scan_en` is 0. In `shift` both clocks run
at 10 ns (100 MHz) and `scan_en` is 1. Each clock domain has its own active-low reset (`rst_n` for `clk`,
`ring_rst_n` for `ring_clk`), described under Resets below.

The parameter `COEFFS_PER_CYCLE` (1 or 2, planned 2) sets the width of the feed, the transform and the
quantizer. The pricer and both cost table copies are two coefficients wide at either setting. The figures
below are for 2 unless stated otherwise.

Top level
---------

Blocks enter on the west port, are stored once in the field store, and are read once per group of four
candidates. The four lanes work in lock step on four candidates of the same block, so each stored sample is
read from its SRAM once for all four lanes.

=============== ===================== ================================================================================
unit            instance              function
=============== ===================== ================================================================================
`in_port`       `u_in_port`           west register slice at full rate; separates descriptor and candidate words from
                                      sample beats and discards reserved kinds
`desc_queue`    `u_desc_queue`        12 block descriptors with each block's field store base address, and a FIFO of
                                      128 candidate words of 18 bits; `in_ready` falls when either is full
`field_store`   `u_field_store`       four 256x128 single-port SRAMs (`u_field_src`, `u_field_p0`, `u_field_p1`,
                                      `u_field_intra`), each a circular buffer allocated and freed word by word, with
                                      a two-word staging register per field
`quant_params`  `u_quant_params`      DC and AC quantizer, reciprocal and quantizer context from qindex, once per block
`sample_bus`    `u_sample_bus`        reads one word of each field every four cycles, unpacks two samples of every
                                      field per cycle and carries them east, one register stage per lane column
`blend`         `u_blend0..3`         one per lane column; forms the candidate's prediction in 4 cycles
`lane_feed`     `u_lane_feed0..3`     feed registers directly above each lane; header beats, then source and
                                      prediction sample pairs with the source delayed to match the blend
`dispatch`      `u_dispatch`          groups of four candidates, started back to back; record credits; `load` and
                                      `parked`; clock gating of each blend column
`rd_select`     `u_rd_select`         two holding registers per lane and one time-shared multiplier and comparator for
                                      J = lambda x rate + distortion x 2^16; keeps each block's best candidate
`out_port`      `u_out_port`          record FIFO of 16 entries and the east register slice
`top_ring_node` `u_ring_node`         hop 0 of the register ring, CONTROL and STATUS, and the crossing of `load`
                                      to `clk`
`reset_sync`    `u_reset_sync`,       two-flip-flop synchronizers of `rst_n` and `ring_rst_n`
                `u_ring_reset_sync`
=============== ===================== ================================================================================

Field store. A field SRAM word holds eight 10-bit samples in its low 80 bits, so a W x H block takes W x H /
8 words of each field (8 for 8x8, 128 for 32x32). Each SRAM is a 256-word circular buffer. A block's words
follow on from the previous block's, and each word is freed as soon as the block's last group has read it,
so the next block loads into the space as it is freed. Reads for the lanes take one word per field every
four cycles and always win. A sample beat carries four samples of one field, so a field receives at most one
word every two beats, and each write waits in its field's two-word staging register for a cycle without a
read. The reads and writes of one SRAM take at most 1/4 + 1/2 = 3/4 of the cycles, and a word waits at most
one cycle for a read while the next word is being filled, so two staging words are enough. This is the
single-port staging pattern of the paper "A VLSI Architecture for Variable Block Size Motion Estimation in
H.264/AVC with Low Cost Memory Organization" (IEICE Transactions on Fundamentals, December 2006), section 4.
`in_ready` falls for a sample beat only when its field's staging register is full and the SRAM has no free
word. A block is ready for its first group once all its words of all four fields are written.

Dispatch. `dispatch` takes the oldest ready block while `load` is 0 and starts `quant_params` for it early.
Candidate 4g + k of the block goes to lane k in group g, and lanes beyond the count stay parked in the last
group. A group is two header beats followed by W x H / 2 data beats, and the header beats of the next group
follow the last data beat of the previous one without a gap. A group starts only when the record FIFO has
room for every record it can add (see Record FIFO and credits). With `load` set, dispatch stops at the next
block boundary and raises `parked` when no started block has groups left and every record has left its lane.

Sample bus and blend. The sample bus has one register stage per lane column, so lane k runs k cycles behind
lane 0, and every blend column and feed register set sees the same timing relative to its lane. Each `blend`
has a latency of exactly 4 cycles and no back-pressure, and the source samples are delayed by the same 4
cycles in `lane_feed`. The clock of a blend column is gated while its lane is parked.

RD selection. The lanes finish a group at different cycles, because their last tiles end differently and lane
k is k cycles late, and two or more records can arrive in the same cycle. One multiplier and comparator serve
the lanes in candidate order, the time-shared comparator pattern of the same paper, section 3.3, and each lane
has two holding registers in front of `rd_select`. A lane can run a whole group ahead of that order. When the
last group of a 32-wide block leaves lanes parked and a narrower block follows without a gap, the lanes that
priced the wide candidates still transform its last strip for 64 cycles, while the parked lanes start the new
group with an empty transform. Their records then arrive up to about 48 cycles before those of the busy lanes,
longer than an 8x8 group. Two registers are enough, because a lane's record is taken before its next record
but one arrives. Every record ahead of it in candidate order leaves its lane within 96 cycles of lane 0's
`feed_last` of the record's group, plus 3 cycles for lane 3 (see Record latency). The lane's next record but
one belongs to a group at least two groups (68 cycles) later and takes at least 46 cycles after its own
`feed_last` (an 8x8 candidate whose transform is free, as in the lane testbench's stream run), so it arrives
at least 114 cycles after that `feed_last`. The 15 cycles between cover the edge register and the selection of
four records and a block's pause. With `COEFFS_PER_CYCLE` = 1 the figures are 160 cycles, two groups of 66
cycles and a least latency of 60 cycles, which leave 29 cycles. `rd_select` asserts in every simulation that
no record finds both registers full. J needs a 16 x 22 bit product and fits 43 bits, as the interface chapter
states.

Lane
----

============== ================================== ==============================================================
unit           instance                           function
============== ================================== ==============================================================
`feed_in`      `u_feed_in`                        north port registers on the port clock; header decode;
                                                  residual = source minus prediction (11 bits signed)
`resid_buf`    `u_resid_buf` (`u_resid_buf0`,     two 128x64 two-clock register files; a word holds one tile
               `u_resid_buf1`)                    row of four residuals; raster rows are reordered into tiles
`fdct4x4`      `u_fdct4x4`                        4x4 forward DCT, columns then rows, two coefficients per
                                                  cycle, each tile emitted in reverse scan order
`quantizer`    `u_quantizer`                      level, dequantized value and squared error; distortion sum
`pricer`       `u_pricer`                         streaming rate of each coefficient pair as it leaves the
                                                  quantizer; skip and end-of-block terms at each tile end
`cost_tables`  `u_cost_tables` (`u_cost_copy0`,   two 256x64 single-port SRAMs with the same base cost words,
               `u_cost_copy1`)                    and a register table of range, end-of-block, skip and DC sign
                                                  costs
`record`       `u_record`                         56-bit record: tag, rate and distortion
`ring_node`    `u_ring_node`                      ring stage, packet decode, LANESTAT, table write crossing
`clock_gate`   `u_clock_gate`, `u_port_gate`      root gate of the pipeline, and its always-enabled twin for
                                                  the port registers
============== ================================== ==============================================================

Residual buffer. A tile row of four residuals takes one 64-bit word. A strip of four block rows takes W
words, and strip s goes to buffer s mod 2, so each buffer holds four strips of 32 words and the pair holds
eight strips, one whole 32x32 block. A strip is transformed tile by tile, from left to right, once its four
rows are written. The front end can therefore start the next candidate while the back end finishes the last
strips of the previous one, and the lane never stalls the feed. At two samples per cycle the buffer being
filled is written one word every two cycles, and the transform reads four words a tile on the other port.

Transform and quantizer. The transform emits a tile as the pairs of scan index (15, 14), (13, 12) and so on
down to (1, 0), the first of each pair being the higher scan index. A tile takes 8 cycles at
`COEFFS_PER_CYCLE` = 2 and 16 at 1. The quantizer follows at the same rate and accumulates the distortion.

Pricer. AV1 codes a tile's coefficients in reverse scan order, and every neighbour that a coefficient's
contexts use comes later in scan order, so the pricer prices each pair as it leaves the quantizer, with no
tile buffer. It keeps the tile's levels produced so far (min(L, 15), 4 bits each). The first nonzero level
met is the end of block, and zeros before it cost nothing. Both contexts of a pair settle in one cycle, the
second depending on the level of the first. Copy 0 of the cost table serves the first coefficient of a pair
and copy 1 the second, each with one read per cycle at address qctx x 64 + ctx. The skip and end-of-block
costs are added when the tile ends.

Clock gates. `u_clock_gate` clocks the residual buffers, transform, quantizer, pricer, cost tables and the
record accumulation. `u_port_gate` is the same cell with its enable tied high, at the same depth, and clocks
`feed_in`, the record output register, the clk side of the table write crossing, the reset register and the
gate's enable logic. The enable comes from flip-flops and is high in reset, while the lane holds a candidate
(from its first registered feed beat to its record), and for the cycles of a table write. Behind
`u_port_gate`, the registers that hold data rather than state have gates of their own: the feed beat
registers open on `feed_valid`, each candidate slot's parameters on its own header beat, the residual
registers behind a valid beat, the record output register on the record, and the table write register on
an accepted write. Behind `u_clock_gate`, the register cost table (`range_cost`, `eob_cost`, `skip_cost` and
`dcsign_cost`, 1,088 registers) is clocked only on a table write with address bit 8 set, and in the
transform each stored row of `tile_rows` opens on `row_valid` with that row's index, each column of
`transposed` on `stage[3 + j]` and each row of `coefficients` on `stage[10 + m]`. These registers have no
hold multiplexer, so an enable stuck high corrupts them and shows in the records. Every register gate takes
`scan_en` on its test enable.

Each SRAM port has a gate of its own in its wrapper (`sram_sp_256x64`, `sram_sp_256x128` and both ports of
`rf_2c_128x64`), opened by that port's enable, which also stays on the macro's enable pin. The gate stands
where the macro's own clock buffer stood, so the macro keeps its place on the tree. Its test enable is tied
low. No chain passes through a macro and scan observes no macro contents, so in `shift` a macro is clocked
only on the cycles on which its enable, driven by shifting registers, happens to be high. The enable paths
into these gates are timed in `shift` against the 10 ns shift clock.

Throughput
----------

A group of four candidates of a W x H block takes 2 + W x H / 2 cycles (two header beats and one sample pair
per cycle) and prices 4 x W x H candidate samples. A block of 16 candidates takes four groups, so the
evaluator prices 16 x W x H / (4 x (2 + W x H / 2)) = 8 x W x H / (W x H + 4) samples per cycle.

===================== ============== =============== =============== =====================
size                  W x H          cycles a group  cycles a block  samples per cycle
===================== ============== =============== =============== =====================
8x8                   64             34              136             7.529
8x16, 16x8            128            66              264             7.758
8x32, 32x8, 16x16     256            130             520             7.877
16x32, 32x16          512            258             1032            7.938
32x32                 1024           514             2056            7.969
===================== ============== =============== =============== =====================

4K60 at 16 candidate passes per pixel needs 3840 x 2160 x 60 x 16 = 7.963 x 10^9 samples per second, which
is 7.963 x 10^9 / 1.1 x 10^9 = 7.239 samples per cycle. The lanes' ideal rate is 8, so block and candidate
turnarounds may cost at most 1 - 7.239 / 8 = 9.5% of the cycles. The header beats cost 5.9% at 8x8, so every
size meets the need with 8x8 the closest at 4.0% above it. The throughput is measured by the top testbench's
workload run as `samples_per_kcycle`, the candidate samples whose records left per 1,000 cycles between the
first and the last block winner, on a stream of mixed sizes with 16 candidates a block. The goal is 7,239.

Candidate counts. A block of n candidates takes ceil(n / 4) groups, so counts that are not a multiple of
four leave lanes parked in the last group, and the pricing rate falls to n / (4 x ceil(n / 4)) of the table
above. A block also needs W x H + 1 + n input beats, and at one beat per cycle blocks of eight or fewer
candidates are limited by the input rather than by the lanes. A 16x16 block takes the larger of the two
times:

======= ======= ======= ================ =============== =====================
count   groups  fill    pricing cycles   input cycles    samples per cycle
======= ======= ======= ================ =============== =====================
1       1       25%     130              258             0.992
4       1       100%    130              261             3.923
8       2       100%    260              265             7.728
13      4       81%     520              270             6.400
14      4       88%     520              271             6.892
15      4       94%     520              272             7.385
16      4       100%    520              273             7.877
17      5       85%     650              274             6.695
18      5       90%     650              275             7.089
32      8       100%    1040             289             7.877
======= ======= ======= ================ =============== =====================

Blocks alternating 14 and 18 candidates (16 on average) fill 32 of 36 group slots and reach about 7.0
samples per cycle at 16x16. Filling a group across blocks would need a second sample stream and twice the
field SRAM reads, so lock-step groups are kept. The requirement's 16 passes per pixel fill every group. The
testbench's counts run reports its figure, which is not held to the goal.

1.25 GHz grade. The per-cycle figures above stay, and the need falls to 7.963 x 10^9 / 1.25 x 10^9 = 6.370
samples per cycle. Blocks alternating 14 and 18 candidates then give 7.0 x 1.25 = 8.75 x 10^9 samples per
second at 16x16, against 7.7 x 10^9 at 1.1 GHz. From the count table's rule, at 16x16 and larger every
count from 7 up reaches the need except 9, whose three groups are 75% full. At 8x16 count 13 misses too, and
at 8x8 counts 7, 10 and 13. Counts of 6 and fewer stay below the need at every size, since their groups are
mostly empty or the input limits them. These counts are the grade's residual.

Setting 1. With `COEFFS_PER_CYCLE` = 1 a group takes 2 + W x H cycles and the rate is 4 x W x H / (W x H +
2), from 3.879 at 8x8 to 3.992 at 32x32 samples per cycle. The need halves with the candidate passes, to 8
passes per pixel and 3.620 samples per cycle.

Input bandwidth and field store
-------------------------------

The west port takes one beat per cycle. A block of 16 candidates needs W x H + 17 beats and keeps the lanes
busy for 2 x W x H + 8 cycles, so loading uses 60% of the pricing time at 8x8 (81 of 136 cycles) and 51% at
32x32 (1,041 of 2,056). Loading therefore runs ahead of pricing until the descriptor queue, the candidate
FIFO or the field store is full.

Each field SRAM holds 256 words, two 32x32 blocks or 32 8x8 blocks. Because words are freed one at a time as
the last group reads them, a block that is loading can use the space of the block being priced as it is
freed, and small blocks never hold space sized for a 32x32 block.

The hardest case for the queue is a 32x32 block after a run of 8x8 blocks. The 32x32 block is ready only
after its 1,024 sample beats, which follow its descriptor and 16 candidate words, so it takes 1,041 input
cycles. An 8x8 block of 16 candidates keeps the lanes busy for 4 x 34 = 136 cycles, and the lanes stay busy
through the load only if they have 1,041 / 136 = 7.7 such blocks of work, so eight 8x8 blocks must be loaded
and waiting when it starts. The queue then holds those eight, the block in pricing and the 32x32 block, ten
blocks, and the 12 entries leave room for blocks of fewer candidates. Their field words (64 and 128 of each
field) fit the 256-word buffer.

The candidate FIFO of 128 words holds eight blocks of 16 candidates. Because the 32x32 block's 16 candidate
words enter it before the samples, it holds at that point seven waiting 8x8 blocks and at most the last
group of the block in pricing, 7 x 136 + 34 = 986 cycles of work against 1,024 cycles of sample beats. The
lanes can therefore idle for up to about 70 cycles once in such a sequence, so a 32x32 block followed by
eight 8x8 blocks gives 16 x 1,536 samples in about 3,144 + 72 cycles, 7.64 samples per cycle, still 5.6%
above the need. For blocks of fewer candidates the candidate FIFO holds more blocks, and the 12-entry queue
is the limit.

Record latency
--------------

A record must leave its lane within 12 cycles of the candidate's last quantized coefficient. The pricer
takes each pair as the quantizer produces it, so the last coefficient of the last tile passes through a
fixed path: one cycle for the pair's contexts, two for the cost word read (address register, SRAM read and
the read data register before any logic), two for the coefficient and tile sums with the skip and
end-of-block terms, and one for the record register, six cycles in all. That leaves six of the twelve as
margin. Nothing waits for a whole tile, so the bound holds at either setting of `COEFFS_PER_CYCLE`, and the
lane RTL asserts it on every candidate of every simulation.

At the pins the record leaves at most 96 cycles after the candidate's `feed_last` beat. The last strip can
be transformed only after its fourth row arrives with `feed_last`, and its W / 4 tiles take 8 cycles each,
so 2 x W cycles, and about 32 cycles cover the feed and residual registers, the buffer write and read, the
transform and quantizer stages and the record path above. The transform runs exactly at the feed rate, so
when a narrow candidate follows a 32-wide one without a gap, the wide one's last strip is still being
transformed and the narrow record waits behind it. The bound is therefore set by the widest block,
2 x 32 + 32 = 96 cycles. With `COEFFS_PER_CYCLE` = 1 a tile takes 16 cycles and the bound is 160.

Record FIFO and credits
-----------------------

The lanes have no back-pressure, so every record of a started group must have a place in the record FIFO.
`dispatch` keeps a credit count of free FIFO entries less the records promised to running groups. A group
takes four credits, or the number of its candidates, and the last group of a block takes one more for the
winner record, so at most five, and a credit comes back in the cycle after a record leaves the FIFO for
the east port's register slice. When
`out_ready` is held low, at most four groups of four (16 records) start after the stall begins, fewer when a
block's last group needs five, and the lanes then stop at a group boundary. No record is lost, however long
the stall. With `out_ready` high the port drains one record per cycle, at most five per group of at least 34
cycles, so the credits never stop the lanes.

Cost tables and table loading
-----------------------------

Each lane holds the base cost words twice, in `u_cost_copy0` and `u_cost_copy1` (256 words of four 16-bit
costs, addressed by qctx x 64 + ctx), and a register table of 48 base range costs, 16 end-of-block costs,
two skip costs and two DC sign costs. Firmware writes them over the register ring, normally by broadcast
writes that reach every lane, and a base cost write goes to both copies at the same address.

A write is held in the lane node's write register on `ring_clk` and crosses to `clk` by a four-phase request
and acknowledge handshake through two-flip-flop synchronizers. The clk side of the crossing is on the lane's
ungated port clock, and a pending write opens the pipeline's clock gate for the cycles of that write, so
parked lanes take writes. The clk side performs a write only while the lane holds no candidate, so a write
never meets a pricer read. A handshake takes about six `ring_clk` and six `clk` cycles (about 36 ns), less
than the 60 ns between packets (11 bytes and an idle cycle), so a parked lane never drops a write. A full
table load is 324 writes, about 19.4 us. A write that finds the write register still full is dropped and
sets the sticky overrun bit in LANESTAT.

Tables change only while the lanes are parked. The effective `load` bit lives in the `clk` domain. It is set
by the core reset, changed only by completed CONTROL writes, and kept by a ring reset. With `load` set,
dispatch finishes every block whose first group has started and starts no other, and STATUS.parked rises
when no started block has groups left and every record has left its lane. Parked is thus an acknowledgement
of `load` and cannot rise in the middle of a block, even when dispatch waits for record credits. Firmware
sets `load`, polls `parked`, writes the tables, checks LANESTAT in each lane and clears `load`. Every
candidate of a block is priced with one table version, and the first block priced with the new tables is the
oldest block whose first group had not started when `load` was set. The interface chapter gives the
registers and the exact rules.

Resets
------

`rst_n` and `ring_rst_n` are each synchronized in the top by two flip-flops, for assertion as well as
release, and every functional register uses a synchronous reset because the kit's scan flip-flop has no
asynchronous reset. The ports (`in_ready`, `out_valid`, `ring_out_valid`) and the internal reset are taken
from that one synchronized output, so nothing falls asynchronously into a running neighbour. The top sends
each lane a registered copy of the core reset, so all lanes leave it in the same cycle, and the ring reset
straight from its synchronizer, so that a packet sent in the first `ring_clk` cycle after the ring reset
finds every lane node out of reset. Each lane registers both once more at its edge before they fan out.
Every clock gate in front of registers with a reset is held open while its domain's reset is asserted, so
the synchronous reset reaches parked logic. The other gates clock only storage and data stages, which have
no reset and are read only under a valid bit that does.

A reset must be held for at least 8 cycles of its clock, with the clock running. The core reset reaches a
gated lane register through the two synchronizer stages, the top's copy and the lane's edge register, and
the register's clock gate opens one cycle after its enable register sees the reset, so 8 cycles give every
register several edges in reset with margin.

=============== =========================================================================================
reset           effect when asserted alone
=============== =========================================================================================
`rst_n`         empties the input port, descriptor queue, field store, dispatch, lanes, holding
                registers and record FIFO, and sets `load`; records of blocks in progress are lost; cost
                tables and ring registers keep their values; a table write held in a lane node and a
                CONTROL write in flight complete after release; firmware clears `load` afterwards
`ring_rst_n`    empties every ring node's packet state and write register and clears the overrun bits; a
                table write already taken by the clk side, or a CONTROL write already taken by the core,
                completes and any other is lost; pricing goes on and `load` keeps its value
=============== =========================================================================================

The interface chapter gives the exact window in which `in_ready`, `out_valid` and `ring_out_valid` are low
around each reset.

Floorplan
---------

Lane. The lane is a rectangle twice as tall as wide, at 54% utilization, with signals on M1 to M6. Its four
macros take

=========================== ========= ================ ===============
macro                       count     size (um)        area (um2)
=========================== ========= ================ ===============
`fakeregfile_128x64`        2         8.36 x 33.6      561.8
`fakeram_256x64`            2         16.72 x 42       1,404.5
total                                                  1,966.3
=========================== ========= ================ ===============

The core area is (cell area + 1,966.3 um2) / 0.54, and the width is the square root of half of it. The cell
area is taken from the first synthesis (see runs/). The plan's estimate of 25,000 cells at about 0.14 um2
each gives 3,500 um2 of cells, a core of 10,120 um2 and an outline of about 71 x 142 um. The residual
buffers sit along the upper west and east edges and the cost table SRAMs along the lower ones, flush with
the edges and with their pins facing the centre, which leaves a channel of 71 - 2 x 16.72 = 37.6 um between
the lower SRAMs for the datapath. The datapath runs down the centre from `feed_in` to `pricer`, and the
record climbs back to the north pins. The north edge carries 134 pins (48 feed, 57 record, 4 clock and
reset, 25 scan) on 71 um, and the ring pins sit on the west and east edges.

Release 1.4's clock gates took the hold multiplexers of 1,748 lane registers out of the netlist, and the
first outline (71.28 x 142.56 um) then held only 51.5% of cells and macros at 1.1 GHz. The outline was
derived again from release 1.4's netlist by the same rule, with one outline for both grades. The height
stays a multiple of 2.16 um, the common step of the rows (0.27 um) and the M4 tracks (0.048 um), so that the
register files flush with the north edge keep their pins on tracks, and the width is half the height. Two
outlines lie near 54%. Both were placed and globally routed at both grades (runs/signoff-8.rst).

================ ================== ================== ============== =========================
outline (um)     synthesized        placed             overflow       setup at global route
================ ================== ================== ============== =========================
71.28 x 142.56   51.5% / 52.2%      56.7% / 57.4%      0              release 1.4, not rerun
70.20 x 140.40   53.1% / 53.8%      58.5% / 59.2%      0 / 0          +9.3 / +12.9 ps
69.12 x 138.24   54.8% / 55.5%      60.3% / 61.0%      0 / 0          +13.4 / +15.7 ps
================ ================== ================== ============== =========================

The figures are for 1.1 GHz / 1.25 GHz. Placed utilization counts the cells that placement adds for
electrical repair, timing and spares, and the project bounds it at 60% to leave room for the clock tree,
hold cells and later changes. The smaller outline routes as well but places the lane over that bound at
both grades, so the lane is 70.20 x 140.40 um (9,856 um2). Its pins keep their edges, layers and places
along each edge, and the table was refitted to the new edges by scripts/pin_table.py.

The lane's pins are its contract with the top, so they stand in a committed table (flow/rdo_lane/pins.csv),
from which the floorplan places them at both grades, and the grid is cut around their tracks rather than the
pins placed around the straps. In front of the pins the lane keeps a band clear of its own wiring, as deep
as the 1.0 um of edge detail that its abstract draws: M4 to M6 along the north edge, and M3 to M5 along the
ring pins' stretch of the west and east edges. On a pin's own layer each pin keeps a slot of its track
widened by 72 nm on either side, the spacing that M4 and M5 ask beside a shape wider than 25 nm, so each
pin's wire leaves it straight through the band. The abstract is drawn exactly, and then holds nothing in the
band but the pins and their stubs. The top's wires end on the pins, and the end-of-line keep-out of each such
end (48 nm ahead on M4 and M5) finds no corner of a lane shape, which a lane wire that turned to another
layer within the band would give (runs/signoff-6.rst).

Top. The top is about 390 x 190 um, with signals on M1 to M7 and M8 and M9 reserved for power. The four
lanes stand in a row along the south edge, lane 0 at the west, all in the same orientation and at most 12 um
apart, which takes 4 x 71 + 3 x 12 = 320 um. The four field SRAMs (`fakeram_256x128`, 16.72 x 84 um) form a
2x2 block of 33.4 x 168 um at the west end beside lane 0. The west column's pins face the input channel at
the west edge and the east column's pins face the start of the sample bus. A band about 40 um tall above the
lanes carries the sample bus, the blend column and feed register set of each lane, the record path east to
`rd_select` and the output port at the east edge. The height is therefore 142 + 40 = 182 um and margins, and
the width is the 320 um of lanes, the 33.4 um SRAM block, the input channel west of it and the output port,
about 390 um. The feed and record registers of each column are placed by region at the same offset from
their lane, so the four lanes see the same top-side paths. Input arrives on the west edge, and lane 3 is
nearly the die's width away. The sample bus covers one lane pitch of 71 + 12 = 83 um per register stage, so
one lane budget holds at every position.

The top's outline follows the lane row. With lanes of 70.20 x 140.40 um at a pitch of 81.216 um, 11.016 um
apart, the top is 389.88 x 188.46 um (396.144 x 190.62 um with the 71.28 um lanes of releases 1.0 to 1.3).
The band above the lanes is 40 um tall. The top's own placed cells (about 5,970 um2 at 1.1 GHz and 5,990 um2
at 1.25 GHz) fill 21.0% and 21.1% of the area that its macros leave (so-24 and so-23). The column regions are
sized for 40% density by their own cells. At global placement the placer reports the record regions filled
to 37.9% of their free area at both grades, the blend regions to 39.2 to 39.7% at 1.1 GHz and 38.4 to 38.8%
at 1.25 GHz, and the feed regions to 67.3 to 67.4% (build/orford_rdo/logs/place.log and
build/g1250/orford_rdo/logs/place.log).

Top size. The top synthesizes to 24,689 cells at 1.1 GHz and 24,873 at 1.25 GHz (so-24 and so-23), against an
early estimate of 16,000. Storage sets the size: the 12 block descriptors, the 128-word candidate FIFO, the
16-entry record FIFO, the field staging and SRAM port registers, the registered SRAM words and the record edge
and two holding registers of each lane come to about 7,200 bits, at the queue depths that the throughput
derivation needs. Each stored bit is a flip-flop behind a clock gate, with no hold multiplexer. The first
synthesis, with a multiplexer in front of every stored bit and no gates, gave 35,424 cells
(runs/synthesis-1.rst).

Spare cells. Both levels carry spare cells, so that a late change can be built in the metal layers alone
and the base layers' masks kept. The cells are grouped in clusters. A cluster holds the gates from which
the logic of a typical small change is built: two each of INVx1, BUFx2, NAND2x1 and NOR2x1, one each of
AOI21x1, OAI21x1, XOR2x1 and XNOR2x1, and two DFFHQNx1, with one TIELOx1 and one TIEHIx1. The logic cells
are of the low Vt, which is the base's main flavour, and a change that needs speed can swap a used spare
to another flavour of the same footprint. One cluster goes into each square tile of free rows (24 um in the
lane, 30 um in the top), at the free row point nearest the tile's centre, and a double cluster (twice the
cells, one pair of tie cells) goes beside each unit where late changes are most likely. Those are the ring
node, `record` and `pricer` in the lane, and the ring node, `dispatch`, `u_out_port` and `rd_select` in
the top.

============ ========= ======= ======= ============== ============== =========== ==============
level        clusters  double  cells   share of cells area (um2)     share of    farthest point
                       ones                                           cell area   (bound), um
============ ========= ======= ======= ============== ============== =========== ==============
`rdo_lane`   21        3       378     1.6%           43.83          1.1%        18.3 (24)
`orford_rdo` 75        4       1,256   3.2%           144.78         2.2%        25.2 (30)
============ ========= ======= ======= ============== ============== =========== ==============

The bound is the distance from any free row point of the core to the nearest cluster, and the tile size
sets it: half a tile's diagonal is 17 um in the lane and 21 um in the top, and a cluster that the macros'
halos or the blockages push off its tile's centre adds the rest. The shares are of the placed standard
cells that sign-off counts (23,753 and 39,758) and of their area (3,923.4 and 6,457.8 um2). The figures of
this table are those of so-24 at 1.1 GHz (`make check-spares` and sign-off's figures). At 1.25 GHz (so-23)
the spares are the same in number and area, the farthest points lie at 18.1 and 25.0 um, and the lane's
share of cells is 1.5% of its 24,433 placed cells.

The spares are added by `add_spares` in the placement stage of each level, after global placement and the
scan stitching and before the placement's repair and detailed placement, so that they take free rows
without moving the placed logic and are legalized with it. Every input of a cluster is tied to the
cluster's TIELOx1, and every output is left open. The logic cells and the tie nets are dont_touch, so that
repair and the router leave them as they are. The flip-flops are not dont_touch, because the clock tree
builder stops on a dont_touch register. They have their clock pin tied low, so the tree leaves them out,
and they are not scan cells, so they join no chain. The sign-off configuration needs no entry for them.

Port budgets
------------

=========================================== ========== ======================= ===================
ports                                       clock      budget outside          left inside
=========================================== ========== ======================= ===================
inputs `in_valid`, `in_data`, `out_ready`   `clk`      input delay 410 ps      469 ps less setup
outputs `in_ready`, `out_valid`, `out_data` `clk`      output delay 365 ps     514 ps
ring inputs and outputs                     `ring_clk` 2.5 ns each way         2.5 ns
=========================================== ========== ======================= ===================

The west and east budgets apply to every input and output of those interfaces, `in_ready` and `out_ready`
included, and count from the mean clock arrival at the registers. The inside figure is the 909 ps period
less the budget and the 30 ps setup uncertainty, from the pin to a register's setup for an input and from
the clock to the pin for an output. At 1.25 GHz the port delays stay as they are, so the inside figures
fall to 360 ps less setup and 405 ps. The register slices of `in_port` and `out_port` therefore sit at their
edges, and `in_ready` and `out_valid` come from registers, gated only by the synchronized reset.

Lane budgets. One constraint set serves all four lane positions. The first set (v1) is in
constraints/rdo_lane.budget_v1.tcl and is derived from the floorplan. The top's feed registers sit directly
above each lane in the band, so a feed bit arrives after a register's clock-to-output (about 70 ps at SS),
up to 40 um of wire (about 50 ps) and an input buffer (about 30 ps). The budget lets it arrive by 40% of the
period (364 ps), which leaves more than 200 ps for a longer route at any position, and the lane's north port
registers catch it with the rest of the cycle. A record bit crosses the same band to the top's record
register, so it must leave the lane by half the period (455 ps), and the top keeps the other half for the
wire, derate and uncertainty. The lane's resets come from top registers and are budgeted like the feed, and
the ring ports take half the ring period each way. The set was revised once (v2,
constraints/rdo_lane.budget_v2.tcl) from flat timing of the assembled design with extracted parasitics.

Second set. The gated lane and top were laid out under v1 and timed flat (flat-5 in runs/budget-v2.rst).
For each port line the top's need and the lane's need were taken at the worst of the four positions. For an
input the top's need is the arrival at the lane pin after the mean clock arrival, and the lane's need is the
time from the pin to its register's setup, uncertainty included. For an output the lane's need is the
departure after the mean clock arrival, and the top's need is the rest of the path to its register. The
budget then splits what is left between the two sides.

============== ========== ========= ========= ============= ============= =========== ===========
ports          clock      v1        top need  lane need     v2            top margin  lane margin
============== ========== ========= ========= ============= ============= =========== ===========
`feed_*`       `clk`      in 40%    269 ps    314 ps        in 45%        140 ps      186 ps
`rst_n`        `clk`      in 40%    316 ps    245 ps        in 45%        93 ps       255 ps
`rec_*`        `clk`      out 50%   345 ps    194 ps        out 42%       182 ps      188 ps
`ring_in_*`    `ring_clk` in 50%    287 ps    482 ps        in 25%        963 ps      3,268 ps
`ring_rst_n`   `ring_clk` in 50%    668 ps    206 ps        in 25%        582 ps      3,544 ps
`ring_out_*`   `ring_clk` out 50%   514 ps    248 ps        out 20%       986 ps      752 ps
============== ========== ========= ========= ============= ============= =========== ===========

A share is the arrival (in) or departure (out) as a share of the clock's period, counted from the mean
clock arrival at the lane's registers, and the scan ends take the share of their chain's clock. The top's
need for a ring output is its path to the top's `ring_out_*` port, whose own budget is 2.5 ns, and for
`ring_in_*` at lane 0 its path from the top's ring node. Between two lanes the ring output drives the next
lane's input with no top cell between them, so the 5% of the ring period between the output's departure
and the input's arrival is the wire's.

Under v1 the record's top share had missed by 65 to 156 ps at every position (flat-2, on the layouts
before clock gating), because `rec_valid` reached 60 register enables through about 360 ps of repair
buffers. The cause was in the top: each lane's record is now registered at the top's edge, so `rec_valid`
drives one register, and the record's top need fell to 345 ps, which the budget meets without moving time
from the lane. Lane 3's ring outputs had left the top no share, since the lane's 50% and the top port's
2.5 ns filled the ring period. The ring outputs come from registers and need 248 ps, so v2 gives them 20%.

1.25 GHz set. The grade's lane and top were first laid out under v2's shares at 0.800 ns and timed flat
(flat-11 in runs/g1250-1.rst), and the needs were taken as for v2. The ring clock is the same in both grades,
so its lines keep v2's shares. At the `clk` lines the shares split what is left within 60 ps of even, so the
set keeps them too (constraints/rdo_lane.budget_g1250.tcl).

============== ========== ========= ========= ============= ============= =========== ===========
ports          clock      v2        top need  lane need     1.25 GHz set  top margin  lane margin
============== ========== ========= ========= ============= ============= =========== ===========
`feed_*`       `clk`      in 45%    227 ps    302 ps        in 45%        133 ps      138 ps
`rst_n`        `clk`      in 45%    240 ps    263 ps        in 45%        120 ps      177 ps
`rec_*`        `clk`      out 42%   307 ps    187 ps        out 42%       157 ps      149 ps
`ring_in_*`    `ring_clk` in 25%    1,002 ps  442 ps        in 25%        248 ps      3,308 ps
`ring_rst_n`   `ring_clk` in 25%    549 ps    177 ps        in 25%        701 ps      3,573 ps
`ring_out_*`   `ring_clk` out 20%   3,752 ps  150 ps        out 20%       248 ps      851 ps
============== ========== ========= ========= ============= ============= =========== ===========

The lane and the top were then laid out again under v2 with the same RTL, and flat timing passed with
every lane port timed (flat-8, and flat-9 on the layouts of the sign-off run so-5). Each cell below gives
the worst setup and hold slack at the lane's pins of that port line in ps, with the top's and the lane's
margins against the budget in brackets. Between two lanes the top's margin is the gap between the driving
lane's departure and the receiving lane's arrival.

.. list-table:: Lane ports under v1, on the gated layouts built under v1 (flat-5)
   :header-rows: 1

   * - ports
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - `feed_*`
     - 353.9 / 86.5 (95, 236)
     - 391.8 / 86.8 (142, 235)
     - 403.4 / 93.4 (151, 232)
     - 404.5 / 89.0 (155, 237)
   * - `rst_n`
     - 353.9 / 137.8 (48, 306)
     - 497.2 / 82.4 (188, 309)
     - 507.2 / 77.9 (206, 301)
     - 477.7 / 93.9 (175, 302)
   * - `rec_*`
     - 380.7 / 42.4 (110, 266)
     - 438.6 / 45.4 (148, 266)
     - 394.4 / 41.1 (113, 265)
     - 442.6 / 32.9 (166, 260)
   * - `ring_in_*`
     - 4259.7 / 111.9 (2213, 2018)
     - 4288.5 / 94.7 (-22, 2028)
     - 4324.3 / 84.3 (9, 2033)
     - 4312.6 / 84.9 (-3, 2033)
   * - `ring_rst_n`
     - 4582.8 / 107.9 (2280, 2302)
     - 4406.3 / 177.5 (2110, 2296)
     - 4266.7 / 234.8 (1972, 2294)
     - 4130.9 / 288.7 (1832, 2299)
   * - `ring_out_*`
     - 4288.5 / 94.7 (-22, 2252)
     - 4324.3 / 84.3 (9, 2253)
     - 4312.6 / 84.9 (-3, 2253)
     - 1764.6 / 138.8 (-514, 2254)
   * - `scan_in*`
     - 103.8 / 25.0
     - 107.5 / 25.8
     - 102.5 / 30.6
     - 105.6 / 31.3
   * - `scan_out*`
     - 104.4 / 84.5
     - 128.7 / 69.7
     - 129.2 / 77.6
     - 142.8 / 82.2

.. list-table:: Lane ports under v2, on the layouts of the sign-off run so-5 (flat-9)
   :header-rows: 1

   * - ports
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - `feed_*`
     - 389.9 / 93.2 (179, 192)
     - 375.1 / 98.8 (172, 193)
     - 381.1 / 84.2 (189, 190)
     - 392.5 / 86.5 (191, 190)
   * - `rst_n`
     - 491.7 / 88.2 (250, 242)
     - 467.6 / 89.4 (237, 231)
     - 509.2 / 76.1 (267, 242)
     - 527.7 / 72.2 (286, 242)
   * - `rec_*`
     - 306.1 / 78.4 (46, 225)
     - 390.2 / 41.5 (148, 220)
     - 341.0 / 37.7 (84, 227)
     - 350.0 / 34.3 (96, 229)
   * - `ring_in_*`
     - 4221.6 / 140.4 (877, 3299)
     - 4423.8 / 61.6 (251, 3301)
     - 4417.8 / 61.3 (252, 3294)
     - 4420.1 / 58.6 (247, 3302)
   * - `ring_rst_n`
     - 4597.9 / 94.0 (1044, 3553)
     - 4339.8 / 206.4 (788, 3552)
     - 4184.1 / 274.8 (639, 3545)
     - 4044.8 / 333.6 (500, 3545)
   * - `ring_out_*`
     - 4423.8 / 61.6 (251, 850)
     - 4417.8 / 61.3 (252, 850)
     - 4420.1 / 58.6 (247, 850)
     - 1789.0 / 104.7 (922, 848)
   * - `scan_in*`
     - 89.0 / 28.8
     - 91.9 / 37.0
     - 122.4 / 19.3
     - 112.9 / 20.4
   * - `scan_out*`
     - 137.8 / 85.6
     - 118.0 / 55.2
     - 100.8 / 70.4
     - 102.4 / 71.0


The 1.25 GHz grade's levels were laid out under its own set and timed flat on the layouts of the sign-off
run so-6 (flat-14): setup +14.5 ps and hold +4.6 ps, with every lane port timed. The margins moved from
those of flat-11 because the lanes' clock pins now sit behind a cell of their own (runs/hold-1.rst): the
record's top margin fell to 89 ps and the reset's to 98 ps.

.. list-table:: Lane ports under the 1.25 GHz set, on the layouts of sign-off run so-6 (flat-14)
   :header-rows: 1

   * - ports
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - `feed_*`
     - 335.7 / 56.3 (133, 142)
     - 331.2 / 50.7 (142, 141)
     - 351.0 / 48.1 (158, 153)
     - 343.6 / 50.9 (150, 153)
   * - `rst_n`
     - 323.8 / 99.2 (145, 178)
     - 423.2 / 56.1 (242, 181)
     - 359.7 / 88.2 (168, 191)
     - 289.7 / 119.6 (98, 192)
   * - `rec_*`
     - 291.2 / 12.8 (96, 160)
     - 276.9 / 26.3 (89, 156)
     - 365.0 / 18.8 (183, 155)
     - 346.8 / 19.1 (164, 158)
   * - `ring_in_*`
     - 4160.5 / 134.9 (850, 3311)
     - 4435.6 / 59.2 (250, 3315)
     - 4428.2 / 56.1 (250, 3308)
     - 4433.5 / 55.6 (248, 3315)
   * - `ring_rst_n`
     - 4605.3 / 90.6 (1030, 3575)
     - 4407.9 / 173.6 (831, 3577)
     - 4246.2 / 244.0 (671, 3576)
     - 4088.8 / 312.9 (510, 3578)
   * - `ring_out_*`
     - 4435.6 / 59.2 (250, 854)
     - 4428.2 / 56.1 (250, 854)
     - 4433.5 / 55.6 (248, 854)
     - 1832.0 / 98.2 (971, 850)
   * - `scan_in*`
     - 59.3 / 11.9
     - 52.6 / 15.2
     - 61.2 / 14.3
     - 61.1 / 14.0
   * - `scan_out*`
     - 60.7 / 66.1
     - 67.9 / 56.8
     - 59.9 / 54.3
     - 60.9 / 54.0

Clocks and gating
-----------------

`clk` enters at the north edge and is balanced to the four lane clock pins, the top's registers and the four
field SRAMs. The top's tree absorbs each lane's insertion delay from the lane's timing views. Inside the
lane the root gate and its always-enabled twin are the same cell at the same depth, so the port registers
and the pipeline see the same insertion delay, and the port registers stay within sign-off's window around
the mean clock arrival (5% of the period or 30 ps on ASAP7, 45 ps at 0.909 ns). Ungated port registers would
sit 38 to 61 ps ahead of the gated pipeline at SS.

The top gates each blend column while its lane is parked, and clocks its storage and data stages only
when they are written: each descriptor entry, each candidate word (behind a gate for each group of eight
words, so that an idle queue clocks only the 16 group gates), each staging half and SRAM port register of
the field store, each record FIFO entry, the spare and output registers of the east port, the record edge
and holding registers of each lane, the cost stages of `rd_select` behind their valid bits, the sample
bus stages while a beat is in them, and the header, source and feed registers of each column. The record
edge register of lane k opens while dispatch owes that lane a record, so `rec_valid` drives one register.
The clock tree balances the branches behind gates against the free ones. With all lanes parked and both
clocks running, what toggles is the clock tree up to the gates, the top's control registers, the lanes'
port control and the ring. Idle standard-cell power must stay at or below 15% of the workload's
standard-cell power, for the whole design (the top's own cells and four lanes), measured over the idle
stretch at the end of each level's workload run.

Power grid and IR drop
----------------------

The supplies are VDD and VSS. The lane's grid uses M1 and M2 rails with M5 and M6 straps 5.4 um apart, and
has its supply pins on M6. The top adds M7 straps, 5.4 um apart over the lanes and
10.8 um elsewhere, and an M8 and M9 mesh with straps 10.8 um apart on both layers, and is fed through bumps
50 um apart for each rail. Each bump is modelled as the set of points on the M9 straps under its pad rather than
as one point, because a single point per bump concentrates the current, and an estimate with single points
gave a drop of 2.8 to 3.6% at the top.

The drops of the two levels add, so the static IR drop limit of 3% per rail is shared between them, 1.0% for
the lane and 2.0% for the top. The first split, 0.5% and 2.5%, followed the estimate of 2.8 to 3.6% at the
top. At full load release 1.3's grids dropped 0.91% at the top and 0.35% and 0.51% in the lane at 1.1 and
1.25 GHz (runs/power-1.rst, fl-7 to fl-9), so the lane's SRAM-dense grid got the larger share. Sign-off adds
4 mW to each 256x128, 2.5 mW to each 256x64 and 2 mW to each 128x64 SRAM beyond what its Liberty states, so
each lane carries 2 x 2.5 + 2 x 2 = 9 mW of such macro power and the top 4 x 4 = 16 mW of its own.

IR drop is judged at full load, over the lanes' stream of feed beats and the top's stream of blocks. The
currents and budgets of each level at 0.7 V are these (full-load power of release 1.2's layouts, runs fl-1
to fl-4 in runs/power-1.rst):

=================== ================= ================= ===================== =====================
level               1.1 GHz           1.25 GHz          drop budget           where it is drawn
=================== ================= ================= ===================== =====================
lane                40.5 mW, 58 mA    45.0 mW, 64 mA    1.0%, 7.0 mV          SRAM centres, cells
top with four lanes 201.5 mW, 288 mA  222.9 mW, 318 mA  2.0%, 14.0 mV         lane centres, cells
sum, per rail                                           3%, 21.0 mV
=================== ================= ================= ===================== =====================

Of each lane's power about 27 mW is SRAM power, from the models' Liberty and the added figures above, so
these currents are estimates. Sign-off draws an SRAM's current at its centre and a lane's at the middle
of its M6 grid. Each SRAM of the lane therefore has its own M5 straps, 1.35 um apart across it from 1.45 um
past its west edge and clear of its pin edge, joined to its M4 supply pins and to the lane's M6 straps, so
that no point of an SRAM lies more than 0.7 um of M4 from a strap. Before release 1.4's final layouts the
straps started 1.5 um past the edge. The last strap across the west register file then stood 0.11 um from the
file's pin edge, and its M4 via pads came 34 nm from the wire ends on 14 of the file's pins, against M4's
spacing of 40 nm (runs/signoff-8.rst). The core straps stop 0.5 um from each SRAM, which leaves the rails
beside it their vias up. A row beside a cost table SRAM still runs up to 3 um of rail to the next core
strap. In release 1.3 the SRAM's clock buffer at the end of such a row was where the lane dropped most, 0.55%
at 1.1 GHz and 0.45% at 1.25 GHz (so-13 and so-14, runs/signoff-6.rst), while the top dropped 0.96% and
1.02% and the sum was 1.51% and 1.47% on the worst rail.

Release 1.5's layouts drop as below at full load (so-24 at 1.1 GHz, so-23 at 1.25 GHz). Each level's entry
is its worst rail, with the drop in mV at 0.7 V.

=================== ======================= ======================= ===========
level               1.1 GHz (so-24)         1.25 GHz (so-23)        budget
=================== ======================= ======================= ===========
lane                0.32% (VDD, 2.26 mV)    0.55% (VDD, 3.83 mV)    1.0%
top                 0.75% (VDD, 5.22 mV)    0.88% (VDD, 6.17 mV)    2.0%
sum                 1.07% (7.47 mV)         1.43% (10.01 mV)        3%
=================== ======================= ======================= ===========

The sum adds the two levels' worst rails (`make check-ir-sum`), so it bounds the drop of either rail. The
lane's worst point lies in the upper part of the lane, at a clock buffer of `u_feed_in` at 1.1 GHz and at a
hold cell at 1.25 GHz, rather than beside a cost table SRAM. The top's worst VDD point lies in the band just
above the lanes, at a clock buffer of lane 0's blend column at 1.1 GHz and of the sample bus between lanes 1
and 2 at 1.25 GHz.

At the top, sign-off draws each lane's current onto the middle of the lane's M6 grid, and two thirds of the
top's drop at full load lay in the M8 and M9 mesh between the bumps and the lanes (runs/power-1.rst). M8
carries no signal, so its straps are as dense as M9's, and the M7 straps over the lanes are twice as dense
as elsewhere, which reach the lanes' M6 straps at every crossing.

Power
-----

Power is taken at TT over each level's full-load window, with the lanes counted at their own runs' power
(`make power-breakdown`, scripts/power_breakdown.py, from sign-off's power runs). SRAM power rests on the
models' typical Liberty and the added figures of the limits, so it is an estimate. The table compares
release 1.3 (so-13) with release 1.5 (so-24) at 1.1 GHz. The top's columns are its own cells and SRAMs, and
the whole design counts four lanes.

============================== ======== ======== ======== ======== ======== ======== =======
release                             1.3                        1.5                          
class (mW)                         lane      top    whole     lane      top    whole  change
============================== ======== ======== ======== ======== ======== ======== =======
clock tree and gates               3.09     2.96    15.31     2.19     3.05    11.82  -22.8%
register clock pins                6.44     3.30    29.08     4.28     3.30    20.42  -29.8%
registers, the rest                1.34     1.46     6.83     1.44     1.48     7.24   +6.0%
combinational                      2.29     3.42    12.58     2.11     3.54    11.99   -4.7%
standard cells                    13.16    11.14    63.79    10.03    11.37    51.47  -19.3%
SRAMs, Liberty                    18.30    12.42    85.62     7.02     4.13    32.22  -62.4%
SRAMs, added in the limits         9.00    16.00    52.00     9.00    16.00    52.00   +0.0%
total                             40.47    39.55   201.41    26.05    31.50   135.69  -32.6%
============================== ======== ======== ======== ======== ======== ======== =======

At 1.25 GHz (release 1.3 so-14, release 1.5 so-23, by the same breakdown):

============================== ======== ======== ======== ======== ======== ======== =======
release                             1.3                        1.5                          
class (mW)                         lane      top    whole     lane      top    whole  change
============================== ======== ======== ======== ======== ======== ======== =======
clock tree and gates               3.79     3.28    18.44     2.87     3.36    14.85  -19.5%
register clock pins                7.27     3.75    32.83     4.84     3.74    23.08  -29.7%
registers, the rest                1.61     1.73     8.17     1.68     1.72     8.44   +3.3%
combinational                      2.72     3.44    14.32     2.57     4.06    14.33   +0.1%
standard cells                    15.38    12.19    73.72    11.96    12.88    60.70  -17.7%
SRAMs, Liberty                    20.73    14.04    96.96     7.91     4.64    36.26  -62.6%
SRAMs, added in the limits         9.00    16.00    52.00     9.00    16.00    52.00   +0.0%
total                             45.11    42.23   222.67    28.86    33.51   148.97  -33.1%
============================== ======== ======== ======== ======== ======== ======== =======

The whole design is four lanes and the top's own cells and SRAMs; its release 1.3 rows at 1.25 GHz are sums
of the rounded lane and top figures, so they may differ from sign-off's total in the last digit.

The target is standard-cell power at full load at least 10% below release 1.3's at each grade. The whole
design's standard cells draw 51.47 mW in so-24 against 63.79 mW in so-13 at 1.1 GHz (-19.3%), and 60.70 mW in
so-23 against 73.72 mW in so-14 at 1.25 GHz (-17.7%), so release 1.5 meets it at both grades.

Release 1.4's savings are its clock gates (Lane, Clock gates). The SRAMs' Liberty charges every clock edge
whatever the enable, so clocking each SRAM port only on its enabled cycles takes 53.4 mW off the models'
figure at 1.1 GHz (so-13 to so-24). A compiled SRAM draws little on a deselected edge, so on silicon that
part would be far smaller, and the target is set on standard cells alone. Among standard cells, from so-13
to so-24, the register cost table's gate saves 2.1 mW a lane and the transform's gates 1.0 mW, each with the
clock tree below it, and the lane's clock tree falls from 3.09 to 2.19 mW. runs/power-2.rst gives each
saving beside its estimate, as measured there on so-15.

In release 1.5 at 1.1 GHz (so-24) the lane's units draw, with their SRAMs, 9.2 mW in the cost tables, 7.7 mW
in the residual buffer, 4.0 mW in the transform, 3.1 mW in the quantizer and 1.4 mW in the pricer, as in
release 1.4's so-20. The clock tree is 478 cells in a lane (443 buffers, 35 gates) and 1,397 at the top
(1,132 buffers, 265 gates). Hold cells are 638 in a lane and 1,452 at the top. In the lane 3,063 registers
still sit behind the root gate alone, enabled through the whole window at full load. Of the top's 329
ungated registers, 313 change on fewer than one cycle in ten. Standard-cell leakage at TT is about 0.02 mW a
lane and 0.03 mW at the top, and each level's SRAMs leak a further 0.52 mW.

Savings left for a later release are ranked below by their estimate for the whole design at full load at
1.1 GHz. The estimates rest on so-15's breakdown, the earlier release 1.4 layout on the 71.28 um lane, and
were not made again from so-24's. A gate's estimate is the idle clock pin power of its registers times 1.5,
the ratio that the cost table's gate gave between its measured saving (2.07 mW a lane) and its registers'
clock pins (1.36 mW), since the tree below a gate stops too.

==== ============================================================ ======= ======== ==============================================
rank saving                                                       kind    estimate basis
==== ============================================================ ======= ======== ==============================================
1    gates for the quantizer's pipeline stages, opened by the      RTL     4.0 mW   `dequant5`, `product2` and four later groups
     stage's valid bit                                                              change on 1% to 17% of cycles, 0.67 mW of
                                                                                    idle clock pins a lane
2    gates for the transform's butterfly registers, opened by      RTL     2.7 mW   the registers of `u_row` and `u_column`
     the stage bits                                                                 change on 23% to 28% of cycles, 0.45 mW of
                                                                                    idle clock pins a lane
3    smaller clock trees (larger leaf clusters, fewer BUFx12f)    flow    1.8 mW   15% of the trees' 11.95 mW
4    operand isolation in the quantizer and the transform         RTL     0.8 mW   10% of the lanes' 8.5 mW of combinational
                                                                                    power; glitch power is not in these figures
5    clock gates for the top's ungated registers                   RTL     0.5 mW   0.34 mW of idle clock pins of the 301 that
                                                                                    change on fewer than one cycle in ten; no
                                                                                    synchronizer or reset copy may be gated
6    enable the record edge gates of `rd_select` on arrival        RTL     0.28 mW  224 registers clocked 98.6% of the window,
                                                                                    changing on 0.2% of cycles; it spends the
                                                                                    record ports' margin
7    swap LVT and SLVT cells with slack to RVT                     flow    0.10 mW  leakage of those cells over their RVT twins
                                                                                    at TT (0.020 mW a lane, 0.022 mW at the top);
                                                                                    far more at a hot corner
==== ============================================================ ======= ======== ==============================================

Scan
----

Scan flip-flops replace every functional register except the reset synchronizers. In release 1.2 the seven
registers of the drained status ECO were spare flip-flops off the chains (Drained status). Chains are stitched by placement within one
clock domain and are about 600 flip-flops long at most, so a chain shifts in 6 us at 100 MHz. A chain holds
registers of one clock only, so each domain needs its own chains. The first synthesis of the lane gave 5,419
registers on `clk` (runs/lane-p3.rst), which need ten chains of 600, and the lane has eleven on `clk` (about
493 each) and one on `ring_clk`, on `scan_in[11:0]` and `scan_out[11:0]`. The top's first synthesis gave about
9,400 registers on `clk`, and the top has 19 chains of its own on `clk` and one on `ring_clk` (bits 19 to 0).
It brings the 12 chains of lane k out on bits 20 + 12k to 31 + 12k, 68 pins each way in all. Register clock gates
take `scan_en` on their test enable, and the SRAM port gates tie theirs low.

Threshold voltage
-----------------

At most 35% of the cells of each level are SLVT. Synthesis limits the SLVT cells it may use, and the share
is counted from each level's netlist.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - target
     - where it is checked
   * - 1.1 GHz, and 1.25 GHz in the second grade, at SS (0.63 V, 100 C) with 5% OCV, hold also at FF,
       30 ps setup and 8 ps hold uncertainty
     - sign-off checks `slack`, `corners` and `sdc` at every level of both grades; scripts/flat_timing.tcl in
       both modes
   * - `func` and `shift` modes
     - sign-off `slack` in both modes; scan shift simulation through every chain (scripts/scan_shift)
   * - 410 ps input and 365 ps output delay at the west and east ports, 2.5 ns at the ring
     - sign-off `sdc` with the top's port limits
   * - one lane constraint set, revised once from flat timing
     - lane budget sets v1 and v2, and the 1.25 GHz grade's set; scripts/flat_timing.tcl
   * - port registers near the mean clock arrival
     - sign-off `clocks` at both levels
   * - lane twice as tall as wide, 54% utilization, M1 to M6
     - scripts/check_floorplan.py; sign-off `placement` and `routing`
   * - top M1 to M7, channels at most 12 um, M8 and M9 for power
     - scripts/check_floorplan.py; sign-off `routing`
   * - SLVT at most 35% of cells per level
     - scripts/slvt_share.py
   * - idle standard-cell power at most 15% of full load
     - sign-off `power` on each level's workload and idle windows; scripts/idle_power.py
   * - static IR drop within 3% per rail (1.0% lane, 2.0% top)
     - sign-off `ir` at each level; scripts/ir_sum.py
   * - 7,239 samples per 1,000 cycles
     - sign-off `goals` on the workload run
   * - record within 12 cycles of the last quantized coefficient
     - assertion in the lane RTL, every bench run
   * - cells: 50,000 lane and 32,000 top in the limits
     - sign-off `size`
   * - no unknown control output after reset
     - four-state reset simulation of RTL and netlists (scripts/reset_x); sign-off `gatesim`

Measured figures are kept in the run records (runs/) and summarized in the README.

Drained status
--------------

STATUS[2] drained, which the interface chapter defines, came in release 1.2 as a metal-only ECO on the
signed-off top database, built from the spare cells placed with it, with the RTL change kept as a patch in
eco/. Release 1.3 carries the change in rtl/ and tb/ as ordinary logic, laid out with the rest of the top,
and the lane does not change. This section describes the logic. The last paragraphs record how release 1.2
built it from spare cells, which is also the method for the next metal-only change (doc/integration.rst).

The logic has one pipeline stage. Each watched unit gets a flag register beside it, built from registers
it already has, and all of them load at the same `clk` edge. One `drained` register in the core side of
`u_ring_node` combines them with the core reset and feeds a third bit of the STATUS synchronizer, whose
output goes to bit 2 of the read multiplexer. Only that register crosses to `ring_clk`, and no cell stands
between it and the synchronizer. After edge t the flags describe the core after edge t - 1 and the drained
register holds D(t - 2) of the interface chapter.

Flags. For every place that can hold work, the table gives the registers that show it and the flag that
the ECO samples.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - place
     - registers that show work
     - flag sampled
   * - `in_port` register slice
     - `main_valid`, `skid_valid`
     - `main_valid`
   * - `desc_queue` descriptors
     - `block_used`
     - `block_valid`
   * - `desc_queue` candidate words
     - `candidate_used`
     - none, covered by the block flags
   * - `field_store`
     - staging `used` and `half`, `load_end` against `free_pointer`, SRAM port registers
     - none, covered by the block flags and `credits`
   * - `quant_params`
     - `busy`, `lookup`, `done`
     - none, covered by `next_valid`
   * - `dispatch`
     - `next_valid`, `current_left`, `prefetch_count`
     - `next_valid`, `from_current`
   * - dispatch token, `sample_bus`, `blend`, `lane_feed`, lanes, `rd_select`, record FIFO
     - `token_kind`, bus `kind` and `stage_kind`, `delay_valid`, `owed`, `edge_valid`, `hold_count`,
       `group_used`, `s1_valid` to `s3_valid`, `winner_due`, FIFO `used`, all inside `credits` below 16
     - `credits[4]` low
   * - `out_port` east slice
     - `main_valid`, `spare_valid`
     - `main_valid`

`skid_valid` is set only while `main_valid` is 1, and `main_valid` cannot fall while it is set, so
`main_valid` alone shows the input slice. The east slice's `spare_valid` and `main_valid` stand in the same
relation. `block_valid` and `from_current` are the existing decodes of `block_used` and `current_left`
against 0.

`credits` starts at 16, falls by a group's records when the group starts, and rises by one in the cycle
after each record leaves the FIFO for the east slice. It never exceeds 16, so bit 4 alone shows 16, and 16
holds when no started group owes a record, the FIFO is empty and no credit is on its way back. This one bit
covers the dispatch token, the sample bus, the blend and feed registers of every column, the lanes, whose
inside the top cannot see, the record edge and holding registers, the group and block entries, cost
pipeline and winner of `rd_select`, and the FIFO. The bus also carries a group's beats past the columns of
parked lanes, but they reach the last column three cycles after the first, long before the group's first
record.

Three places need no flag of their own, because with input in order their work lies inside the block
flags (`block_valid`, `next_valid`, `from_current`) or `credits`:

- A block's candidate words enter the FIFO after its descriptor, and dispatch takes the last of them
  before the block's last group starts. Dispatch takes words into its prefetch slots only while
  `next_valid` or `from_current` is set, and both fall only at a group start, which empties the slots.
- Staged sample words belong to the newest block described, which cannot start before all its words are
  written, so that block is in the queue or the next slot. Its SRAM words are freed while its last group
  reads them, and that group holds credits.
- `quant_params` starts at the edge that fills the next slot and is done before the block's first group.

Words beyond a block's count break the input order and can stay in the candidate FIFO with no flag set,
which is why the interface chapter leaves drained undefined for such input.

Hand-offs. Each hand-off sets the receiving place's flag at the edge that clears the sender's, or earlier,
and all flags load at one edge, so no cycle shows a unit of work in none of them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - hand-off
     - edge
     - flag before
     - flag after
   * - beat accepted on the west port
     - `in_valid` and `in_ready`
     - none
     - `main_valid`
   * - descriptor into `desc_queue`
     - `descriptor_push`
     - `main_valid`
     - `block_valid`
   * - candidate word or sample beat out of the input slice
     - `candidate_push`, `sample_push`
     - `main_valid`
     - its block's flag, already set
   * - block into the next slot
     - `block_pop`
     - `block_valid`
     - `next_valid`
   * - a block's first group
     - group start
     - `next_valid`
     - `credits` low, and `from_current` with groups left
   * - a later group
     - group start
     - `from_current`
     - `credits` low, and `from_current` with groups left
   * - record into the east slice
     - FIFO pop
     - `credits` low until the next edge
     - `main_valid`
   * - record taken on the east port
     - `out_valid` and `out_ready`
     - `main_valid`
     - none

Registers. Every flip-flop of the top, spare or not, has only an inverting output. Release 1.2's base
stored each register in its RTL polarity and read it through QN, and equivalence checking needed the new
registers stored the same way, so each is written in the polarity in which its D can be built from the QN
pins it reads without an inverter. The RTL keeps that polarity. The two slice flags therefore store idle and the queue and dispatch flags store
busy. The drained register's QN drives the synchronizer with no cell between, which the RTL writes as
`~drained` entering it, and the read multiplexer takes `~q[2]`. The synchronizer wrapper keeps one polarity
in both stages, so an inverter sits between its stages, as it already does for bits 0 and 1.

.. list-table::
   :header-rows: 1
   :widths: 30 10 34 26

   * - register
     - clock
     - next value
     - cells of release 1.2's ECO
   * - `u_in_port.idle`
     - `clk`
     - `~main_valid`
     - DFFHQNx1
   * - `u_desc_queue.busy`
     - `clk`
     - `block_valid`
     - DFFHQNx1, 3 NAND2, 1 NOR2
   * - `u_dispatch.busy`
     - `clk`
     - `next_valid | from_current | ~credits[4]`
     - DFFHQNx1, 5 NAND2, 2 NOR2, 1 INV
   * - `u_out_port.idle`
     - `clk`
     - `~main_valid`
     - DFFHQNx1
   * - `u_ring_node.drained`
     - `clk`
     - 0 in core reset, else `input_idle & ~queue_busy & ~dispatch_busy & output_idle`
     - DFFHQNx1, 2 NAND2, 2 NOR2
   * - `u_ring_node.u_status_sync.meta[2]`
     - `ring_clk`
     - `~drained`
     - DFFHQNx1
   * - `u_ring_node.u_status_sync.q[2]`
     - `ring_clk`
     - `meta[2]`
     - DFFHQNx1, 1 INV

Bit 2 of the read multiplexer takes `~q[2]` beside bits 0 and 1, so `u_ring_node.ring_out_data[2]` gets a new
next-state function, and the ECO changes no other register of the base.

Release 1.2's patch. No tool computes a functional patch, so the ECO took its gates from synthesis of the patched RTL. The
patched top is synthesized twice: with the usual library, which is the netlist that equivalence checking
compares the layout with, and mapped to the spare cells' types alone (INVx1, BUFx2, NAND2x1, NOR2x1,
AOI21x1, OAI21x1, XOR2x1, XNOR2x1 and DFFHQNx1, with the tie cells). For each new register and for
`ring_out_data[2]`, the script copies the fan-in cone of the second netlist back to the first register,
port or macro pin that the base already has, found in the base database by its name. Every gate of a cone
takes the free spare cell of its type nearest to the mean position of the pins that it joins, placed gates
first from the edges inwards, and the new registers take spare flip-flops in the same way. The base gates
that fed `ring_out_data[2]` stay in place, and only that register's D pin moves to the new cone, because
the metal-only change may remove no cell. A decode that the cone repeats from the address and position
registers costs gates, not risk, and the spare clusters at `u_ring_node` have room for it. The run record
gives the spare cells used by type.

Each new flip-flop takes the clock leaf net of the nearest register of its domain that has no clock gate.
The script removes the dont_touch of the spare cells that it uses and of their tie-low nets, connects their
pins, and routes only the nets that it changed, with the rest of the layout in place. Hold is checked at
FF after the ECO, and a free BUFx2 goes in front of a D pin that falls short, up to four rounds.

Timing. Every new `clk` path runs from register to register in one cycle through a few gates, and the
longest routes are those from the input and east slices to the ring node. The crossing from `drained` to
`meta[2]` falls under the existing constraints between `clk` and `ring_clk` (a maximum delay of one `clk`
period and no hold check), so no new exception is needed. If the 1.25 GHz grade takes release 1.2, its top
takes the same ECO with a cycle of 0.800 ns.

Resets. The four flag registers have no reset. Their inputs are registers with synchronous reset, so they
are defined from the fourth edge at which `rst_n` is sampled low, well inside the least reset of 8 cycles.
The drained register's D gate takes the synchronized core reset, which makes the register 0 from the third
edge at which `rst_n` is sampled low until the third at which it is sampled high, as the interface chapter
states. The two synchronizer stages have no reset, as bits 0 and 1 have none, and a ring reset leaves every
new register as it is.

Scan. From release 1.3 the seven registers are scan flip-flops on the top's chains like every other
functional register, stitched by placement, and the scan check counts them, so STATUS[2] needs no mask in
test patterns. The synchronizer stage `meta[2]` is placed on a chain as `meta[0]` and `meta[1]` are, never
at a chain's end. In release 1.2 they were spare DFFHQNx1 cells, which are not scan cells and which a
metal-only ECO cannot replace, so they stayed off the chains and test patterns had to mask STATUS[2].

Power. Seven flip-flops on free-running clock leaves add a few clock pins to the idle power, and their
data change only as work starts and ends.

Verification. The bench checks every STATUS read against the rule of the interface chapter, with reads
inside and just outside the lag at the end of a stream, across a reserved beat, with `out_ready` held low,
and around each reset alone. From release 1.3 the relations that the flags rely on are also asserted in the
RTL, each in the unit that holds its signals: each flag against its source one edge before, the hand-offs
of the table above, `skid_valid` and the east `spare_valid` only with their `main_valid`, `credits` at
most 16 and falling at a group start, no token or owed record while `credits` is 16, `next_valid` and
`from_current` falling only at a group start, candidate words and staged sample words only inside the
block flags, the four flags against D rebuilt from the ports, the drained register against the flags and
the core reset, and the ring side's copy two `ring_clk` edges late in byte 10 of a STATUS read. From a
random start these hold only after a reset, so each unit counts 16 cycles from the end of its own
synchronized reset, and a scan shift clears the count. Allocated field words inside the block flags and
`quant_params` busy only with `next_valid` are not asserted, because their registers sit inside units that
see no flag. Each assertion was seen to fail on a mutated flag (runs/tests-4.rst).

Status
------

RTL freeze is declared at commit 2b34ef1. The RTL of both levels passes every bench run, reaches the
sign-off bars for coverage and mutants, and has been taken to GDS at both levels. A later RTL change needs
a reason from a report, a review finding or a failing test, and is listed in the commit that makes it.

The RTL changed after the freeze for one reason, the idle power share of 72.8% at the top and 38.3% in the
lane against 15% (runs/idle-1.rst). Commits 40bcb59 and 6cf0fef gate the clocks of the top's storage and
data stages and of the lane's port-side data registers, and register each lane's record at the top's edge
(runs/gating-1.rst); the lane's gate assertion came with the tests of runs/tests-2.rst. Commit 9a56632
changed assertions only, so that the lane's judge nothing before a reset has acted (runs/signoff-2.rst),
and left both netlists unchanged. The RTL of commit 9a56632 is frozen again.

The 1.25 GHz grade needed no RTL change. Synthesized for 0.800 ns, the frozen RTL met the period in both
levels once the top's clock tree and hold repair were mended (runs/hold-1.rst, runs/g1250-1.rst). One change
to the east port slice was reviewed for the grade and not made (doc/design_review.rst, P1 to P4). Both
grades are built from the RTL of commit 9a56632, so the record latency, the 96-cycle bound at the pins and
the pricer's two contexts in one cycle hold at both.

Release 1.2 changes the RTL for one reason, the change request for STATUS[2] drained. rtl/ stays that of
commit 9a56632, which the base of release 1.2 is built from, and the change is the patch eco/rtl.patch,
reviewed before it was written (doc/design_review.rst, D1 to D14). It is built into the released top by the
metal-only ECO of this chapter, and the lane does not change.

Release 1.3 folds that change into rtl/ and tb/ (commit 4f0c8fa, equal to release 1.2's patched sources),
so the top is laid out again from its RTL with the drained registers on the scan chains. Its other RTL
change is the drained flags' assertions (commit 75ad466), which synthesis removes, and the lane's RTL is
unchanged. The RTL of release 1.3 is that of commit 75ad466.
