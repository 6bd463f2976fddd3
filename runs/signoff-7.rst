signoff-7: release 1.4 at both grades
=====================================

so-15 and so-16 are `make signoff SIGNOFF_FLAGS=--record` on clean checkouts of commit b108bdd with empty
build folders, so-15 at 1.1 GHz (4 sign-off jobs, 148 min) and so-16 at 1.25 GHz (`GRADE=g1250`, 10 jobs,
77 min, with its layouts built beforehand by the same targets in 8 min). Their build inputs are release
1.4's: the clock gates of runs/power-2.rst and the flow that places them.

======================================= =========================== ===========================
figure                                  so-15, 1.1 GHz              so-16, 1.25 GHz
======================================= =========================== ===========================
verdict, lane and top                   SIGNOFF PASS, SIGNOFF PASS  SIGNOFF PASS, SIGNOFF PASS
setup / hold, lane                      +30.2 / +7.7 ps             +22.3 / +8.0 ps
setup / hold, top                       +46.3 / +3.4 ps             +21.9 / +2.8 ps
power at full load, lane / whole        26.15 / 135.62 mW           28.49 / 147.42 mW
standard cells at full load, whole      51.41 mW (-19.4%)           59.15 mW (-19.8%)
IR drop, lane / top / summed            0.35% / 0.74% / 1.09%       0.31% / 0.87% / 1.18%
idle share, whole design                4.6%                        5.0%
flat timing, `func` setup / hold        +20.1 / +4.0 ps             +2.4 / +3.9 ps
flat timing, `shift` setup / hold       +6,871.4 / +4.0 ps          +6,357.2 / +3.9 ps
mutants, lane / top                     26 of 30, 19 of 20 /        the same as so-15
                                        30 of 30, 16 of 20
coverage, lane / top                    100.0 / 97.8%,              the same as so-15
                                        99.7 / 98.2%
spares' farthest point, lane / top      19.3 / 25.2 um              19.3 / 25.1 um
lane utilization, synthesized / placed  51.5% (fails) / 56.7%       52.2% / 57.4%
======================================= =========================== ===========================

Whole-design standard-cell power counts four lanes at their own runs' power and the top's own cells, from
`make power-breakdown` on each build. Release 1.3 drew 63.79 mW at 1.1 GHz (so-13) and 73.72 mW at 1.25 GHz
(so-14), so the target of at least 10% less is met at both grades.

Project checks
--------------

Both runs' `make checks` failed, on two checks. The lane 9 proof's hold task ended undecided at the
commit they ran: the gated SRAM and table clocks need the model to step on the global clock, which 23b9e79
added (runs/power-2.rst). `make check-mutant-proofs` was run again on so-15's build from 23b9e79, whose
layouts and every other check's input are those of b108bdd: all 20 proofs passed
(11 quick and 9 long, 9 min), the lane 9 hold task among them. so-16's build was not kept, so its proofs were not run again there; so-18 ran them (below).

so-17 and so-18
---------------

so-17 (1.1 GHz) and so-18 (1.25 GHz) are `make signoff SIGNOFF_FLAGS=--record` on clean checkouts of commit
23b9e79 with empty build folders, the layouts built beforehand by the same targets (4 min for both grades
side by side), then sign-off with 12 and 14 jobs (32 and 34 min). Their runs/signoff.csv rows equal so-15's
and so-16's in every figure, as do the project checks' figures above. so-18 ended "signed off at g1250: both
levels pass and every check passes", the lane 9 hold proof among them. so-17's checks failed only on the
lane's utilization (51.5%).

Release runs, on so-17's and so-18's builds, each with its own output folder and 14 jobs, one after another:

================== ============ ===================================================================
level              time         result
================== ============ ===================================================================
rdo_lane           301 s        SIGNOFF PASS, 29 passed
rdo_lane_g1250     367 s        SIGNOFF PASS, 29 passed
orford_rdo         873 s        SIGNOFF PASS, 30 passed
orford_rdo_g1250   874 s        SIGNOFF PASS, 30 passed
================== ============ ===================================================================

`make power-breakdown` on both builds gave the classes of doc/plan.rst (Power). The macro timing tables of
the SRAMs (`make macro-tables`) were not taken again on these builds, and the 1.25 GHz tables were not taken
on release 1.3 or 1.4, so part of the macro timing record stays open. The clock arrival tables and the grid
and IR text of doc/integration.rst remain release 1.3's.

The lane's synthesized utilization is 51.5% at 1.1 GHz against the plan's 54% with its 2% band (release 1.3:
52.6%), and 52.2% at 1.25 GHz (53.2%). The clock gates took the hold multiplexers of 1,748 lane registers
(the register cost table and the transform's stored rows, columns and coefficients) out of the netlist,
while the outline stays at 71.28 x 142.56 um, as this release requires. The outline was sized at 54% from
the first synthesis. Shrinking it would move the lane's pin table, the top's floorplan and the channels,
and adding cells to fill it is not done, so the miss stands in signoff/pending with its figure. The placed
lane fills 56.7% of its core, within the 60% bound.
