Synthesis with clock gates
==========================

Both levels were synthesized with the gated RTL of commit 40bcb59 (`make synth-lane`, `make synth-top`), as
in the first synthesis: slow corner, LVT, RVT and SLVT libraries, `COEFFS_PER_CYCLE` = 2, registers kept
with their names and each unit holding its border. Cells per unit come from build/LEVEL/synth/units.txt
(scripts/slvt_share.py).

========================== ============ ============ ========= ===========
level                      cells, first cells, gated registers SLVT, gated
========================== ============ ============ ========= ===========
`rdo_lane`                 23,089       22,652       5,587     4.5%
`orford_rdo` (lanes boxed) 35,424       24,425       9,569     2.2%
========================== ============ ============ ========= ===========

================ ======== ======== ================ ======== ========
top unit         first    gated    lane unit        first    gated
================ ======== ======== ================ ======== ========
`desc_queue`     10,355   4,738    `feed_in`        1,445    1,039
`field_store`    4,458    2,876    `record`         197      186
`out_port`       4,091    1,983    `ring_node`      769      695
`rd_select`      3,429    3,107
`sample_bus`     2,201    1,562
`dispatch`       1,396    1,146
`lane_feed` (x4) 609      490
`quant_params`   814      821
================ ======== ======== ================ ======== ========

The gates take the place of the hold multiplexers in front of every stored bit. `rd_select` keeps most of
its size, since the record edge registers (4 x 57 bits) are new; they account for the top's 228 registers
above the first synthesis's 9,341.

The estimate before any repair reads -355 ps at the top, on `in_port`'s data bits, which now fan out
directly to the 140 descriptor and candidate entries through one inverter (146 loads) with no buffering.
Placement repairs fan-out, and the placed top met the clock (runs/budget-v2.rst).
