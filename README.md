# orford-rdo

orford-rdo is the compound-prediction rate-distortion evaluator of an AV1 encoder pipe. For every block
from 8x8 to 32x32 it blends the candidate predictions that motion search lists (averaged, distance
weighted, wedge, difference weighted, inter-intra smooth and wedge), transforms each residual with 4x4
forward DCTs, quantizes it, prices levels, end of block and signs from per-frame cost tables, and returns
each candidate's rate and distortion and the block's winner. It is built in ASAP7 as a top level
`orford_rdo` with four copies of one hardened lane `rdo_lane`, 20 SRAM macros and about 115,000 cells in
all. One RTL is built in two speed grades, 1.1 GHz and 1.25 GHz, whose levels are `orford_rdo_g1250` and
`rdo_lane_g1250`.

![orford_rdo of release 1.5 at 1.1 GHz (so-24), routed, cells and macros without wires: the field SRAMs at the west, the four lanes along the south edge, the top's logic in the band above them and the spare clusters spread over the free rows](doc/img/orford_rdo_overview.png)

Release 1.5 mends two faults in the top's RTL of release 1.4. A narrower block that followed a 32-wide
block whose last group left lanes parked could get records of other candidates, and a lost record could
stop the east port for good: `rd_select` now has two holding registers per lane (doc/plan.rst, RD
selection). A top built with `COEFFS_PER_CYCLE` = 1 instantiated its lanes at 2: the lanes now take the
top's setting. The lanes' RTL and layout are release 1.4's, and the top was laid out again at both grades,
with its ECO repairing the west and east inputs' setup against the reference that flat timing uses.
Release 1.5 is signed off at both grades from commit 5a575e4: `make signoff SIGNOFF_FLAGS=--record` on
clean checkouts gave SIGNOFF PASS at all four levels with every project check passing (runs/signoff-9.rst,
so-24 at 1.1 GHz and so-23 at 1.25 GHz), and `signoff run --release` passed at all four levels. The
figures below come from so-24 and so-23, with release 1.3's (so-13 and so-14) beside them for power.

## Targets and results

| target | specification | release 1.5 at 1.1 GHz (so-24) | release 1.5 at 1.25 GHz (so-23) | from |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 0.909 ns and 0.800 ns | setup lane +16.9 ps, top +28.2 ps | setup lane +19.1 ps, top +21.3 ps | sign-off `slack` |
| hold at SS, TT and FF | met | lane +8.1 ps, top +2.9 ps | lane +6.4 ps, top +4.5 ps | sign-off `slack` |
| flat timing | met in `func` and `shift` with every lane port timed | `func` +13.0 / +1.6 ps, `shift` +6,428.4 / +1.6 ps (flat-29) | `func` +8.5 / +4.0 ps, `shift` +6,622.2 / +4.0 ps (flat-30) | `make check-flat-timing`, `check-flat-timing-shift` |
| static IR drop at full load | lane 1.0%, top 2.0%, 3% summed per rail | lane 0.32%, top 0.75%; 1.07% summed | lane 0.55%, top 0.88%; 1.43% summed | sign-off `ir`, `make check-ir-sum` |
| standard-cell power at full load | at least 10% below release 1.3 | 51.47 mW against 63.79 mW (so-13), -19.3% | 60.70 mW against 73.72 mW (so-14), -17.7% | `make power-breakdown` |
| power at full load | not a limit | lane 26.05 mW, whole design 135.69 mW (201.41 mW in so-13), of which the SRAMs' Liberty 32.22 mW and the limits' SRAM figures 52.00 mW | lane 28.86 mW, whole design 148.97 mW (222.67 mW in so-14), of which the SRAMs' Liberty 36.26 mW and the limits' SRAM figures 52.00 mW | sign-off `power` |
| idle standard-cell power | at most 15% of full load | 4.9% for the whole design (top's own cells 15.2%, a lane 2.0%, not judged alone) | 5.2% for the whole design (top's own cells 14.2%, a lane 2.8%, not judged alone) | `make check-idle-power` |
| lane utilization | 54%, checked at 54 +- 2% synthesized and at most 60% placed | 53.1% synthesized, 58.5% placed | 53.8% synthesized, 59.2% placed | `make check-utilization` |
| routing | no router or rule fault | 0 at both levels | 0 at both levels | sign-off `routing` |
| lane pins | from the committed table, a clear band in front | 152 of 152 as the table gives; no shape within 72 nm of a pin | the same | `make check-pin-band`, floorplan check |
| DRC and LVS | the kit's deck | both levels pass; the deck ran on 36 of the lane's 120 windows of 10 um and 149 of the top's 741, drawn at random; three more lane runs with other draws covered every via at the register files' pin edges and passed | both levels pass on the same share of windows; five more lane runs covered the register files' pin edges and passed | sign-off `drc`, `lvs`; runs/signoff-9.rst |
| throughput | at least 7,239 samples per 1,000 cycles | 7,845 | 7,845 | bench run `workload`, sign-off `goals` |
| record order | every record in order, for every size, count and input order, at both settings | bench runs `counts` and `backpressure` with blocks after 32-wide blocks that leave lanes parked; the top at `COEFFS_PER_CYCLE` = 1 against the model | the same RTL | sign-off `bench`, `gatesim`; `make check-top-c1` |
| size | lane 50,000, top 32,000 cells, netlist up to 1.5 times | lane 21,194, top 24,689 synthesized | lane 21,867, top 24,873 synthesized | sign-off `size` |
| scan | every functional register on a chain | 68 chains at the top and 12 in the lane; the shift check passes | the same | `make check-scan` |
| mutants | 85% of 30, and 70% of 20 in control | lane 26 of 30 and 19 of 20, top 30 of 30 and 16 of 20 | the same as at 1.1 GHz | sign-off `mutants` |
| mutant survivors | a test or a reason for each | lane 9, 19, 22, 98 and top 93, 99, 107 by proofs that they change no record (top 107 by formal/top108, the number it had in release 1.4's draw), lane 8 and 105 and top 106 killed by unit benches | the same RTL | `make check-mutant-proofs`, `check-unit-benches` |
| coverage | 90% of lines and branches | lane 100.0% / 97.8%, top 99.7% / 98.2% | the same as at 1.1 GHz | sign-off `coverage` |
| spare cells | a mix for typical late changes, spread with a stated bound | lane 378, within 18.3 um of every free point against 24 um; top 1,256, 25.2 um against 30 um | lane 378 within 18.1 um against 24 um; top 1,256, 25.0 um against 30 um | `make check-spares` |

Power and IR figures rest on the SRAMs' typical-only Liberty and are estimates. Power and IR drop are taken
over the lanes' full-load window: in the lane from the first feed beat to the last record of its `stream`
run (19,599 to 23,290 ns at 1.1 GHz, 19,598 to 22,847 ns at 1.25 GHz), at the top over its workload's blocks
(20,432 to 39,164 ns and 20,432 to 36,918 ns), the same windows as release 1.3's. The static IR drop limit of
3% per rail is shared as 1.0% for the lane and 2.0% for the top (doc/plan.rst, Power grid and IR drop).
The SRAMs' part of the power saving is the models': their Liberty charges every clock edge, and a compiled
SRAM draws little on a deselected edge, so the target is set on standard cells alone. doc/plan.rst (Power)
gives release 1.3 and 1.5 by class and the savings left, and runs/power-2.rst each saving beside its
estimate.

Measured again over the full-load window, release 1.2 does not meet the IR limits that applied to it: the
lane drops 0.66% (1.1 GHz) and 0.72% (1.25 GHz) against 0.5%, the top 2.34% and 2.60% against 2.5%, and the
sum reaches 3.00% and 3.33% against 3% (runs/power-1.rst, fl-1 to fl-4), with 201.5 and 222.9 mW for the
whole design. Its sign-off figures were taken with the lanes parked for most of the window. Its idle share is
3.9% and 4.1% of full load.

At 1.25 GHz the lanes' rate per cycle is unchanged, so the evaluator needs 6.370 of its 8 samples per cycle
(doc/plan.rst, Throughput). Blocks alternating 14 and 18 candidates then reach about 8.75 G samples per
second at 16x16, against the 7.963 G that 4K60 at 16 passes needs. Counts of 6 and fewer, count 9 at every
size, count 13 at 8x8 and 8x16, and counts 7 and 10 at 8x8 remain below the need.

## Status

Closed in release 1.5: records of a narrower block that follows a 32-wide block whose last group leaves
lanes parked, which release 1.4 could serve out of order or lose (`rd_select`'s two holding registers per
lane, with an assertion that no record finds both full); the lanes of a top built with `COEFFS_PER_CYCLE` = 1,
which release 1.4 built at 2; the bench runs and the setting-1 check that show both (runs/tests-6.rst); the
interface chapter's rules on illegal input, both resets and table writes, ring resets and CONTROL writes, cut
packets, the last edge of a reset window, CONTROL timing and records waiting behind the FIFO; the top's ECO
repairing the west and east inputs' setup against flat timing's reference; and the DRC of both register
files' pin edges in the lanes by sign-off runs whose windows cover them (runs/signoff-9.rst).

Closed in release 1.4: power at full load, with clock gates on every SRAM port, on the lane's register cost
table and on the transform's registers; the lane's outline derived again at 54% (70.20 x 140.40 um), with
its pin table refitted and the top's floorplan shrunk with the lane row; the lane grid's straps over the
register files moved clear of the pins' wires; a cell that balances the top's tree at the lane clock pins.

Open:

- Releases 1.0 to 1.4 carry both RTL faults above: their tops can serve a narrower block's records out of
  order or lose them after a 32-wide block with parked lanes, and a top of theirs built at
  `COEFFS_PER_CYCLE` = 1 prices every candidate wrongly.
- The g1250 budget set of the lane ports was not derived again for the 70.20 um lanes. On release 1.4's
  layout the top side of `u_lane2/rec_valid` took 6.3 ps more than its share (flat-26); on release 1.5's every
  lane port's top side keeps at least +24.8 ps (flat-30), so the set holds on this build only by measurement.
- The west and east ports of the top move by tens of ps between builds with the clock tree, and the top's
  hold cells at their inputs take much of their margin. The ECO now repairs their setup with 25 ps in hand
  (flow/orford_rdo/settings.tcl), and flat timing keeps +13.0 ps and +8.5 ps on the released layouts, with
  +1.6 ps of hold at 1.1 GHz (flat-29).
- Sign-off's DRC runs the deck on a random fifth of each die's windows, so a rule fault elsewhere than the
  places checked again above can pass unseen. Releases 1.3 and 1.4's earlier layouts (71.28 um lanes) carry
  an M4 spacing fault, 34 nm against 40 nm, between the grid's via pads and the wires on 14 pins of each
  lane's west register file, which their sign-off runs' windows missed (runs/signoff-8.rst, so-19).
- The band above the lanes is about half empty at its east end. Its height was kept at 40 um.
- The lane's router reports 70 faults against its own band obstructions (not layout); sign-off's routing
  and DRC checks pass.
- The top's pins are placed by the pin placer in each build, so they differ between the grades and may move
  with a change to the top (doc/integration.rst, Pins). The lane's pins come from a table.
- Sign-off's mutant check runs the top's bench alone, so it still lists top 93, 99, 106 and 107 as
  survivors, and the lane's bench alone, so it lists lane 8, 9, 19, 22 and 98; the project's proofs and unit
  benches decide them. The proof of top 107 is formal/top108, named by release 1.4's draw. Several proofs
  take a coefficient bound, a unit's read timing or the lane's gate invariant from the documents or from
  simulation (runs/tests-4.rst, runs/tests-5.rst).
- The lane takes a candidate's feed beats back to back only; the interface chapter forbids a gap and the lane
  asserts it. Candidate counts that are not a multiple of four leave lanes parked in a block's last group.
- `COEFFS_PER_CYCLE` = 1 runs only in the project's simulation (`make check-lane-c1`, `make check-top-c1`)
  and has no layout.
- The SRAMs have a typical Liberty view only and are drawn empty in the GDS, so power, IR and SRAM timing
  figures are estimates, and the integrator's DRC and LVS need the real macros.
- At the `ring_clk` scan chain's `scan_in`, the top's own 2.5 ns and the lane's 25% of the 10 ns shift period
  leave the top a negative budget margin in flat timing; the path meets by over 6 ns.
- The savings ranked in doc/plan.rst (Power) for a later release are not built: gates for the quantizer's
  stages and the transform's butterflies, smaller clock trees, operand isolation and gates for the top's
  rarely changing registers.

## Using the repository

The project needs the installed tools named in tools/README.rst, the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `.ci/run` | the test command that CI calls: sign-off's source, bench, coverage and mutant checks at both levels, the mutant proofs that finish in seconds and every proof's bad case but one, the 1.25 GHz grade's design files and source checks, the lane and the top at one coefficient per cycle, the unit benches, synthesis, the lane through placement with its checks and equivalence, early sign-off of both levels, the floorplan check and the pin band check's cases; a metal-only ECO's patched sources and design files while eco/ holds a patch |
| `make synth-lane`, `make synth-top` | synthesis |
| `make views` | both levels to GDS, and their hand-off views in build/handoff/ (doc/integration.rst lists them) |
| `make signoff` | every level from synthesis, the whole sign-off of each, the power of each level's idle window and the project's checks; `SIGNOFF_FLAGS=--record` records the figures |
| `make checks`, `make checks-bad` | the project's checks, and each check on its bad input |
| `make check-pin-band` | the lane's abstract against its pin table (flow/rdo_lane/pins.csv) and the clear band in front of the pins |
| `make check-mutant-proofs`, `make check-mutant-proofs-bad` | the proofs that the listed mutants change no record, and each proof with its interface rule dropped (formal/) |
| `make check-top-c1`, `make check-top-c1-bad` | the top's bench at `COEFFS_PER_CYCLE` = 1 (the setting1 and counts runs against the model's records), and the same on a wrong expected record, which must stop at that record |
| `python3 scripts/drc_windows.py GDS DRC_FOLDER... --band X0 Y0 X1 Y1` | which via cuts of a band lie in the windows that sign-off's DRC runs checked (runs/signoff-9.rst) |
| `make check-unit-benches` | the unit benches of the ring node, which stops `clk` while table writes cross, and of the cost tables, which writes the register table in any order (tb/unit/) |
| `make macro-tables` | worst setup and hold into and out of every SRAM at SS and FF, its clock arrival and the hold cells at its inputs |
| `make power-breakdown` | power by class, unit, clock tree, hold cells, clock gates and threshold voltage from both levels' sign-off power runs |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |
| `python3 scripts/grade_designs.py g1250 0.800` | writes the 1.25 GHz grade's design files from the 1.1 GHz ones |
| `python3 scripts/pin_table.py DEF SOURCE -o flow/rdo_lane/pins.csv` | writes the lane's pin table from a routed lane (written from release 1.3's lane at 1.1 GHz); with `--refit WIDTH HEIGHT` it reads an earlier table in place of the DEF and moves each pin onto the new outline along its own edge (release 1.4) |
| `make route-top` | the top to its final database in build/orford_rdo; while eco/ holds a patch, the base in build/orford_rdo_base and the metal-only ECO from it into build/orford_rdo (doc/integration.rst) |
| `make spare-tables`, `make clock-tables` | the spare cells' tables in doc/spares/, and the clock arrivals of the integration notes |
| `make routed-images`, `make overview-image`, `make pin-band-image` | the layout pictures in doc/img/ |

Every make target takes `GRADE=g1250` for the 1.25 GHz grade, which builds under build/g1250/ and signs off
the levels `rdo_lane_g1250` and `orford_rdo_g1250`. Every stage writes under build/, which is never
committed. The documents are doc/plan.rst (the specification), doc/interface.rst, doc/arithmetic.rst,
doc/integration.rst and doc/design_review.rst, and runs/ keeps the run table and records.

## Release 1.5

Release 1.5's build inputs are those of commit 5a575e4. From it, `make signoff SIGNOFF_FLAGS=--record` gave
so-24 (1.1 GHz, 14 sign-off jobs, 45 min with its layouts) and so-23 (`GRADE=g1250`, 14 jobs, 35 min, the
layouts built beforehand by the same targets) in clean checkouts with empty build folders. Both ended with
"signed off: both levels pass and every check passes" (runs/signoff-9.rst). On those builds `signoff run
signoff/NAME.toml --release`, each with its own output folder and 14 jobs, gave SIGNOFF PASS at all four levels with lock and record passed: `rdo_lane` and `rdo_lane_g1250` with
29 checks passed, `orford_rdo` and `orford_rdo_g1250` with 30, the levels check among them. Later commits
change only documents, run records, pictures, runs/signoff.csv and scripts/drc_windows.py, none of which the
layouts read. `.ci/run` on a clean clone of 85568f0 with an empty HOME passed 19 of 19 steps (16 min).

The lanes are built from release 1.4's RTL and flow and come out as release 1.4's lanes. The top differs in
`rd_select`'s 224 new flip-flops and eight clock gates, in the lane instances' parameter, which synthesis
checks against the lanes' setting and leaves out of the netlist, and in its ECO's setup margin at the west
and east inputs. Power at full load by class, whole design, mW (doc/plan.rst, Power):

| class | release 1.3, 1.1 GHz (so-13) | release 1.5, 1.1 GHz (so-24) | release 1.3, 1.25 GHz (so-14) | release 1.5, 1.25 GHz (so-23) |
|---|---|---|---|---|
| clock tree and gates | 15.31 | 11.82 | 18.44 | 14.85 |
| register clock pins | 29.08 | 20.42 | 32.83 | 23.08 |
| registers, the rest | 6.83 | 7.24 | 8.17 | 8.44 |
| combinational | 12.58 | 11.99 | 14.32 | 14.33 |
| standard cells | 63.79 | 51.47 (-19.3%) | 73.72 | 60.70 (-17.7%) |
| SRAMs, Liberty (models' estimate) | 85.62 | 32.22 | 96.96 | 36.26 |
| SRAMs, added in the limits | 52.00 | 52.00 | 52.00 | 52.00 |
| total | 201.41 | 135.69 | 222.67 | 148.97 |

The SRAM rows are the models' estimate: the Liberty of the kit's SRAMs charges every clock edge, and the
limits add a fixed figure for each macro.

No layout of release 1.5 needs an ECO patch or a metal change. The metal-only ECO's scripts and checks
(flow/orford_rdo/metal_eco.tcl, scripts/eco_patch.py, scripts/eco_designs.py, scripts/frozen_config.py and
their make targets) stay in the tree and run only while eco/ holds a patch, which it does at release 1.2's
commit 7c9cb06 (doc/integration.rst).

Release 1.5 is the commit that records its release runs in runs/signoff-9.rst, and it is built by running
`make signoff` in a clean checkout of it, with `GRADE=g1250` for the 1.25 GHz grade. Releases 1.0 to 1.4 are
built by checking out their commits (below) into a clean folder and running `make signoff` there, with
`GRADE=g1250` for the 1.25 GHz grade from release 1.1 on.

## Release 1.4

Release 1.4's build inputs are those of commit 18bfbf7. From it, `make signoff SIGNOFF_FLAGS=--record` gave
so-20 (1.1 GHz, 12 sign-off jobs, 34 min) and so-21 (`GRADE=g1250`, 14 jobs, 28 min) in clean checkouts with
empty build folders, the layouts built beforehand by the same targets (about 3 min each). Both ended with
"signed off: both levels pass and every check passes" (runs/signoff-8.rst). On those builds `signoff run
signoff/NAME.toml --release`, each with its own output folder and 14 jobs, gave SIGNOFF PASS at all four levels with lock and record passed: `rdo_lane` and `rdo_lane_g1250` with 29 checks passed, `orford_rdo` and `orford_rdo_g1250` with 30, the levels check among them. Later commits change only documents, run records,
pictures, the generated spare tables, runs/signoff.csv and signoff/pending, none of which the layouts read.
`.ci/run` on a clean clone of a3d4692 with an empty HOME passed 18 of 18 steps (15 min).

The layouts differ from those of the earlier release 1.4 runs so-15 to so-18 (commits b108bdd and 23b9e79,
runs/signoff-7.rst) in the lane's outline and what followed from it. Their lane held 51.5% at 1.1 GHz against
54 +- 2%, since the clock gates had taken 1,748 hold multiplexers out of it. The outline was derived again from the same netlist and the pin
table refitted to the new edges. The smaller lane row shrank the top, and three flow changes followed from
the new layouts: a balance cell at the lane clock pins, the register files' straps moved clear of the pins'
wires, and more room in the top's feed column regions for hold cells (runs/signoff-8.rst).

Power at full load by class, whole design, mW (doc/plan.rst, Power):

| class | release 1.3, 1.1 GHz (so-13) | release 1.4, 1.1 GHz (so-20) | release 1.3, 1.25 GHz (so-14) | release 1.4, 1.25 GHz (so-21) |
|---|---|---|---|---|
| clock tree and gates | 15.31 | 11.64 | 18.44 | 14.86 |
| register clock pins | 29.08 | 20.42 | 32.83 | 23.09 |
| registers, the rest | 6.83 | 7.25 | 8.17 | 8.40 |
| combinational | 12.58 | 11.83 | 14.32 | 14.13 |
| standard cells | 63.79 | 51.13 (-19.8%) | 73.72 | 60.48 (-18.0%) |
| SRAMs, Liberty (models' estimate) | 85.62 | 32.22 | 96.96 | 36.26 |
| SRAMs, added in the limits | 52.00 | 52.00 | 52.00 | 52.00 |
| total | 201.41 | 135.35 | 222.67 | 148.74 |

The SRAM rows are the models' estimate: the Liberty of the kit's SRAMs charges every clock edge, and the
limits add a fixed figure for each macro.

Release 1.4 is commit 15da806, whose build inputs are those of 18bfbf7.

## Release 1.3

Release 1.3 is the commit that records its release runs in runs/signoff-6.rst. Its build inputs are those of
commit a23547a, from which `make signoff SIGNOFF_FLAGS=--record` gave so-13 (1.1 GHz, 71 min) and so-14 (1.25
GHz, 66 min with the layouts built beforehand by the same targets) in clean checkouts with empty build
folders, each ending "signed off: both levels pass and every check passes" (runs/signoff-6.rst). Later commits
changed only documents, run records, pictures, the picture script with its make target for the pin band, and
the pin shape listing script, none of which make signoff reads. On those builds, `signoff run
signoff/NAME.toml --release` gave SIGNOFF PASS with lock and record passed at all four levels: `rdo_lane` and
`rdo_lane_g1250` with 29 checks passed, and `orford_rdo` and `orford_rdo_g1250` with 30, the levels check
among them. signoff/pending was empty. Release 1.3 is built by checking out commit 1c9b7eb (its build inputs
those of a23547a) into a clean folder and running `make signoff` there, with `GRADE=g1250` for the 1.25 GHz
grade.

## Release 1.2

Release 1.2 adds spare cells to both levels of both grades, and STATUS[2] `drained` to the top by a
metal-only ECO built from them (doc/interface.rst, Drained status; doc/plan.rst, Drained status ECO). Its
base is commit bb6ca4d: the RTL of 9a56632 with the spare cells, signed off at all four levels with every
project check passing (runs/spares-1.rst, so-8 and so-9). A clean checkout rebuilds the base from the
committed RTL and flow under build/orford_rdo_base (and build/g1250/orford_rdo_base), and the ECO starts
from that final database, so no layout is committed. The release is the commit that records its release runs in runs/signoff-4.rst, whose build inputs
are those of fdc5acc, from which `make signoff` gave so-10 and so-11 (runs/signoff-4.rst); later commits
changed only documents, run records and checks that make signoff does not run.

The lane is not changed by the ECO. The release's lane is the base's lane build, and the ECO'd top is timed
and signed off with that lane's views. The RTL change and the bench's new checks are patches (eco/rtl.patch,
eco/bench.patch) that make applies to copies of rtl/ and tb/, so rtl/ and tb/ remain release 1.1's.

On the builds of so-10 and so-11, `signoff run signoff/NAME.toml --release` gave SIGNOFF PASS with lock
and record passed at all four levels: `rdo_lane` and `rdo_lane_g1250` with 29 checks passed, and
`orford_rdo` and `orford_rdo_g1250` with 31, the frozen check among them (runs/signoff-4.rst).

Releases 1.0, 1.1 and 1.2 are built by checking out their commits (c5391ca, 3d6e185 and 7c9cb06) into a clean
folder and running `make signoff` there, with `GRADE=g1250` for the 1.25 GHz grade of releases 1.1 and 1.2.
Release 1.2 measured again at full load is described above (Targets and results).

## Release 1.1

Release 1.1 adds the 1.25 GHz grade and builds the 1.1 GHz grade again from the same commit. It is commit
3d6e185, of 2026-12-21; the commit after it only names it here and in runs/signoff-3.rst. Its build inputs are those of commit 54e1174, from which `make
signoff` gave the figures above (so-6 and so-7). Later commits changed only documents, run records, CI and
the floorplan check (scripts/check_floorplan.py) and the bad-input check of the grade's design files, none of
which make signoff runs. On the builds of so-6 and so-7, `signoff run signoff/NAME.toml --release` gave
SIGNOFF PASS at all four levels, with lock and record passed: `rdo_lane_g1250` and `rdo_lane` with 29 checks
passed, `orford_rdo_g1250` and `orford_rdo` with 30 (runs/signoff-3.rst). Later work goes on a new
configuration or patch, and what `make signoff` rebuilds for 1.1 changes only for a reason from a report.

## Release 1.0

Release 1.0 is commit c5391ca, of 2026-12-21; the repository keeps no tags, so every release is named by its
commit. Its build inputs are those of commit e314bd9, from which `make signoff` gave sign-off run so-5
(runs/signoff-2.rst): SIGNOFF PASS at both levels at 1.1 GHz, setup +18.1 ps (lane) and +46.2 ps (top),
hold +9.0 and +7.9 ps, idle share 12.9%, IR 2.05% summed. On that build `signoff run signoff/NAME.toml
--release` gave SIGNOFF PASS at both levels: `rdo_lane` with 29 checks passed, `orford_rdo` with 30.
