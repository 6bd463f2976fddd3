# orford-rdo

orford-rdo is the compound-prediction rate-distortion evaluator of an AV1 encoder pipe. For every block
from 8x8 to 32x32 it blends the candidate predictions that motion search lists (averaged, distance
weighted, wedge, difference weighted, inter-intra smooth and wedge), transforms each residual with 4x4
forward DCTs, quantizes it, prices levels, end of block and signs from per-frame cost tables, and returns
each candidate's rate and distortion and the block's winner. It is built in ASAP7 as a top level
`orford_rdo` with four copies of one hardened lane `rdo_lane`, 20 SRAM macros and about 115,000 cells in
all. One RTL is built in two speed grades, 1.1 GHz and 1.25 GHz, whose levels are `orford_rdo_g1250` and
`rdo_lane_g1250`.

![orford_rdo of release 1.4 at 1.1 GHz (so-15), routed, cells and macros without wires: the field SRAMs at the west, the four lanes along the south edge, the top's logic in the band above them and the spare clusters spread over the free rows](doc/img/orford_rdo_overview.png)

Release 1.4 lowers power at full load with clock gates on the 20 SRAMs' ports, the lane's register cost
table and the transform's load registers, with the function, the bench records and every other design
file of release 1.3. From commit b108bdd, `make signoff` on clean checkouts gave SIGNOFF PASS at all four
levels (runs/signoff-7.rst, so-15 at 1.1 GHz and so-16 at 1.25 GHz), and standard-cell power at full load
fell 19.4% at 1.1 GHz and 19.8% at 1.25 GHz against the 10% target. It is not signed off: one of the
project's own checks, the lane's synthesized utilization, reads 51.5% at 1.1 GHz against 54% with its 2%
band, since the gates removed 1,748 hold multiplexers while the lane's outline stays fixed. The miss stands
in signoff/pending. Release 1.3 (commit a23547a) remains the last release signed off in full. The figures
below come from so-15 and so-16, with release 1.3's (so-13 and so-14) beside them for power.

## Targets and results

| target | specification | release 1.4 at 1.1 GHz (so-15) | release 1.4 at 1.25 GHz (so-16) | from |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 0.909 ns and 0.800 ns | setup lane +30.2 ps, top +46.3 ps | setup lane +22.3 ps, top +21.9 ps | sign-off `slack` |
| hold at SS, TT and FF | met | lane +7.7 ps, top +3.4 ps | lane +8.0 ps, top +2.8 ps | sign-off `slack` |
| flat timing | met in `func` and `shift` with every lane port timed | `func` +20.1 / +4.0 ps, `shift` +6,871.4 / +4.0 ps | `func` +2.4 / +3.9 ps, `shift` +6,357.2 / +3.9 ps | `make check-flat-timing`, `check-flat-timing-shift` |
| static IR drop at full load | lane 1.0%, top 2.0%, 3% summed per rail | lane 0.35%, top 0.74%; 1.09% summed | lane 0.31%, top 0.87%; 1.18% summed | sign-off `ir`, `make check-ir-sum` |
| standard-cell power at full load | at least 10% below release 1.3 | 51.41 mW against 63.79 mW (so-13), -19.4% | 59.15 mW against 73.72 mW (so-14), -19.8% | `make power-breakdown` |
| power at full load | not a limit | lane 26.15 mW, whole design 135.62 mW (201.41 mW in so-13), of which the SRAMs' Liberty 32.22 mW and the limits' SRAM figures 52.00 mW | lane 28.49 mW, whole design 147.42 mW (222.67 mW in so-14), of which the SRAMs' Liberty 36.27 mW and the limits' SRAM figures 52.00 mW | sign-off `power` |
| idle standard-cell power | at most 15% of full load | 4.6% for the whole design (top's own cells 13.9%, a lane 2.1%, not judged alone) | 5.0% for the whole design (top's own cells 15.6%, a lane 2.1%, not judged alone) | `make check-idle-power` |
| lane utilization | 54% (outline fixed from the first synthesis), checked at 54 +- 2% synthesized and at most 60% placed | 51.5% synthesized (misses), 56.7% placed | 52.2% synthesized, 57.4% placed | `make check-utilization` |
| routing | no router or rule fault | 0 at both levels | 0 at both levels | sign-off `routing` |
| lane pins | from the committed table, a clear band in front | 152 of 152 as the table gives; no shape within 72 nm of a pin | the same | `make check-pin-band`, floorplan check |
| DRC and LVS | the kit's deck | both levels pass | both levels pass | sign-off `drc`, `lvs` |
| throughput | at least 7,239 samples per 1,000 cycles | 7,845 | 7,845 | bench run `workload`, sign-off `goals` |
| size | lane 50,000, top 32,000 cells, netlist up to 1.5 times | lane 21,194, top 24,373 synthesized, 109,068 in all levels | lane 21,867, top 24,473 synthesized, 111,846 in all levels | sign-off `size` |
| scan | every functional register on a chain | 68 chains, 9,568 top and 5,585 lane scan flip-flops; shift check passes | the same | `make check-scan` |
| mutants | 85% of 30, and 70% of 20 in control | lane 26 of 30 and 19 of 20, top 30 of 30 and 16 of 20 | the same as at 1.1 GHz | sign-off `mutants` |
| mutant survivors | a test or a reason for each | lane 9, 19, 22, 98 and top 93, 99, 108 by proofs that they change no record, lane 8 and 105 and top 106 killed by unit benches | the same RTL | `make check-mutant-proofs`, `check-unit-benches` |
| coverage | 90% of lines and branches | lane 100.0% / 97.8%, top 99.7% / 98.2% | the same as at 1.1 GHz | sign-off `coverage` |
| spare cells | a mix for typical late changes, spread with a stated bound | lane 378, within 19.3 um of every free point against 24 um; top 1,304, 25.2 um against 30 um | lane 378 within 19.3 um against 24 um; top 1,304, 25.1 um against 30 um | `make check-spares` |

Power and IR figures rest on the SRAMs' typical-only Liberty and are estimates. Power and IR drop are taken
over the lanes' full-load window: in the lane from the first feed beat to the last record of its `stream`
run (19,599 to 23,290 ns at 1.1 GHz, 19,598 to 22,847 ns at 1.25 GHz), at the top over its workload's blocks
(20,432 to 39,164 ns and 20,432 to 36,918 ns), the same windows as release 1.3's. The static IR drop limit of
3% per rail is shared as 1.0% for the lane and 2.0% for the top (doc/plan.rst, Power grid and IR drop).
The SRAMs' part of the power saving is the models': their Liberty charges every clock edge, and a compiled
SRAM draws little on a deselected edge, so the target is set on standard cells alone. doc/plan.rst (Power)
gives release 1.3 and 1.4 by class and the savings left, and runs/power-2.rst each saving beside its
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

Closed in release 1.4: power at full load, with clock gates on every SRAM port (opened by the port's
enable, in place of the SRAM's own clock buffer), on the lane's register cost table and on the transform's
stored rows, transposed columns and coefficient rows, each opened by its registers' own load condition;
the top's hold repair at TT; a unit bench of the cost tables that kills the new survivor lane 8; the lane 9
proof closed again with the gated clocks; the SRAM timing table (`make macro-tables`); and the integration
notes' port slack and spare tables measured again on release 1.4's layouts (so-17, so-18).

Open:

- The lane's synthesized utilization at 1.1 GHz is 51.5% against 54% with the project's 2% band
  (signoff/pending). The clock gates took 1,748 hold multiplexers out of the lane while its outline, its pin
  table and the top's floorplan stay as they are. Meeting the band needs a smaller outline or a wider band.
- The integration notes' clock arrival, Liberty insertion delay, grid and IR tables are still release
  1.3's, and the SRAM timing table was taken at 1.1 GHz only (runs/signoff-7.rst); they are not yet measured
  again on release 1.4's layouts at both grades.
- runs/signoff/ holds the 1.1 GHz sign-off excerpts of release 1.4 (so-15); the 1.25 GHz excerpts are
  release 1.3's.
- The top's pins are placed by the pin placer in each build, so they differ between the grades and may move
  with a change to the top (doc/integration.rst, Pins). The lane's pins come from a table.
- Sign-off's mutant check runs the top's bench alone, so it still lists top 93, 99, 106 and 108 as
  survivors, and the lane's bench alone, so it lists lane 8, 9, 19, 22 and 98; the project's proofs and unit
  benches decide them. Several proofs take a coefficient bound, a unit's read timing or the lane's gate
  invariant from the documents or from simulation (runs/tests-4.rst, runs/tests-5.rst).
- The lane takes a candidate's feed beats back to back only; the interface chapter forbids a gap and the lane
  asserts it. Candidate counts that are not a multiple of four leave lanes parked in a block's last group.
- `COEFFS_PER_CYCLE` = 1 runs only in the project's simulation (`make check-lane-c1`) and has no layout.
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
| `.ci/run` | the test command that CI calls: sign-off's source, bench, coverage and mutant checks at both levels, the mutant proofs that finish in seconds and every proof's bad case but one, the 1.25 GHz grade's design files and source checks, the lane at one coefficient per cycle, the unit benches, synthesis, the lane through placement with its checks and equivalence, early sign-off of both levels, the floorplan check and the pin band check's cases; a metal-only ECO's patched sources and design files while eco/ holds a patch |
| `make synth-lane`, `make synth-top` | synthesis |
| `make views` | both levels to GDS, and their hand-off views in build/handoff/ (doc/integration.rst lists them) |
| `make signoff` | every level from synthesis, the whole sign-off of each, the power of each level's idle window and the project's checks; `SIGNOFF_FLAGS=--record` records the figures |
| `make checks`, `make checks-bad` | the project's checks, and each check on its bad input |
| `make check-pin-band` | the lane's abstract against its pin table (flow/rdo_lane/pins.csv) and the clear band in front of the pins |
| `make check-mutant-proofs`, `make check-mutant-proofs-bad` | the proofs that the listed mutants change no record, and each proof with its interface rule dropped (formal/) |
| `make check-unit-benches` | the unit benches of the ring node, which stops `clk` while table writes cross, and of the cost tables, which writes the register table in any order (tb/unit/) |
| `make macro-tables` | worst setup and hold into and out of every SRAM at SS and FF, its clock arrival and the hold cells at its inputs |
| `make power-breakdown` | power by class, unit, clock tree, hold cells, clock gates and threshold voltage from both levels' sign-off power runs |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |
| `python3 scripts/grade_designs.py g1250 0.800` | writes the 1.25 GHz grade's design files from the 1.1 GHz ones |
| `python3 scripts/pin_table.py DEF SOURCE -o flow/rdo_lane/pins.csv` | writes the lane's pin table from a routed lane (it was written once, from release 1.3's lane at 1.1 GHz) |
| `make route-top` | the top to its final database in build/orford_rdo; while eco/ holds a patch, the base in build/orford_rdo_base and the metal-only ECO from it into build/orford_rdo (doc/integration.rst) |
| `make spare-tables`, `make clock-tables` | the spare cells' tables in doc/spares/, and the clock arrivals of the integration notes |
| `make routed-images`, `make overview-image`, `make pin-band-image` | the layout pictures in doc/img/ |

Every make target takes `GRADE=g1250` for the 1.25 GHz grade, which builds under build/g1250/ and signs off
the levels `rdo_lane_g1250` and `orford_rdo_g1250`. Every stage writes under build/, which is never
committed. The documents are doc/plan.rst (the specification), doc/interface.rst, doc/arithmetic.rst,
doc/integration.rst and doc/design_review.rst, and runs/ keeps the run table and records.

## Release 1.4

Release 1.4's build inputs are those of commit b108bdd, from which `make signoff SIGNOFF_FLAGS=--record` gave
so-15 (1.1 GHz, 148 min) and so-16 (1.25 GHz, 77 min with the layouts built beforehand by the same
targets) in clean checkouts with empty build folders. Both ended with SIGNOFF PASS at both levels and
"not signed off" on two project checks: the lane 9 proof's hold task, undecided at that commit and closed
by 23b9e79 (`make check-mutant-proofs` then passed on both builds, runs/signoff-7.rst), and the lane's
utilization at 1.1 GHz, which stays open. From commit 23b9e79, whose layouts repeat b108bdd's, `make signoff SIGNOFF_FLAGS=--record` on clean checkouts gave so-17 (1.1 GHz) and so-18 (1.25 GHz), with the layouts built beforehand by the same targets in 4 min and the sign-off runs taking 32 and 34 min: every figure of runs/signoff.csv equals so-15's and so-16's; so-18 ended "signed off at g1250: both levels pass and every check passes", and so-17 failed only the lane's utilization check. On those builds `signoff run signoff/NAME.toml --release` gave SIGNOFF PASS at all four levels: `rdo_lane` and `rdo_lane_g1250` with 29 checks passed, `orford_rdo` and `orford_rdo_g1250` with 30 (runs/signoff-7.rst). Later commits change only the proof's model, the
documents, run records and pictures, none of which the layouts read.

Power at full load by class, whole design, mW (runs/power-2.rst):

| class | release 1.3, 1.1 GHz (so-13) | release 1.4, 1.1 GHz (so-15) | release 1.3, 1.25 GHz (so-14) | release 1.4, 1.25 GHz (so-16) |
|---|---|---|---|---|
| clock tree and gates | 15.31 | 11.95 | 18.44 | 13.67 |
| register clock pins | 29.08 | 20.21 | 32.83 | 23.09 |
| registers, the rest | 6.83 | 7.44 | 8.17 | 8.38 |
| combinational | 12.58 | 11.80 | 14.32 | 14.01 |
| standard cells | 63.79 | 51.41 (-19.4%) | 73.72 | 59.15 (-19.8%) |
| SRAMs, Liberty (models' estimate) | 85.62 | 32.22 | 96.96 | 36.27 |
| SRAMs, added in the limits | 52.00 | 52.00 | 52.00 | 52.00 |
| total | 201.41 | 135.62 | 222.67 | 147.42 |

The SRAM rows are the models' estimate: the Liberty of the kit's SRAMs charges every clock edge, and the
limits add a fixed figure for each macro.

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
