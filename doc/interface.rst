Interface
=========

orford-rdo is seen from outside through three ports of the top level `orford_rdo`: the west sample and
descriptor input, the east record output and the north register ring. Each lane `rdo_lane` is seen by the
top through its feed, record and ring ports. This chapter gives every format, register, order and reset
rule that a testbench needs. Bit fields are written `[msb:lsb]`, and unused bits are sent as 0 and ignored
on receipt.

Top ports
---------

=================================== ====== ======= ====== ==================================================
port                                dir    width   clock  function
=================================== ====== ======= ====== ==================================================
`clk`                               in     1              core clock, 0.909 ns
`rst_n`                             in     1       clk    core reset, active low
`ring_clk`                          in     1              register ring clock, 5.0 ns, asynchronous to `clk`
`ring_rst_n`                        in     1       ring   ring reset, active low
`in_valid`                          in     1       clk    west input beat valid
`in_ready`                          out    1       clk    west input beat taken
`in_data`                           in     64      clk    west input beat
`out_valid`                         out    1       clk    east record valid
`out_ready`                         in     1       clk    east record taken
`out_data`                          out    64      clk    east record
`ring_in_valid`, `ring_in_data`     in     1, 8    ring   ring bytes from firmware
`ring_out_valid`, `ring_out_data`   out    1, 8    ring   ring bytes back to firmware
`scan_en`                           in     1              scan shift enable
`scan_in`                           in     68      both   scan chains 0 to 19 of the top, then 12 for each lane
`scan_out`                          out    68      both   scan chain outputs, in the same order
=================================== ====== ======= ====== ==================================================

A transfer takes place on a rising edge of `clk` at which both valid and ready are high. `in_ready` may
depend on `in_valid` only through registers, and `out_valid` never depends on `out_ready` in the same cycle.
A sender keeps its valid beat stable until it is taken.

West input beats
----------------

`in_data[63:61]` gives the kind of beat.

===== ============== ===========================================================
kind  name           fields
===== ============== ===========================================================
0     source         `[39:0]` four samples of the source field
1     prediction 0   `[39:0]` four samples of the first inter prediction
2     prediction 1   `[39:0]` four samples of the second inter prediction
3     intra          `[39:0]` four samples of the intra prediction
4     descriptor     block descriptor, below
5     candidate      candidate word, below
6, 7  reserved       taken and discarded
===== ============== ===========================================================

In a sample beat, sample k of the four (k = 0 to 3) is `[10k+9:10k]`, an unsigned 10-bit value, and sample
0 comes first in raster order of the block.

Block descriptor:

========== ============ ==================================================
bits       name         meaning
========== ============ ==================================================
`[1:0]`    width        0, 1, 2 for 8, 16, 32 samples (3 is illegal)
`[3:2]`    height       the same code for the height
`[11:4]`   qindex       AV1 quantizer index, 0 to 255
`[17:12]`  count        number of candidates, 1 to 32
`[33:18]`  lambda       Lagrange multiplier of the RD cost, unsigned
`[40:34]`  block_id     echoed in every record of the block
========== ============ ==================================================

Candidate word:

========== ============ ==================================================
bits       name         meaning
========== ============ ==================================================
`[7:0]`    tag          echoed in the candidate's record
`[10:8]`   type         compound type, below (6 and 7 are illegal)
`[12:11]`  ii_mode      inter-intra mode: 0 DC, 1 V, 2 H, 3 SMOOTH
`[16:13]`  index        wedge index (0 to 15) or distance weight index (0 to 3)
`[17]`     flag         wedge sign, distance order or difference-weight inverse
========== ============ ==================================================

====== ========================= ================================================
type   name                      prediction fields used
====== ========================= ================================================
0      average                   prediction 0 and 1
1      distance weighted         prediction 0 and 1, index 0 to 3, flag
2      wedge                     prediction 0 and 1, index, flag
3      difference weighted       prediction 0 and 1, flag
4      inter-intra smooth        prediction 0 and intra, ii_mode
5      inter-intra wedge         prediction 0 and intra, index
====== ========================= ================================================

A field of the candidate word that its type does not list is ignored, whatever its value.

Input order. Each block is sent as its descriptor, then exactly `count` candidate words, then its samples:
W x H / 4 beats of each of the four fields. The beats of different fields may be interleaved in any order,
and each field's beats come in raster order. The next block's descriptor follows the last sample beat. All
four fields are always sent, whatever the candidate types. A block that breaks this order gives undefined
records, and so does a descriptor or candidate word with an illegal field value. Such input can also hold
`in_ready` low until the next core reset, which restores normal operation. Reserved beats may be sent
anywhere and are discarded.

East output records
-------------------

=========== ================ =======================================================
bits        candidate record winner record
=========== ================ =======================================================
`[63]`      0                1
`[62:56]`   block_id         block_id
`[55:48]`   tag              tag of the winning candidate
`[47:26]`   rate             `[47:0]` RD cost J of the winner
`[25:0]`    distortion
=========== ================ =======================================================

For every block, the `count` candidate records leave in the order of the candidate words, followed by the
block's winner record. Blocks leave in input order. The winner is the candidate of least
J = lambda x rate + distortion x 2^16, computed from the record fields; of equal costs the earlier candidate
wins. J is below 2^43, so no saturation is needed.

The output holds a record FIFO of 16 entries. A candidate group is started only when the FIFO has room
for all records that the group can add, including the block's winner record after its last group, so
`out_ready` held low never loses a record: it stops the lanes at the next group boundary instead. Behind
the FIFO the east register slice holds two more records, so up to 18 records can wait while `out_ready` is
low, and they then leave on consecutive cycles while it is high.

Register ring
-------------

The ring carries bytes on `ring_clk`. A packet is 11 bytes sent on consecutive cycles with
`ring_in_valid` high, followed by at least one cycle with valid low. A packet cut short writes no
register, but every node passes its bytes on as it would those of a whole packet, so they still leave on
`ring_out_valid` and `ring_out_data`. Each node of the ring delays every byte by one `ring_clk` cycle. The
nodes, in ring order, are the top's node (hop 0) and lanes 0 to 3 (hops 1 to 4).

======== ========================================================================
byte     contents
======== ========================================================================
0        `[7:6]` opcode: 0 write, 1 read, 3 read response; `[5]` broadcast to all
         lanes; `[2:0]` hop count
1, 2     register address, high byte first
3 to 10  64-bit data, most significant byte first (0 in a read)
======== ========================================================================

A node takes a write or read packet whose hop count is 0 and passes every packet on with the hop count decremented
modulo 8, so no later node takes it. A lane node also takes a write with the broadcast bit set, whatever its
hop count. The top's node ignores the broadcast bit and takes any write or read at hop 0, so a broadcast
is sent with hop count 1. A node that takes a read passes it on as a read
response with the register's value in bytes 3 to 10. A read of a write-only or unmapped address returns
0, and a write to a read-only or unmapped address is ignored. Packets with opcode 2 and read responses are
never taken, only passed on.

Top node registers (hop 0):

======== ========= ====== ===================================================================
address  name      access function
======== ========= ====== ===================================================================
0x0000   CONTROL   rw     `[0]` load: stop dispatch at the next block boundary (reads give STATUS[1])
0x0001   STATUS    ro     `[0]` parked, `[1]` load as the core holds it, `[2]` drained
======== ========= ====== ===================================================================

Lane node registers (hops 1 to 4, or broadcast):

=============== =========== ====== ==============================================================
address         name        access function
=============== =========== ====== ==============================================================
0x0000-0x00FF   COST[a]     wo     base cost word at address a, written to both table copies
0x0100-0x012F   RANGE[c,s]  wo     `[15:0]` base-range cost of symbol s in context c, at 0x100 + 4c + s
0x0130-0x013F   EOB[n]      wo     `[15:0]` end-of-block cost for an end of block of n + 1
0x0140-0x0141   SKIP[z]     wo     `[15:0]` tile cost term: z = 1 all-zero tile, z = 0 coded tile
0x0142-0x0143   DCSIGN[s]   wo     `[15:0]` sign cost of a nonzero DC level, s = 1 when negative
0x0200          LANESTAT    rw     `[0]` overrun, sticky; any write clears it
=============== =========== ====== ==============================================================

Every table write of a lane is held in the lane node's write register on `ring_clk` and crosses to `clk`
by a request and acknowledge handshake. A write that arrives while the register still holds an earlier
one is dropped and sets the overrun bit. The clk side performs a held write only while the lane holds no
candidate (from its first feed beat to its record), so a write to a busy lane waits until the lane is
idle.

Table loading
-------------

The core holds the effective `load` bit in the `clk` domain. `rst_n` sets it, a completed write of
CONTROL changes it, and `ring_rst_n` leaves it as it is. While `load` is 1, dispatch starts no new block;
a block whose first group has started is finished with all its groups. STATUS.parked is 1 when `load` is 1,
no started block has groups left, and every record of every started candidate has left its lane. It stays
1 until `load` is cleared. Firmware loads tables as follows: set CONTROL.load, poll STATUS until parked
reads 1, write the tables, read LANESTAT of each lane to confirm no overrun, then clear CONTROL.load.
With the lanes parked, every table write that is not dropped has been performed by the time a CONTROL
write sent after it changes `load`, so the LANESTAT reads serve only to find overruns. The first block
priced with the new tables is the oldest block whose first group had not started when `load` was set.
Since `rst_n` sets `load`, firmware clears it once after every core reset.

A CONTROL write crosses to the core by a request and acknowledge handshake. It changes `load` at the third
`clk` edge after the `ring_clk` edge that samples its byte 10, or at the fourth when the request changes
within the synchronizer's setup and hold window. The top's node takes no other CONTROL write until the
handshake has ended, six `ring_clk` cycles after that edge (eight when the synchronizers resolve late).
Packets are at least 12 cycles apart, so with `clk` running and `rst_n` high every CONTROL write completes,
in the order sent. While `rst_n` is asserted the core takes none, so the first waits for the release and
any later one is ignored.

Drained status
--------------

STATUS.drained is 1 while the evaluator holds no work, so that the pipe's power manager can stop `clk`. It
does not depend on `load`, and STATUS.parked can be 1 while blocks still wait in the core. The bit is
present from release 1.2, and release 1.1 returns 0 in it.

The core holds work in the following places:

====================================== ===============================================================
place                                  holds work
====================================== ===============================================================
input port and its skid register       a beat, from the edge that accepts it until the unit behind
                                       takes it (a reserved beat is discarded at the next edge)
descriptor queue                       a block descriptor until dispatch takes the block, and candidate
                                       words until dispatch takes them for a group
field store                            the sample words of a block until its last group has read them
dispatch                               a block, from the edge that takes it until its last group starts
sample bus, blends, lanes, records     a candidate group, from its start until every record that it
                                       adds (its candidate records, and the winner record after a
                                       block's last group) has passed the record edge and holding
                                       registers, RD selection and the record FIFO
east port                              a record while `out_valid` is high
====================================== ===============================================================

Every candidate word, sample beat and record belongs to a block, and the winner record is a block's last,
so at the ports these places come to one rule. For a rising edge t of `clk`, D(t) is 1 when all of the
following hold, and 0 otherwise:

- `rst_n` is sampled high at t;
- no west beat is accepted at t;
- every block whose descriptor was accepted at or before t, and after the last edge at which `rst_n` was
  sampled low, has had its winner record taken on the east port at or before t.

A reserved beat alone makes D 0 only at the edge that accepts it, and D(t) is 0 at every edge t after
which `out_valid` is high. For input that breaks the input order or carries an illegal field value, D is
undefined until the next core reset, as the records are.

The core registers D twice, so its drained register holds D(t - 2) after edge t, and that register
crosses to `ring_clk` through a two-flip-flop synchronizer. Let r be the rising edge of `ring_clk` at
which the top's node samples byte 10 of a STATUS read (the byte is on `ring_in_data` with
`ring_in_valid` high), and s the `ring_clk` edge two cycles before r. STATUS[2] returns D(t) for the last
`clk` edge t at or before s less two `clk` periods. When the drained register changes within the
synchronizer's setup and hold window at s, the read may return D of the `clk` edge before that one
instead, and in simulation it does so when a `clk` edge coincides with s. A read therefore lags the core by
two `clk` and two `ring_clk` cycles, and the sampling adds up to two `clk` cycles more:

- a read whose byte 10 is sampled less than 2 `clk` periods plus 2 `ring_clk` periods (11.8 ns at
  1.1 GHz, 11.6 ns at 1.25 GHz) after a `clk` edge t0 returns D of an edge before t0;
- a read whose byte 10 is sampled 4 `clk` periods plus 2 `ring_clk` periods (13.7 ns at 1.1 GHz, 13.2 ns
  at 1.25 GHz) or more after t0 returns D of an edge after t0.

So when the last winner record is taken at edge t0 and no beat is accepted at or after t0, every read
sampled 13.7 ns or more after t0 (13.2 ns at 1.25 GHz) returns 1. A stretch of work shorter than one
`ring_clk` cycle can be missed by every read. `load` and parked cross through the same synchronizer straight
from their registers in the core, so a read of CONTROL or STATUS returns the values that those registers
held after the last `clk` edge at or before s, with the same uncertainty at s. The three STATUS bits cross
separately, so one read can combine bits sampled one `clk` cycle apart.

Under a core reset alone D is 0, so the drained register is 0 from the third `clk` edge at which `rst_n`
is sampled low, and reads return 0 with the lag above. The reset drops the blocks in progress, and D does
not wait for their records. After the release the core is empty, so D is 1 from the first edge at which
`rst_n` is sampled high until the first beat is accepted, and the drained register rises at the third
such edge. A ring reset alone leaves D and the drained register as they are. The synchronizer has no
reset and keeps following the register, the node answers no read while `ring_rst_n` is asserted, and the
first read after the release follows the rule above with no further lag. After power-up the bit is
unknown until `rst_n` has been sampled low at four `clk` edges and two `ring_clk` edges have followed the
fourth.

Drained covers the pricing work of the core only. Ring packets, a CONTROL write that is crossing to the
core and a table write held in a lane node or crossing to `clk` do not count. With `clk` stopped such a
write waits and completes when `clk` runs again. If `clk` stopped before the clk side took the first write,
a second table write to the same lane in the meantime is dropped and sets overrun. If it stopped after the
clk side took the first write, the lane node holds one more write and a third is dropped. A second CONTROL
write is ignored.

A read shows the core as it was some cycles before its byte 10 passed the node, so a power manager that
stops `clk` on drained must first hold the west sender, so that no beat is offered from then on, and must
use only a read that is sent after the hold has taken effect. Such a read's byte 10 reaches the node at
least ten `ring_clk` cycles later, which is beyond the lag above.

Lane ports
----------

============================================ ===== ======= ======================================
port                                         dir   width   function
============================================ ===== ======= ======================================
`clk`, `rst_n`                               in    1, 1    core clock and reset, reset synchronous
`ring_clk`, `ring_rst_n`                     in    1, 1    ring clock and reset, reset synchronous
`feed_valid`, `feed_header`, `feed_last`     in    1 each  feed beat qualifiers
`feed_data`                                  in    45      header word or sample pair
`rec_valid`, `rec_data`                      out   1, 56   candidate record
`ring_in_valid`, `ring_in_data`              in    1, 8    from the ring node to the west
`ring_out_valid`, `ring_out_data`            out   1, 8    to the ring node to the east
`scan_en`, `scan_in`                         in    1, 12   scan enable and chain inputs
`scan_out`                                   out   12      scan chain outputs
============================================ ===== ======= ======================================

Scan chains 0 to 10 of a lane are on `clk` and chain 11 on `ring_clk`. At the top, chains 0 to 18 are on
`clk` and chain 19 on `ring_clk`, and lane k's chains are top chains 20 + 12k to 31 + 12k.

A candidate is fed as two header beats (`feed_header` = 1) followed by W x H / 2 data beats (one sample
pair each, `COEFFS_PER_CYCLE` = 2) in raster order, the last with `feed_last` = 1. The lane never stalls
the feed. The beats of one candidate come on consecutive cycles, and idle cycles may come only between
candidates, since the transform reads a strip on a fixed schedule from the start of its last row.
Candidates may follow each other without a gap.

Header beat 0: `[7:0]` tag, `[9:8]` width code, `[11:10]` height code, `[13:12]` qctx, `[28:14]` dc_q,
`[44:29]` dc_quant. Header beat 1: `[14:0]` ac_q, `[30:15]` ac_quant.

Data beat: `[9:0]` source sample a, `[19:10]` source sample b, `[29:20]` prediction sample a,
`[39:30]` prediction sample b, where a precedes b in raster order. With `COEFFS_PER_CYCLE` = 1 each data
beat carries one pair in `[9:0]` and `[29:20]`, and a candidate takes W x H data beats.

Lane record `rec_data`: `[55:48]` tag, `[47:26]` rate, `[25:0]` distortion, valid for the one cycle in
which `rec_valid` is high. Records leave in feed order. A record leaves at most 12 cycles after the lane
quantizes the candidate's last coefficient, and at most 96 cycles after the candidate's `feed_last` beat
(160 with `COEFFS_PER_CYCLE` = 1). The transform runs at the feed rate, so the last strip of a 32-wide
candidate can still be in the lane when a narrower one follows it without a gap, and the bound is set by the
widest block.

Resets
------

`rst_n` and `ring_rst_n` are synchronized in the top by two flip-flops each, for assertion and release, and
each lane registers its copies once more. A reset must be held for at least 8 cycles of its clock.

`in_ready` and `out_valid` are low from the second rising edge of `clk` at which `rst_n` is sampled low
until the second rising edge at which it is sampled high again, so no beat is taken or offered while the
core is in reset. `ring_out_valid` is low over the same window of `ring_clk` edges around `ring_rst_n`, and
ring bytes that arrive in it are lost. Each window includes its last edge, so a west beat or ring byte
sampled at the second edge at which the reset is sampled high is not taken either, and the first that can
be taken is sampled at the edge after it.

A core reset alone empties the input port, descriptor queue, field store, dispatch, lanes, record holding
registers and record FIFO, and sets `load`. Records of blocks in progress are lost. Cost tables and ring
registers keep their values. A table write that is held in a lane node when `rst_n` asserts is performed
after `rst_n` releases, and a CONTROL write in flight completes after the release. So is a table write
that the lane's clk side had already taken but not yet performed because the lane was busy.

A ring reset alone empties every node's packet state and write register and clears the overrun bits. A
table write whose request the lane's clk side had already taken is completed, and so is a CONTROL write
whose request the core had already taken. Any other is lost. Pricing goes on throughout, and `load` keeps
its value.

When both resets are asserted, a table write that a lane's clk side has taken, one held in a lane node and
a CONTROL write in flight are all cleared if `rst_n` is asserted no later than `ring_rst_n` and stays
asserted for at least four `ring_clk` cycles (20 ns) after `ring_rst_n` is asserted. With less, any of
these writes may still be performed after the release.
