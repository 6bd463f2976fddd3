g1250-1: the 1.25 GHz grade from the 1.0 RTL
============================================

The grade's levels were first built from the RTL of release 1.0 with the flow of that release, each
synthesized for 0.800 ns. Every run below was made with `make` on 4 threads at the commit it names, with
timing from the stages' own reports (flow/report.tcl and the ECO report, one corner a session, extracted
wires after routing) unless a line says otherwise.

Synthesis for the grade's clock
-------------------------------

Release 1.0's reading of its own layouts, scaled to 0.800 ns, had every level about 110 ps short, with the
lane's worst path running through 13 full-adder stages in the row transform. Synthesized for 0.800 ns, the
same RTL builds faster carry networks where the clock needs them, at 2% more cells.

================ ================= ================= =======================================================
level            cells at 0.909 ns cells at 0.800 ns estimate of the layout at 0.800 ns
================ ================= ================= =======================================================
`rdo_lane`       22,625            23,121            met with 3 ps to spare, latest path in the pricer
`orford_rdo`     24,424            24,585            missed by 37 ps, from `u_reset_sync` to `out_valid`
================ ================= ================= =======================================================

g1250-l1 (commit 2f90559) laid the lane out at +18.2 ps after placement and +15.7 ps setup and +8.6 ps hold
after its ECO. Its worst path now runs from `u_quantizer.g_lane[0].biased1` through the product of one nibble
of the quantizer into `product2[20]`. A whole sign-off run of that lane passed every check except `record`,
which had no recorded row for the new level yet: setup +20.7 ps, hold +8.6 ps, IR drop 0.26%, 15.25 mW,
23,103 cells, 60.0% utilization, and 27 of 30 and 18 of 20 mutants caught. No RTL change was needed for the
lane.

g1250-t1 placed the top at +53.9 ps, but missed by 20.5 ps after the clock tree and by 51.7 ps after global
routing, and the routing stage refused to start. A timing of the global routes by scripts/endpoint_slack.tcl
found 83 endpoints within 50 ps and five that missed: the scan inputs of lanes 0, 2 and 3 from the top's
`scan_in` ports (-29.1 ps at worst) and `out_valid` from the reset synchronizer (-13.2 ps). Both come from
the clock tree. The tree was 14 levels deep, with arrivals from 291 to 682 ps at SS, the lanes' registers
were clocked up to 110 ps before the top's mean arrival, which the scan ports' delay counts from, and the
reset synchronizer 95 ps after it. The top's final netlist at global routing held 5,568 hold cells.

Clock tree and hold repair
--------------------------

runs/hold-1.rst traces the hold cells to their causes on the so-5 placement. Its changes (commits 3c74a22
and 55f9dad: the field SRAMs clocked one level above their writers' gate, a BUFx2 in front of each lane's
clock pin, and hold repair only where it misses) were then used at both levels of both grades. g1250-t2
(55f9dad) routed the top: +5.6 ps after global routing, +1.2 ps setup and +8.1 ps hold after the ECO, and
flat timing (flat-11) missed by 2.4 ps with every lane port timed. Every failing flat path ran from `out_ready` to `u_out_port.out_data`, and
each carried two BUFx4 hold cells (84 ps at SS) after the pin.

The west and east inputs count from the reference register's clock, early for hold and late for setup,
and no part of the two clock paths is taken back as shared, so the 5% derates on a tree of about 600 ps
at SS put 80 ps between them at SS and 40 ps at FF. Each picosecond of hold bought at FF with cells costs
about two at SS. The following variants were laid out from g1250-t2's placement.

======= ======================================================= =============== ========== ============
variant change                                                   global route    ECO        flat
======= ======================================================= =============== ========== ============
A       tree root of BUFx12f                                     +12.4 ps        not run    not run
B       tree root of BUFx16f, buffers up to 120 um apart         +2.5 ps         not run    not run
C       leaf clusters of 24 sinks within 40 um                   +4.7 ps         not run    not run
D       A and C                                                  +1.5 ps         not run    not run
E       `out_ready` into the east output gate's enable (RTL)     +1.1 ps         -2.6 ps    not run
F       hold margin 4 ps, no extra port margin                   +4.1 ps         +1.3 ps    not run
F15     F, with the ECO repairing setup within 15 ps             as F            +18.7 ps   +14.5 ps
G15     F15 and E                                                as E            +14.2 ps   -5.1 ps
======= ======================================================= =============== ========== ============

A to D were judged after global routing. The root buffers cut the latency by about 100 ps, but A put 271
BUFx12f into the tree, the cells that had taken the idle power share over its limit in release 1.0, and
none of them reached the ECO's margin. E, reviewed before it was written (doc/design_review.rst, P1 to
P4), moved the critical path to the west port, where `in_data[7]` into `u_in_port.main_data[7]` took four
hold cells, and flat timing with it missed. F15 was kept (commit 7c639f1): hold is repaired 4 ps beyond
the 8 ps uncertainty, the ports get no margin beyond that, since the lanes' registers no longer come before
the top's at FF, and the top's ECO repairs setup within 15 ps.

Results
-------

At 7c639f1 both grades were built with `make views`, and `make check-flat-timing check-flat-timing-shift`
ran on each: g1250-l3, g1250-t3 and flat-12 at 1.25 GHz, lane-t3, top-t3 and flat-13 at 1.1 GHz.

================= ====== ============== ============== ================ ============================
level             grade  setup (ps)     hold (ps)      hold cells       flat setup / hold, func
================= ====== ============== ============== ================ ============================
`rdo_lane`        1.1    +14.6          +8.3           639
`orford_rdo`      1.1    +45.7          +4.1           1,187            +14.6 / +4.1
`rdo_lane_g1250`  1.25   +14.5          +8.2           659
`orford_rdo_g1250` 1.25  +18.7          +4.5           1,191            +14.5 / +4.6
================= ====== ============== ============== ================ ============================

Flat timing in shift mode passed at both grades with every lane port timed (hold +4.1 and +4.6 ps). Hold
cells in the final netlists, before and after:

================= ====================================== =======================
level             release 1.0 flow                       7c639f1
================= ====================================== =======================
lane, 1.1 GHz     965 (so-5)                             639
top, 1.1 GHz      5,394 (so-5)                           1,187
lane, 1.25 GHz    960 (g1250-l1)                         659
top, 1.25 GHz     5,568 after global routing (g1250-t1)  1,191
================= ====================================== =======================

flat-11 also gave the needs from which the grade's lane budget set was derived (doc/plan.rst, port
budgets). On the layouts of 7c639f1 the record's top margin fell from 157 to 89 ps and the reset's from 120
to 98 ps, since the lanes' clock pins now sit behind a cell of their own; every margin stays positive.

Not run: the variants' sign-off, and flat timing of A to E.
