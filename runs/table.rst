Runs
====

Slack of a placement run is at SS with ideal clocks, OCV derates and uncertainty, on the placed database
with estimated wires, before any hold repair. A routed run is timed one corner a session on the routed
database with extracted parasitics: WNS and TNS at SS, hold at the worse of SS and FF. Overflow is that of
the last global route, DRC the router's count after detailed routing. Area is the cell and macro area and
its share of the core.

======== ================ ========== ========= ======== ========= ======== ======= ================
run      level            stage      WNS (ps)  TNS (ps) hold (ps) overflow DRC     area (um2)
======== ================ ========== ========= ======== ========= ======== ======= ================
lane-p1  rdo_lane         placement  +8.6      0        -5.9      not run  not run 5,466 (59.0%)
lane-p2  rdo_lane         placement  +15.4     0        -10.6     not run  not run 5,471 (59.2%)
top-p1   orford_rdo       placement  -1044.9   -69,997  +15.3     not run  not run 49,660 (70.5%)
top-p2   orford_rdo       placement  -270.3    -795     -10.2     not run  not run 49,568 (70.3%)
top-p3   orford_rdo       placement  -48.9     -1,966   -10.2     not run  not run 49,568 (70.3%)
top-p4   orford_rdo       placement  +57.3     0        -10.6     not run  not run 49,573 (70.3%)
lane-p3  rdo_lane         placement  +9.6      0        -8.2      not run  not run 5,997 (59.4%)
top-p5   orford_rdo       placement  +27.4     0        -10.1     not run  not run 52,775 (71.1%)
lane-r1  rdo_lane         GDS        +17.3     0        +8.4      0        0       6,168 (61%)
lane-r2  rdo_lane         GDS        +19.3     0        +8.4      0        0       6,087 (60%)
lane-r3  rdo_lane         GDS        +19.3     0        +8.4      0        0       6,087 (60%)
lane-r4  rdo_lane         GDS        +17.6     0        +8.4      0        0       6,085 (60%)
top-r1   orford_rdo       det. route not run   not run  not run   0        998     not read
top-r2   orford_rdo       det. route +30.2     0        +7.9      0        2       53,422 (72%)
top-r3   orford_rdo       GDS        +33.3     0        +9.7      0        0       53,269 (72%)
top-r4   orford_rdo       GDS        +31.4     0        +9.6      0        0       53,788 (71%)
top-r5   orford_rdo       GDS        +32.0     0        +8.9      0        0       53,624 (71%)
top-r6   orford_rdo       glob. rte. -133.6    -190     +9.2      0        not run 53,594 (71%)
top-r7   orford_rdo       det. route not run   not run  not run   0        2       53,668 (71%)
top-r8   orford_rdo       GDS        +23.7     0        +9.1      0        0       53,662 (71%)
top-r9   orford_rdo       GDS        +31.9     0        +7.9      0        0       53,746 (71%)
flat-1   both             flat       +17.6     0        +8.4      n/a      n/a     n/a
flat-2   both             flat       +17.6     0        +4.7      n/a      n/a     n/a
flat-3   both             flat       +17.6     0        +6.7      n/a      n/a     n/a
so-2-l   rdo_lane         sign-off   +23.9     0        +8.1      0        0       4,075 (59.9%)    
so-2-t   orford_rdo       sign-off   +29.4     0        +8.7      0        0       7,159 (71.1%)    
flat-4   both             flat       +17.6     0        +4.7      n/a      n/a     n/a
flat-5   both             flat       +23.0     0        +8.6      n/a      n/a     n/a
flat-6   both             flat       +14.8     0        -1.2      n/a      n/a     n/a
flat-7   both             flat       +12.5     0        -0.5      n/a      n/a     n/a
flat-8   both             flat       +12.5     0        +3.5      n/a      n/a     n/a
so-5-l   rdo_lane         sign-off   +18.1     0        +9.0      0        0       4,024 (59.4%)
so-5-t   orford_rdo       sign-off   +46.2     0        +7.9      0        0       6,395 (70.1%)
flat-9   both             flat       +12.5     0        +8.1      n/a      n/a     n/a
top-h1   orford_rdo       ECO        +23.2     0        +8.1      0        0       52,551 (70%)
flat-10  both             flat       +12.5     0        +8.1      n/a      n/a     n/a
g1250-l1 rdo_lane_g1250   GDS        +15.7     0        +8.6      not read 0       not read
g1250-t1 orford_rdo_g1250 glob. rte. -51.7     not read +7.5      0        not run 52,964 (70%)
g1250-t2 orford_rdo_g1250 ECO        +1.2      0        +8.1      not read 0       not read
flat-11  both             flat       -2.4      -29.4    +8.2      n/a      n/a     n/a
g1250-l3 rdo_lane_g1250   ECO        +14.5     0        +8.2      0        0       6,077 (60%)
g1250-t3 orford_rdo_g1250 ECO        +18.7     0        +4.5      0        0       52,614 (70%)
flat-12  both             flat       +14.5     0        +4.6      n/a      n/a     n/a
lane-t3  rdo_lane         ECO        +14.6     0        +8.3      0        0       6,008 (59%)
top-t3   orford_rdo       ECO        +45.7     0        +4.1      0        0       52,564 (70%)
flat-13  both             flat       +14.6     0        +4.1      n/a      n/a     n/a
so-6-l   rdo_lane_g1250   sign-off   +18.5     0        +7.2      0        0       4,067 (59.8%)
so-6-t   orford_rdo_g1250 sign-off   +21.0     0        +3.7      0        0       6,111 (69.7%)
flat-14  both             flat       +14.5     0        +4.6      n/a      n/a     n/a
so-7-l   rdo_lane         sign-off   +17.9     0        +7.0      0        0       3,998 (59.1%)
so-7-t   orford_rdo       sign-off   +54.8     0        +2.8      0        0       6,061 (69.6%)
flat-15  both             flat       +14.6     0        +4.1      n/a      n/a     n/a
so-8-l   rdo_lane         sign-off   +30.3     0        +7.3      0        0       4,047 (59.6%)
so-8-t   orford_rdo       sign-off   +37.3     0        +2.8      0        0       6,202 (69.8%)
flat-16  both             flat       +23.9     0        +3.9      n/a      n/a     n/a
so-9-l   rdo_lane_g1250   sign-off   +23.0     0        +7.3      0        0       4,105 (60.2%)
so-9-t   orford_rdo_g1250 sign-off   +21.1     0        +3.2      0        0       6,280 (69.9%)
flat-17  both             flat       +0.8      0        +4.2      n/a      n/a     n/a
eco-2a   orford_rdo       metal ECO  +28.6     0        +4.0      n/a      0       not read
eco-2b   orford_rdo_g1250 metal ECO  +7.3      0        +3.9      n/a      0       not read
so-10-l  rdo_lane         sign-off   +30.3     0        +7.3      0        0       4,047 (59.6%)
so-10-t  orford_rdo       sign-off   +37.3     0        +2.8      0        0       6,202 (69.8%)
flat-18  both             flat       +23.9     0        +4.0      n/a      n/a     n/a
so-11-l  rdo_lane_g1250   sign-off   +23.0     0        +7.3      0        0       4,105 (60.2%)
so-11-t  orford_rdo_g1250 sign-off   +9.8      0        +3.1      0        0       6,280 (69.9%)
flat-19  both             flat       +0.8      0        +3.9      n/a      n/a     n/a
so-12-l  rdo_lane         sign-off   +20.8     0        +6.6      0        0       4,048 (59.6%)
so-12-t  orford_rdo       sign-off   +29.6     0        +5.2      0        346     6,338 (70.0%)
flat-20  both             flat       +16.1     0        +4.5      n/a      n/a     n/a
so-13-l  rdo_lane         sign-off   +18.1     0        +5.7      0        0       4,032 (59.5%)
so-13-t  orford_rdo       sign-off   +38.1     0        +3.7      0        0       6,272 (69.9%)
flat-21  both             flat       +13.5     0        +4.0      n/a      n/a     n/a
so-14-l  rdo_lane_g1250   sign-off   +28.1     0        +7.8      0        0       4,106 (60.2%)
so-14-t  orford_rdo_g1250 sign-off   +20.0     0        +3.9      0        0       5,995 (69.5%)
flat-22  both             flat       +16.8     0        +4.2      n/a      n/a     n/a
so-15-l  rdo_lane         sign-off   +30.2     0        +7.7      0        0       3,925 (58.4%)
so-15-t  orford_rdo       sign-off   +46.3     0        +3.4      0        0       6,174 (69.8%)
flat-23  both             flat       +20.1     0        +4.0      n/a      n/a     n/a
so-16-l  rdo_lane_g1250   sign-off   +22.3     0        +8.0      0        0       3,996 (59.1%)
so-16-t  orford_rdo_g1250 sign-off   +21.9     0        +2.8      0        0       6,296 (69.9%)
flat-24  both             flat       +2.4      0        +3.9      n/a      n/a     n/a
ol-1     rdo_lane         glob. rte. +9.3      0        +8.1      0        not run 5,762 (58.5%)
ol-2     rdo_lane_g1250   glob. rte. +12.9     0        +8.1      0        not run 5,835 (59.2%)
ol-3     rdo_lane         glob. rte. +13.4     0        +8.1      0        not run 5,763 (60.3%)
ol-4     rdo_lane_g1250   glob. rte. +15.7     0        +8.1      0        not run 5,832 (61.0%)
top-b1   orford_rdo_g1250 glob. rte. -28.9     -50      +4.5      0        not run not read
top-b2   orford_rdo_g1250 GDS        +2.1      0        +4.3      0        0       not read
top-b3   orford_rdo_g1250 GDS        +8.2      0        +3.6      0        0       not read
top-b4   orford_rdo_g1250 GDS        +9.8      0        +4.1      0        0       not read
top-b5   orford_rdo_g1250 GDS        +0.9      0        +3.4      0        0       not read
so-19-l  rdo_lane         sign-off   +19.7     0        +7.8      0        0       3,923 (60.2%)
so-19-t  orford_rdo       sign-off   +96.5     0        +4.4      0        0       5,953 (69.7%)
so-20-l  rdo_lane         sign-off   +16.9     0        +8.1      0        0       3,923 (60.2%)
so-20-t  orford_rdo       sign-off   +30.2     0        +1.8      0        0       6,255 (70.1%)
flat-25  both             flat       +13.0     0        +4.6      n/a      n/a     n/a
so-21-l  rdo_lane_g1250   sign-off   +19.1     0        +6.4      0        0       4,014 (61.1%)
so-21-t  orford_rdo_g1250 sign-off   +16.8     0        +2.1      0        0       6,255 (70.1%)
flat-26  both             flat       +11.3     0        +4.2      n/a      n/a     n/a
so-22-l  rdo_lane         sign-off   +16.9     0        +8.1      0        0       3,923 (60.2%)
so-22-t  orford_rdo       sign-off   +21.6     0        +3.3      0        0       6,458 (70.4%)
flat-27  both             flat       -2.7      -14.1    +2.9      n/a      n/a     n/a
t-2      orford_rdo_g1250 GDS        +3.2      0        +3.7      0        0       not read
flat-28  both             flat       -9.2      not read +3.7      n/a      n/a     n/a
t-3      orford_rdo       GDS        +28.2     0        +2.9      0        0       not read
t-4      orford_rdo_g1250 GDS        +21.3     0        +4.5      0        0       not read
t-5      orford_rdo       GDS        +18.7     0        +4.6      0        0       not read
t-6      orford_rdo_g1250 GDS        -4.1      0        +4.0      0        0       not read
so-24-l  rdo_lane         sign-off   +16.9     0        +8.1      0        0       3,923 (60.2%)
so-24-t  orford_rdo       sign-off   +28.2     0        +2.9      0        0       6,458 (70.4%)
flat-29  both             flat       +13.0     0        +1.6      n/a      n/a     n/a
so-23-l  rdo_lane_g1250   sign-off   +19.1     0        +6.4      0        0       4,014 (61.1%)
so-23-t  orford_rdo_g1250 sign-off   +21.3     0        +4.5      0        0       6,481 (70.4%)
flat-30  both             flat       +8.5      0        +4.0      n/a      n/a     n/a
======== ================ ========== ========= ======== ========= ======== ======= ================

Records: lane-p1.rst (lane-p1, lane-p2), top-p1.rst (top-p1 to top-p4), lane-p3.rst (lane-p3, top-p5),
lane-r1.rst (lane-r1 to lane-r4), top-r1.rst (top-r1 to top-r5), top-r6.rst (top-r6 to top-r9, flat-1 to
flat-3), signoff-1.rst (the sign-off runs so-1 and so-2 and flat-4 on the build of commit 2c8dbaa). top-r6 is
timed on its global routes; flat runs time both levels in one; sign-off rows give the command's own
figures, standard-cell area in um2 and utilization over the core. budget-v2.rst holds flat-5 to flat-8, on
the gated RTL: flat-5 under v1, the others under v2. signoff-2.rst holds the sign-off runs so-3 to so-5
and flat-9. hold-1.rst holds top-h1, timed after its ECO, and flat-10. g1250-1.rst holds the runs of the
1.25 GHz grade from g1250-l1 to flat-13, with lane-t3 and top-t3, the 1.1 GHz levels built by the same flow
(commit 7c639f1); its rows of the grade's levels name them by their sign-off names. signoff-3.rst holds the sign-off runs so-6
(1.25 GHz) and so-7 (1.1 GHz) of commit 54e1174, with flat-14 and flat-15 on their builds. spares-1.rst
holds so-8 and so-9, the sign-off of release 1.2's base with spare cells, with flat-16 and flat-17, and
eco-2.rst the metal-only ECO runs eco-2a and eco-2b on those bases (flow figures of the ECO stage's report,
WNS at SS and hold at FF). signoff-4.rst holds so-10 and so-11, the sign-off of release 1.2, with flat-18
and flat-19. power-1.rst holds the power and IR runs fl-1 to fl-11 over the
full-load window, which are not timing runs. signoff-5.rst holds so-12, release 1.3 at 1.1 GHz from commit
c578d45, whose top failed sign-off's routing check on 346 end-of-line keep-out faults at the lanes' pins
(counted in the DRC column), with flat-20 on its build. signoff-6.rst holds so-13 and so-14, release 1.3 at
1.1 and 1.25 GHz from commit a23547a with the lane's pin table and band, with flat-21 and flat-22 on their
builds, and the working builds pin-1 and pin-2 of commit 2a82de3. signoff-7.rst holds so-15 and so-16, release 1.4 on the
71.28 um lane from commit b108bdd, with flat-23 and flat-24 on their builds (so-17 and so-18 repeat them).
signoff-8.rst holds the outline runs ol-1 to ol-4 (the lane alone, placed utilization in the area column),
the top trials top-b1 to top-b5 at 1.25 GHz (flow figures after the ECO stage), so-19, whose top failed
sign-off's DRC on six markers of one rule that the router does not count, and so-20 and so-21, release 1.4
on the 70.20 um lane from commit 18bfbf7, with flat-25 and flat-26 on their builds. signoff-9.rst holds release 1.5 (and t-1, a
working build whose top stopped in sign-off's RTL check, which has no row): so-22 from commit cfedbb4, signed off at both levels
but failing flat timing (flat-27), with t-2, the 1.25 GHz top of the same commit, and flat-28 on it; the top
trials t-3 to t-6 with the ECO's port setup margin (flow figures after the ECO stage, t-3 and t-4 with the
top's sign-off slack; t-5 and t-6 setup in the ECO's own view, which adds 25 ps to the input delays); and
so-24 and so-23, release 1.5 at 1.1 and 1.25 GHz from commit 5a575e4, with flat-29 and flat-30.
