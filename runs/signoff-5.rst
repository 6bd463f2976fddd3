signoff-5: release 1.3 at 1.1 GHz, and the top's routing at the lanes' pins
===========================================================================

so-12 is `make signoff SIGNOFF_JOBS=8 LAYOUT_THREADS=4 SIGNOFF_FLAGS=--record` from a clean checkout of
commit c578d45 with an empty build folder and the locked files beside it, 1.1 GHz. It rebuilt both levels
from synthesis, ran the lane's whole sign-off, the top's, the power of each level's idle window and
`make -k checks`.

====== ======= ========= ===================================================================================
run    grade   commit    outcome
====== ======= ========= ===================================================================================
so-12  1.1     c578d45   `rdo_lane` SIGNOFF PASS (28 passed), `orford_rdo` SIGNOFF FAIL on routing alone
                         (28 passed); every project
                         check passed; 88 min from an empty build folder
====== ======= ========= ===================================================================================

============================== ===================== =====================
figure                         rdo_lane              orford_rdo
============================== ===================== =====================
period                         0.909 ns              0.909 ns
setup / hold slack             +20.8 / +6.6 ps       +29.6 / +5.2 ps
clock latency / skew           356 / 19.3 ps         652 / 45.6 ps
port skew                      7.5 ps                23.8 ps
power over full load           40.52 mW              201.83 mW, the lanes
                                                     at 40.52 mW each
IR drop over full load         0.35% (VDD, 2.42 mV)  0.91% (VSS, 6.40 mV)
                               at the cost table     at `u_lane1`
                               SRAM's clock buffer
cells                          22,621 synthesized    24,345 synthesized,
                                                     114,748 all levels
utilization by sign-off        59.6%                 70.0%
coverage, lines / branches     100.0% / 97.9%        99.7% / 98.2%
mutants, all / control         27 of 30, 18 of 20;   30 of 30, 16 of 20
                               3 proved equivalent
                               by sign-off
router and DRC deck faults     0 / 0                 346 rule faults / 0
============================== ===================== =====================

The project's checks within the run (`make -k checks`) all passed: the four-state reset check on RTL and
netlists, the lane at one coefficient per cycle, the scan shift of 12 lane and 68 top chains, utilization
and channels, the spare cells (lane within 19.4 um of every free point against 24 um, top 24.9 against 30),
the IR sum (1.26% on the worst rail against 3%), the idle share (4.4% for the whole design against full load,
the top's own cells 16.1% and a lane 1.9%, not judged alone), flat timing in `func` (+16.1 / +4.5 ps) and in
`shift` (+6,660.7 / +4.5 ps) with all 596 lane ports timed, and every mutant proof. The SLVT shares of the
synthesized netlists are 4.6% (lane) and 2.8% (top).

The top's routing check failed on `rules/Lef58EolKeepOut/M4` (106) and `rules/Lef58EolKeepOut/M5` (240),
all between a top net and a lane, at the lanes' north pins (M5) and at their west and east ring pins (M4),
for example `_0008_ and inst:u_lane3 at 325.488 142.464 um`. Every other check of the top passed, the kit's
DRC deck on the merged GDS among them.

Cause. This build's lane abstract drew the 1 um band along its edges with the shapes as they are
(commit f465428). The lanes' new grid (SRAM straps) had changed the lane's own routing along its north edge,
and with the abstract's grown shapes the top's router then left four spacing faults on M5 at `rec_data[3]`
of every lane, where release 1.2's lane had routed clean with the same pins and the same grown
obstructions. The exact shapes let the router close, but they expose the line ends of the lanes' wires next
to their pins, and the router does not keep the end-of-line keep-out of LEF58_EOLKEEPOUT against a block's
obstructions, while sign-off's checker does. Commit da3fa52 returns to grown shapes.

What was tried against the four faults at `rec_data[3]`, each on a trial top at 1.1 GHz, with the result of
its detailed route:

=========================================================== ======================================
trial                                                       faults left by the router
=========================================================== ======================================
lane pins three tracks apart                                16 (four pins a lane)
M6 keep-out over each lane's north band at the top          20, with M4 shorts
M4 top track kept free along the lane's north pins          4 (the obstruction shows in the abstract)
wires of the failing nets destroyed and routed again, 3x    4
router seed 1; wires off the tracks                         4; 4
M4 and M6 keep-outs over the lanes' north band at the top   4, with the net reaching the pin straight
                                                            down on M5
grown shapes of factor 1, and of factor 3                   8; 4
edge band of 0.5 um                                         4
exact shapes (so-12)                                        0, and 346 rule faults at sign-off
obstructions over every layer in use                        over 1,500
M6 closed over the north pin band in the abstract alone     4
north pins 0.3 um long instead of 0.084                     4, each fault now as long as the pin
=========================================================== ======================================

The faults sit between the left edge of the pin and 66 nm left of it, over the pin's whole height, where
the grown obstruction of the lane's edge band covers the pin, and they follow the pin when it is made
longer. So they lie between the pin and the abstract's obstruction around it, whatever the top's wire does,
and 66 nm is short of the 72 nm that M5 needs beside a wide shape. In release 1.2's abstract the M5
obstruction and the pins there are the same, and the M4 and M6 obstructions differ, but closing M6 over the
band did not clear the faults. The trials do not yet show why the router carves the obstruction closer at
this pin in the new lane alone. An abstract whose obstructions keep M5's 72 nm from every pin, or a lane
layout along the north pins that the top reaches as it did in release 1.2, is the next step.

Flat timing. On this build the flat worst path in `func` is `u_sample_bus.kind[2][0]` to `u_sample_bus.stage_data[0][46]`, a register path of the top at +16.1 ps, 0.05 ps ahead of the four lanes' transform path from `u_fdct4x4.u_row.once` to `odd0[30]` (+16.2 ps flat, +20.8 ps worst in the lane's own sign-off). The top's path meets its own sign-off with more margin, since the top's worst there is +29.6 ps, and the flow repairs setup at the top only within its 15 ps ECO margin; a larger margin in the top's ECO stage and, in the lane, the transform's adder chains (seven full adders deep) are what would raise it. The lane's own setup fell from +30.3 to +20.8 ps with its new grid. At 1.25 GHz, on the same commit's
layouts (the working build, not a sign-off run), flat timing keeps +3.9 ps of setup and +4.2 ps of hold:
the worst path runs from `in_data` through the input slice's hold cells to `u_in_port.main_data`, whose
input delay flat timing counts from a mean clock arrival that the lanes' registers move 17 to 23 ps later at
SS and earlier at FF than the top's own. Release 1.2's +0.8 ps came from 44 hold cells that global route
put behind `out_ready`; on release 1.3's layout that family keeps more, and the 12 ps of extra hold that the
ECO stage now keeps at the west and east inputs, for flat hold at FF, is what limits the `in_data` family.
Taking the hold cells out after routing and repairing hold in a window moved for the flat reference did not
converge (commit a7004e1). What would raise it: timing the ports in flat from the top's own registers, as the
top alone does, or giving the lanes' clock pins an insertion that puts their registers at the top's mean
arrival at both corners.
