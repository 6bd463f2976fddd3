# orford-rdo

orford-rdo is the compound-prediction rate-distortion evaluator of an AV1 encoder pipe. For every block
from 8x8 to 32x32 it blends the candidate predictions that motion search lists (averaged, distance
weighted, wedge, difference weighted, inter-intra smooth and wedge), transforms each residual with 4x4
forward DCTs, quantizes it, prices levels, end of block and signs from per-frame cost tables, and returns
each candidate's rate and distortion and the block's winner. It is built in ASAP7 as a top level
`orford_rdo` with four copies of one hardened lane `rdo_lane`, 20 SRAM macros and about 115,000 cells in
all. One RTL is built in two speed grades, 1.1 GHz and 1.25 GHz, whose levels are `orford_rdo_g1250` and
`rdo_lane_g1250`.

![orford_rdo of release 1.3 at 1.1 GHz, routed, cells and macros without wires: the field SRAMs at the west, the four lanes along the south edge, the top's logic in the band above them and the spare clusters spread over the free rows](doc/img/orford_rdo_overview.png)

Release 1.3 is the released design, signed off at both grades from commit a23547a: `make signoff` from a
clean checkout with an empty build folder gave SIGNOFF PASS at all four levels with every project check
passing (runs/signoff-6.rst, so-13 at 1.1 GHz and so-14 at 1.25 GHz), and `signoff run --release` passed at
all four levels on those builds. Release 1.3 takes power and IR drop over the lanes' full-load window, folds
release 1.2's change into the RTL with the drained registers on the scan chains, asserts the drained flags'
relations, decides every mutant survivor by a bench check or a proof, redesigns the power grid for full load,
and places the lane's pins from a committed table with a band in front of them kept clear of the lane's own
wiring. The figures below come from so-13 and so-14 unless a row names another run.

## Targets and results

| target | specification | release 1.3 at 1.1 GHz (so-13) | release 1.3 at 1.25 GHz (so-14) | from |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 0.909 ns and 0.800 ns | setup lane +18.1 ps, top +38.1 ps | setup lane +28.1 ps, top +20.0 ps | sign-off `slack` |
| hold at SS and FF | met | lane +5.7 ps, top +3.7 ps | lane +7.8 ps, top +3.9 ps | sign-off `slack` |
| flat timing | met in `func` and `shift` with every lane port timed | `func` +13.5 / +4.0 ps (the lanes' quantizer product), `shift` +6,509.7 / +4.0 ps | `func` +16.8 / +4.2 ps (the top's blend product), `shift` +6,676.9 / +4.2 ps | `make check-flat-timing`, `check-flat-timing-shift` |
| static IR drop at full load | lane 1.0%, top 2.0%, 3% summed per rail | lane 0.55%, top 0.96%; 1.51% summed from each level's worse rail (VDD 1.45%, VSS 1.36%) | lane 0.45%, top 1.02%; 1.47% summed (VDD 1.45%, VSS 1.44%) | sign-off `ir`, `make check-ir-sum` |
| power at full load | not a limit | lane 40.47 mW, whole design 201.41 mW | lane 45.11 mW, whole design 222.67 mW | sign-off `power` |
| idle standard-cell power | at most 15% of full load | 3.9% for the whole design (top's own cells 14.1%, a lane 1.7%, not judged alone) | 4.2% (top's own cells 15.0%, a lane 2.1%) | `make check-idle-power` |
| routing | no router or rule fault | 0 at both levels | 0 at both levels | sign-off `routing` |
| lane pins | from the committed table, a clear band in front | 152 of 152 as the table gives in the lane and in the top's lane abstract; no shape within 72 nm of a pin | the same | `make check-pin-band`, floorplan check |
| DRC and LVS | the kit's deck | both levels pass | both levels pass | sign-off `drc`, `lvs` |
| throughput | at least 7,239 samples per 1,000 cycles | 7,845 | 7,845 | bench run `workload`, sign-off `goals` |
| size | lane 50,000, top 32,000 cells, netlist up to 1.5 times | lane 22,621, top 24,345 synthesized, 114,748 in all levels | lane 23,117, top 24,456 synthesized, 116,828 in all levels | sign-off `size` |
| scan | every functional register on a chain | 68 chains, 9,568 top and 5,585 lane scan flip-flops; shift check passes | the same | `make check-scan` |
| mutants | 85% of 30, and 70% of 20 in control | lane 27 of 30 and 19 of 20, top 30 of 30 and 16 of 20 | lane 27 of 30 and 19 of 20, top 30 of 30 and 16 of 20 | sign-off `mutants` |
| mutant survivors | a test or a reason for each | all decided: lane 9, 20, 25, 99 and top 93, 99, 108 by proofs that they change no record, under the assumptions that runs/tests-4.rst and tests-5.rst list, and top 106 killed by a unit bench | the same RTL | `make check-mutant-proofs`, `check-unit-benches` |
| coverage | 90% of lines and branches | lane 100.0% / 97.9%, top 99.7% / 98.2% | lane 100.0% / 97.9%, top 99.7% / 98.2% | sign-off `coverage` |
| spare cells | a mix for typical late changes, spread with a stated bound | lane 378, within 19.3 um of every free point against 24 um; top 1,304, 25.2 um against 30 um | lane 378 within 19.5 um, top 1,304 within 25.0 um | `make check-spares` |

Power and IR figures rest on the SRAMs' typical-only Liberty and are estimates. Power and IR drop are taken
over the lanes' full-load window: in the lane from the first feed beat to the last record of its `stream`
run (19,599 to 23,290 ns at 1.1 GHz, 19,598 to 22,847 ns at 1.25 GHz), at the top over its workload's blocks
(20,432 to 39,164 ns and 20,432 to 36,918 ns). The static IR drop limit of 3% per rail is shared as 1.0% for
the lane and 2.0% for the top, since release 1.3's grids drop far less at the top than the first estimate
(doc/plan.rst, Power grid and IR drop). doc/plan.rst (Power) gives the full-load breakdown by class, unit,
clock tree, hold cells, clock gates and threshold voltage (so-12), with a ranked list of savings for the next
release.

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

Closed in release 1.3: power and IR drop over the lanes' full-load window, release 1.2 measured at full
load, the fold of release 1.2's change into rtl/ and tb/, the drained registers on the scan chains, 22 RTL
assertions of the drained flags' relations, every mutant survivor decided by a bench check or a proof, the
lane's SRAM straps and the top's M7 and M8 straps for full load, the IR split of 1.0% and 2.0%, the lane's pin
table and the clear band in front of its pins (after the top's router had left four faults at `rec_data[3]`
of each lane, traced to the grown end of a lane strap at the south edge, and sign-off's checker had found 346
end-of-line faults at the lanes' short pin stubs, runs/signoff-6.rst), the metal-only ECO stage kept for the
next change, the power breakdown with its savings list, and the integration notes' clock, pin, port slack and
grid tables measured again on release 1.3's layouts.

Open:

- The top's pins are placed by the pin placer in each build, so they differ between the grades and may move
  with a change to the top (doc/integration.rst, Pins). The lane's pins come from a table.
- Sign-off's mutant check runs the top's bench alone, so it still lists top 93, 99, 106 and 108 as
  survivors; the project's proofs and the ring node's unit bench decide them. Several proofs take a
  coefficient bound, a unit's read timing or the lane's gate invariant from the documents or from
  simulation (runs/tests-4.rst, runs/tests-5.rst).
- The lane takes a candidate's feed beats back to back only; the interface chapter forbids a gap and the lane
  asserts it. Candidate counts that are not a multiple of four leave lanes parked in a block's last group.
- `COEFFS_PER_CYCLE` = 1 runs only in the project's simulation (`make check-lane-c1`) and has no layout.
- The SRAMs have a typical Liberty view only and are drawn empty in the GDS, so power, IR and SRAM timing
  figures are estimates, and the integrator's DRC and LVS need the real macros.
- At the `ring_clk` scan chain's `scan_in`, the top's own 2.5 ns and the lane's 25% of the 10 ns shift period
  leave the top a negative budget margin in flat timing; the path meets by over 6 ns.
- The power breakdown of doc/plan.rst is that of so-12, the working layout before the pin table; so-13's
  whole-design power differs from it by 0.2%.

## Using the repository

The project needs the installed tools named in tools/README.rst, the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `.ci/run` | the test command that CI calls: sign-off's source, bench, coverage and mutant checks at both levels, the mutant proofs that finish in seconds and every proof's bad case but one, the 1.25 GHz grade's design files and source checks, the lane at one coefficient per cycle, the ring node's unit bench, synthesis, the lane through placement with its checks and equivalence, early sign-off of both levels, the floorplan check and the pin band check's cases; a metal-only ECO's patched sources and design files while eco/ holds a patch |
| `make synth-lane`, `make synth-top` | synthesis |
| `make views` | both levels to GDS, and their hand-off views in build/handoff/ (doc/integration.rst lists them) |
| `make signoff` | every level from synthesis, the whole sign-off of each, the power of each level's idle window and the project's checks; `SIGNOFF_FLAGS=--record` records the figures |
| `make checks`, `make checks-bad` | the project's checks, and each check on its bad input |
| `make check-pin-band` | the lane's abstract against its pin table (flow/rdo_lane/pins.csv) and the clear band in front of the pins |
| `make check-mutant-proofs`, `make check-mutant-proofs-bad` | the proofs that the listed mutants change no record, and each proof with its interface rule dropped (formal/) |
| `make check-unit-benches` | the ring node's unit bench, which stops `clk` while table writes cross (tb/unit/) |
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

## Release 1.3

Release 1.3 is the commit that records its release runs in runs/signoff-6.rst. Its build inputs are those of
commit a23547a, from which `make signoff SIGNOFF_FLAGS=--record` gave so-13 (1.1 GHz, 71 min) and so-14 (1.25
GHz, 66 min with the layouts built beforehand by the same targets) in clean checkouts with empty build
folders, each ending "signed off: both levels pass and every check passes" (runs/signoff-6.rst). Later commits
changed only documents, run records, pictures, the picture script with its make target for the pin band, and
the pin shape listing script, none of which make signoff reads. On those builds, `signoff run
signoff/NAME.toml --release` gave SIGNOFF PASS with lock and record passed at all four levels: `rdo_lane` and
`rdo_lane_g1250` with 29 checks passed, and `orford_rdo` and `orford_rdo_g1250` with 30, the levels check
among them. signoff/pending is empty.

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
