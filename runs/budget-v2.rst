flat-5 to flat-8: the second lane budget set
============================================

Flat timing (`make check-flat-timing`, scripts/flat_timing.tcl in the router's timer, SS for setup, SS
and FF for hold, extracted parasitics of both levels) was run on four builds of the gated RTL, each made
with `make views` on 4 threads. The derivation of v2 and both per-port tables are in doc/plan.rst, Port
budgets.

======= ============================================== ============ ========== ======== =============
run     layouts                                        budget set   setup      hold     lane ports
                                                                                        untimed
======= ============================================== ============ ========== ======== =============
flat-5  gated RTL (40bcb59), both levels under v1      v1           +23.0 ps   +8.6 ps  0 of 596
flat-6  gated RTL, both levels under v2                v2           +14.8 ps   -1.2 ps  0 of 596
flat-7  flat-6 with chains kept by clock gate          v2           +12.5 ps   -0.5 ps  0 of 596
flat-8  flat-7 with the top's inputs repaired against  v2           +12.5 ps   +3.5 ps  0 of 596
        the flat reference (fa1bb7c)
flat-9  the layouts of so-5 (e314bd9): record region   v2           +12.5 ps   +8.1 ps  0 of 596
        fixed, the top's tree without BUFx12f
======= ============================================== ============ ========== ======== =============

flat-5 gave the needs from which v2 was derived. The record's top margin was 110 to 337 ps at every
position, where the layouts before gating had missed by 65 to 156 ps (flat-2, runs/top-r6.rst), since
`rec_valid` now drives one edge register per lane. A first run of flat-5 read parasitics copied from the
layout before (make check-flat-timing did not wait for the new copy) and reported -298.7 ps inside the
quantizer of every lane; the check now depends on the copies.

flat-6 and flat-7 missed hold by 1.2 and 0.45 ps at `in_data` bits of the top's west port, whose budget
counts from the mean clock arrival at the registers. In the top's own runs the mean is that of the top's
registers; flat timing counts the lanes' registers too, and at FF those sit earlier than the top's, so the
same path has about 9 ps less hold slack flat. The top's ECO stage now repairs the west and east inputs
against a minimum input delay 12 ps below the constraint's (port_hold_margin in
flow/orford_rdo/settings.tcl), which added 475 cells at the top, and flat-8 passed.

Worst top margins against v2 in flat-8, in ps, by position:

========== ================ ================ ================ ================
ports      lane 0           lane 1           lane 2           lane 3
========== ================ ================ ================ ================
feed_*     180              196              200              180
rst_n      227              237              240              170
rec_*      112              80               78               237
ring_in_*  885 (top)        253 (lane 0)     248 (lane 1)     242 (lane 2)
ring_out_* 253 (lane 1)     248 (lane 2)     242 (lane 3)     1,042 (top)
========== ================ ================ ================ ================

flat-9 is make signoff's own check on the build of so-5, whose per-port table doc/plan.rst gives. Its
lowest top margins are 171.5 ps for the feed, 45.5 ps for the record (lane 0), 236.9 ps for the resets and
247.2 ps between lanes.

Not run: flat timing in the shift mode, where the scan ends are timed only by each level's sign-off.
