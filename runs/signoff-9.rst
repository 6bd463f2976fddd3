signoff-9: release 1.5, the top's record holding and its lanes' setting
==========================================================================

Release 1.5 changes the top's RTL in two places (commits 5bc69eb and cfedbb4): `rd_select` holds two records
per lane, and the four lane instances take the top's `COEFFS_PER_CYCLE`. Synthesis writes the lane
instances without their parameter once it has checked it against the lanes' built setting (ceb0b43). The
lanes' RTL and flow are unchanged, and they build to release 1.4's lanes: so-22's and so-24's lane DEFs are
equal line for line, so-23's lane GDS holds the same shapes on every layer as the earlier 1.25 GHz build of
cfedbb4, and the lanes' sign-off figures equal so-20's and so-21's. The runs below lay the top out again
and sign off both grades.

First builds
------------

t-1 is `make signoff` at 1.1 GHz on a working build of 5bc69eb with ceb0b43 (5 layout threads, 10 sign-off
jobs). The lane signed off. The top's `rtl` check stopped before it compared anything:

::

  ERROR rtl          0 of 1 items passed, 121 s
          error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Each lane's two holding registers were an array of two words, each word behind its own clock gate, which
sign-off's reader takes as a memory with two write clocks and cannot map. cfedbb4 writes them as two
registers with a read multiplexer, and the reader then finds no memory in the top. t-1 was stopped there.

so-22 is `make signoff SIGNOFF_FLAGS=--record` at 1.1 GHz on a clean checkout of cfedbb4 with an empty
build folder (14 jobs, 36 min). Both levels gave SIGNOFF PASS (lane +16.9 / +8.1 ps, top +21.6 / +3.3 ps),
and every project check passed but flat timing in `func`:

::

  FIGURE flat_setup_slack_ps -2.7
  FIGURE flat_hold_slack_ps 2.9
  flat_timing: FAIL in the func mode, setup -2.7 ps, hold 2.9 ps, 0 lane ports without a timed path, 0 off their clock

The worst paths (flat-27) run from `out_ready` to six of `u_out_port.out_data`'s registers. The top alone
times the same paths at +21.6 ps. Flat timing counts the input's budget from the register nearest the mean
clock arrival of every register in the design, the lanes' included, and here that reference lay 24 ps later
at SS, against the capture registers, than the top's own. Two hold cells that global route's repair had put
on `out_ready`'s fan-out take 69 ps of the path at SS, while flat timing gives those paths +37 to +60 ps of
hold at FF. The 1.25 GHz layout of the same commit (t-2) failed the same way with -9.2 ps (`out_ready` to
`out_data[38]`) and -7.6 ps (`in_data[23]` to `main_data[23]`, behind six hold cells), flat hold +3.7 ps,
and its ECO ended at +3.2 ps of setup in the top alone.

The top's ECO already lowers the west and east inputs' minimum input delay by `port_hold_margin` (12 ps),
since flat timing's reference also moves at FF. 5a575e4 adds the same for setup: while it repairs and judges,
the ECO raises those inputs' maximum input delay by `port_setup_margin` (25 ps, from the 24 ps above), so its
setup repair takes out or sizes the port paths' buffers and its hold repair adds none that break that bound.
Trials on copies of so-22's and t-2's builds, the top laid out again from the floorplan:

======= ======== ================= ================= ============== ==================== ==================
run     grade    port margins      ECO setup / hold  top alone      flat `func`          flat `shift`
                 setup / hold (ps) (ps, its view)    setup / hold   setup / hold (ps)    setup / hold (ps)
======= ======== ================= ================= ============== ==================== ==================
so-22   1.1 GHz  0 / 12            +22.5 / +4.6      +21.6 / +3.3   -2.7 / +2.9          +6,428.0 / +2.9
t-2     1.25 GHz 0 / 12            +3.2 / +3.7       not run        -9.2 / +3.7          not run
t-3     1.1 GHz  25 / 12           +23.9 / +3.8      +28.2 / +2.9   +13.0 / +1.6         +6,428.4 / +1.6
t-4     1.25 GHz 25 / 12           -4.2 / +4.0       +21.3 / +4.5   +8.5 / +4.0          +6,622.2 / +4.0
t-5     1.1 GHz  25 / 4            +18.7 / +4.6      not run        +13.0 / +2.9         not run
t-6     1.25 GHz 25 / 4            -4.1 / +4.0       not run        +8.6 / +4.0          not run
======= ======== ================= ================= ============== ==================== ==================

The ECO's setup figure counts the raised input delay, so at 1.25 GHz its -4.2 ps are +20.8 ps on the port
paths in the top alone. Both margins of 12 and 4 ps pass, with the same setup. 5a575e4 keeps `port_hold_margin`
at 12 ps, which keeps more hold in hand at the west inputs for builds whose lanes sit earlier at FF.

so-24 and so-23
---------------

so-24 (1.1 GHz) and so-23 (1.25 GHz) are `make signoff SIGNOFF_FLAGS=--record` on clean checkouts of commit
5a575e4 with empty build folders. so-24 built its layouts itself (14 jobs, 45 min, beside other runs); so-23's
layouts were built beforehand by the same targets (about 4 min). Both ended "signed off: both levels pass and
every check passes". so-24 repeats t-3's figures, and so-23 t-4's.

======================================= =========================== ===========================
figure                                  so-24, 1.1 GHz              so-23, 1.25 GHz
======================================= =========================== ===========================
verdict, lane and top                   SIGNOFF PASS, SIGNOFF PASS  SIGNOFF PASS, SIGNOFF PASS
setup / hold, lane                      +16.9 / +8.1 ps             +19.1 / +6.4 ps
setup / hold, top                       +28.2 / +2.9 ps             +21.3 / +4.5 ps
power at full load, lane / whole        26.05 / 135.69 mW           28.86 / 148.97 mW
IR drop, lane / top / summed            0.32% / 0.75% / 1.07%       0.55% / 0.88% / 1.43%
idle share, whole design                4.9%                        5.2%
flat timing, `func` setup / hold        +13.0 / +1.6 ps (flat-29)   +8.5 / +4.0 ps (flat-30)
flat timing, `shift` setup / hold       +6,428.4 / +1.6 ps          +6,622.2 / +4.0 ps
mutants, lane / top                     26 of 30, 19 of 20 /        the same as so-24
                                        30 of 30, 16 of 20
coverage, lane / top                    100.0 / 97.8%,              the same as so-24
                                        99.7 / 98.2%
top's cells, synthesized / area         24,689 / 6,457.8 um2        24,873 / 6,481.4 um2
spares' farthest point, lane / top      18.3 / 25.2 um              18.1 / 25.0 um
lane utilization, synthesized / placed  53.1% / 58.5%               53.8% / 59.2%
======================================= =========================== ===========================

The top has 24,689 cells against release 1.4's 24,373 at 1.1 GHz: the two holding registers add 224
flip-flops and eight clock gates, in the record column regions above the lanes. The top's mutant draw
changed with `rd_select`'s text. Its survivors are 93, 99, 106 and 107, where release 1.4 had 93, 99, 106
and 108; 107 is release 1.4's 108, `ac_q` loaded on every enabled edge of `quant_params`, which the project's
proof formal/top108 covers, and 108 is now a `lane_feed` mutant that sign-off set aside by its own rule. The
lane's draw is unchanged. The sign-off reports' check lines are in runs/signoff/.

DRC of the register files' pin edges
------------------------------------

Sign-off's DRC runs the kit's deck on a random sample of 10 um windows: 36 of the lane's 120 and 149 of the
top's 741 in every run above. The M4 spacing fault of release 1.4's earlier layouts stood at the pin edges
of the lanes' register files (runs/signoff-8.rst), where such a sample can miss it. The lanes of both
grades were therefore checked again at those places by sign-off runs with other draws,
`signoff run signoff/rdo_lane.toml --only drc --seed N` (and `rdo_lane_g1250`), and
`python3 scripts/drc_windows.py` lists the via cuts of layer V4 within 0.5 um of the two pin edges (x 7.8
to 8.5 um and 61.7 to 62.4 um, y 106.8 to 140.4 um) and the windows that hold each:

======== ================================ ========================== ===============================
grade    runs                             cuts in checked windows    result of every run
======== ================================ ========================== ===============================
1.1 GHz  so-22's lane, seeds 1, 4 and 7   245 of 245                 PASS, no rule broken
1.25 GHz seeds 1, 4 and 7 (t-2's lane),   255 of 255                 PASS, no rule broken
         seeds 9 and 10 (so-23's lane)
======== ================================ ========================== ===============================

The seeds were picked by drawing the windows of seeds 1 to 12 without running the deck. t-2's lane has the
same shapes as so-23's, and so-22's lane DEF equals so-24's. Given only seed 1's windows, the script fails
and lists the 136 cuts that they miss. The top's own DRC samples were not widened: the lane's abstract
blocks M1 to M6 over the whole lane but at its north and east pins, so the top draws no M4 near the
register files.

Release runs
------------

Release runs, on so-24's and so-23's builds, each with its own output folder and 14 jobs, one after another,
beside CI's run of 85568f0:

================== ============ ===================================================================
level              time         result
================== ============ ===================================================================
rdo_lane           298 s        SIGNOFF PASS, 29 passed, lock and record passed
orford_rdo         959 s        SIGNOFF PASS, 30 passed, levels, lock and record passed
rdo_lane_g1250     312 s        SIGNOFF PASS, 29 passed, lock and record passed
orford_rdo_g1250   816 s        SIGNOFF PASS, 30 passed, levels, lock and record passed
================== ============ ===================================================================

signoff/pending is empty, and there is no tb/pending. `.ci/run` on a clean clone of 85568f0 with an empty HOME passed
19 of 19 steps in 16 min, the top at one coefficient per cycle among them.

Not run: the top's DRC over every window, and the lanes' DRC over every window beyond the pin edges above.
