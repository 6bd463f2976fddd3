gating-1: clock gating of the top's storage and the lane's port-side registers
==============================================================================

Cause. In so-2 the top's own standard cells drew 16.35 of 22.44 mW with the lanes parked (72.8%), because
about 9,300 top registers were clocked every cycle and only the blend columns were gated. The lane drew
1.347 of 3.519 mW idle (38.3%, runs/idle-1.rst), 1.24 mW of it in the registers and tree behind the
always-enabled `u_port_gate`, most in the candidate parameters of `feed_in`. The whole design stood at
59.5% against 15%.

Change. The plan was reviewed before it was written (G1 to G12 in doc/design_review.rst). Commit 40bcb59
gates every stored bit and data stage of the top by its write or activity enable through `clock_gate`, with
`scan_en` on the test enable, in place of the hold multiplexers: descriptor entries, the candidate FIFO (16
group gates with a gate for each word behind them), field store staging and SRAM port registers, record
FIFO entries, the east port's spare and output registers, `rd_select`'s cost stages, block and group
entries, the sample bus stages, and each column's header, source and feed registers. Each lane's record is
registered at the top's edge, so `rec_valid` drives one register. In the lane, the feed beat registers,
each candidate slot's parameters, the residual registers, the record register and the table write
register are gated behind `u_port_gate`. Commit 6cf0fef adds gates on the west port's data slice, the
field store's write positions and pointers, and the lane's ring packet and held-write bytes, which the
first measurement showed clocked. Gates in front of registers with a reset are held open in reset.

The power runs are sign-off's power check (`--only power`) on each level's workload window and on the
idle stretch at the end of the same run, and the share comes from `make check-idle-power`.

========================================= =========== =========== =========== ===========
figure                                    so-2        pw-1        pw-2        so-5
========================================= =========== =========== =========== ===========
RTL                                       2b34ef1     40bcb59     6cf0fef     9a56632
lane budget set of the layouts            v1          v1          v2          v2
top's own cells, workload (mW)            22.44       11.289      11.479      11.352
top's own cells, idle (mW)                16.35       2.211       2.128       1.738
lane's cells, workload (mW)               3.519       2.490       2.495       2.516
lane's cells, idle (mW)                   1.347       0.286       0.235       0.254
top's own share                           72.8%       19.6%       18.5%       15.3%
lane's share                              38.3%       11.5%       9.4%        10.1%
whole design share (limit 15%)            59.5%       15.8%       14.3%       12.9%
========================================= =========== =========== =========== ===========

In pw-2 the top's idle power was 1.72 mW of clock, of which the root tree's 190 buffers drew 1.44 mW: the
tree reaches about 240 gates and the top's free registers, and balances them against the lanes'
insertion delay. The free registers that remain (pointers, counters, valid bits and state, about 450) drew
0.38 mW. In the lane, 0.18 of 0.235 mW idle is clock, most of it in the buffers of the `u_port_gate` branch,
which the tree builder keeps at the pipeline's depth.

The layout of so-4 (same RTL) measured 15.7%: its tree, moved by the record region and the chains kept
by gate, drew 2.0 mW idle, 1.14 mW of it in 341 BUFx12f cells. so-5 builds the top's tree of BUFx4 and
BUFx8 only (e314bd9), which brought the top's idle clock power to 1.33 mW (runs/signoff-2.rst).

Size. The top synthesizes to 24,425 cells against 35,424 (runs/synthesis-2.rst). After layout it holds
about 4,300 hold cells, half as many as before scan chains kept each gate's flops together
(runs/budget-v2.rst).

Not measured: the idle power of a lane that holds a candidate while others are parked, and power at
corners other than sign-off's.
