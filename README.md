# orford-rdo

orford-rdo is the compound-prediction rate-distortion evaluator of an AV1 encoder pipe. For every block
from 8x8 to 32x32 it blends the candidate predictions that motion search lists (averaged, distance
weighted, wedge, difference weighted, inter-intra smooth and wedge), transforms each residual with 4x4
forward DCTs, quantizes it, prices levels, end of block and signs from per-frame cost tables, and returns
each candidate's rate and distortion and the block's winner. It is built in ASAP7 as a top level
`orford_rdo` with four copies of one hardened lane `rdo_lane`, 20 SRAM macros and about 115,000 cells in
all. One RTL is built in two speed grades, 1.1 GHz and 1.25 GHz, whose levels are `orford_rdo_g1250` and
`rdo_lane_g1250`.

![orford_rdo at 1.1 GHz routed, cells and macros without wires: the field SRAMs at the west, the four lanes along the south edge and the top's logic in the band above them](doc/img/orford_rdo_overview.png)

Both grades are signed off. `make signoff SIGNOFF_FLAGS=--record` from clean checkouts of commit 54e1174,
each with an empty build folder, gave SIGNOFF PASS at all four levels and passed every project check: run
so-6 with `GRADE=g1250` and so-7 at 1.1 GHz (runs/signoff-3.rst). Figures come from those runs unless a row
names another. The release runs that followed on the same builds are listed under Release 1.1.

## Targets and results

| target | specification | 1.1 GHz (so-7) | 1.25 GHz (so-6) | from |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 0.909 ns and 0.800 ns | setup lane +17.9 ps, top +54.8 ps | setup lane +18.5 ps, top +21.0 ps | sign-off `slack` |
| hold at SS and FF | met | lane +7.0 ps, top +2.8 ps; flat +4.1 ps | lane +7.2 ps, top +3.7 ps; flat +4.6 ps | sign-off `slack`, `make check-flat-timing` |
| modes | func, and shift at 100 MHz | both timed at SS, TT and FF; flat timing in both passes | the same | sign-off `corners`, `slack`, `make check-flat-timing-shift` |
| uncertainty | 30 ps setup, 8 ps hold | met by the constraints | met by the constraints | sign-off `sdc` |
| west input, east output | 410 ps and 365 ps from the mean clock arrival | met; port skew 17.9 ps | met; port skew 23.1 ps | sign-off `sdc`, `clocks` |
| ring | 2.5 ns each way | met | met | sign-off `sdc` |
| lane port budgets, four positions | one set, revised once from flat timing | v2 (feed 45%, record 42%, ring 25% in, 20% out); flat setup +14.6 ps | the grade's set, derived from its flat timing, with v2's shares; flat setup +14.5 ps | doc/plan.rst, `make check-flat-timing` |
| lane outline | twice as tall as wide, 54% utilization, M1 to M6 | 71.28 x 142.56 um, 52.6% synthesized, 57.5% placed | 71.28 x 142.56 um, 53.2% synthesized, 58.0% placed | `make check-utilization`, floorplan check |
| top | M1 to M7, channels at most 12 um, M8 and M9 power | 396.1 x 190.6 um, channels 11.66 um | the same | `make check-utilization`, sign-off `routing` |
| SLVT share | at most 35% per level | lane 6.3%, top 5.4% of the final netlists | lane 7.2%, top 6.7% of the final netlists | scripts/slvt_share.py |
| idle standard-cell power | at most 15% of full load | 12.8% for the whole design (top's own cells 15.1%, a lane 10.2%) | 12.8% for the whole design (top's own cells 14.2%, a lane 11.0%) | `make check-idle-power` |
| static IR drop | lane 0.5%, top 2.5%, 3% summed | lane 0.32%, top 1.71%, 2.03% summed | lane 0.26%, top 1.82%, 2.08% summed | sign-off `ir`, `make check-ir-sum` |
| throughput | at least 7,239 samples per 1,000 cycles | 7,845 | 7,845 | bench run `workload`, sign-off `goals` |
| record latency | 12 cycles after the last quantized coefficient | asserted on every candidate of every run | the same RTL | lane RTL |
| size | lane 50,000, top 32,000 cells, netlist up to 1.5 times | lane 22,621, top 24,416 synthesized, 114,819 in all levels | lane 23,117, top 24,577 synthesized, 116,952 in all levels | sign-off `size` |
| hold cells in the final netlists | not a limit | lane 639, top 1,187 (release 1.0: 965 and 5,394) | lane 659, top 1,191 | runs/hold-1.rst, runs/g1250-1.rst |
| mutants | 85% of 30, and 70% of 20 in control | lane 27 of 30, 19 of 20, top 29 of 30, 17 of 20 | lane 27 of 30, 19 of 20, top 29 of 30, 17 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches | lane 100.0% / 97.9%, top 99.7% / 98.1% | lane 100.0% / 97.9%, top 99.7% / 98.1% | sign-off `coverage` |

Power and IR figures rest on the SRAMs' typical-only Liberty and are estimates. The mutant figures are
those that these runs found, with the survivors listed in runs/signoff-3.rst. A mutant that sign-off's own
proof leaves undecided within its time counts as a survivor, so the figures can differ between machines:
on another machine release 1.0's top found 16 of 20 control mutants, with survivor 108 left undecided, and
runs/tests-3.rst shows that mutant changes no output while `scan_en` is low.

At 1.25 GHz the lanes' rate per cycle is unchanged, so the evaluator needs 6.370 of its 8 samples per cycle
(doc/plan.rst, Throughput). Blocks alternating 14 and 18 candidates then reach about 8.75 G samples per
second at 16x16, against the 7.963 G that 4K60 at 16 passes needs. Counts of 6 and fewer, count 9 at every
size, count 13 at 8x8 and 8x16, and counts 7 and 10 at 8x8 remain below the need.

## Status

Closed: the specification (doc/), the reference model and its cases, the full-size RTL of both levels, the
benches (11 top runs, 4 lane runs, and the lane case at one coefficient per cycle in a project simulation),
constraints by level, mode and grade with the lane budget sets v1, v2 and the 1.25 GHz set, synthesis, both
levels of both grades to GDS with an ECO stage on the routed database and the hand-off views, the whole
sign-off of every level with SIGNOFF PASS, and the project's checks at both grades: idle power share, IR
sum, flat timing in `func` and `shift` with every lane port timed, the scan shift of all 12 lane and 68 top
chains, the four-state reset check on RTL and netlists, utilization and channels. The RTL is that of commit
9a56632 for both grades: the 1.25 GHz grade needed no RTL change, and the one change reviewed for it was
not made (doc/design_review.rst, P1 to P4). signoff/pending is empty.

Open and known restrictions:

- The lane takes a candidate's feed beats back to back only; an idle cycle inside a candidate gives a wrong
  record. The interface chapter forbids it and the lane asserts it.
- Candidate counts that are not a multiple of four leave lanes parked in a block's last group.
- Mutant survivors stay within the bars, each analysed in runs/tests-2.rst, runs/signoff-2.rst and
  runs/tests-3.rst. The lane's mutant that holds its pipeline gate open is caught by an RTL assertion in every
  bench run, but sign-off's mutant check removes assertions and counts it as a survivor.
- `COEFFS_PER_CYCLE` = 1 runs only in the project's simulation (`make check-lane-c1`), since a sign-off bench
  may not override a parameter; sign-off's coverage and mutants see setting 2 only. It has no layout.
- The top's hold is repaired 4 ps beyond the 8 ps uncertainty, so its hold slack at sign-off is small
  (+2.8 ps at 1.1 GHz, +3.7 ps at 1.25 GHz). Each picosecond of hold bought with cells on the west and east
  inputs costs about two of setup at SS (runs/g1250-1.rst).
- At the `ring_clk` scan chain's `scan_in`, the top's own 2.5 ns and the lane's 25% of the 10 ns shift
  period leave the top a negative budget margin in flat timing; the path meets by over 7 ns.
- The SRAMs have a typical Liberty view only and are drawn empty in the GDS, so power, IR and SRAM timing
  figures are estimates, and the integrator's DRC and LVS need the real macros.
- The integration notes' tables of clock arrivals, Liberty views and the power grid describe release 1.0's
  layout and were not measured again on release 1.1.

## Using the repository

The project needs the installed tools named in tools/README.rst, the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `.ci/run` | the test command that CI calls: sign-off's source, bench, coverage and mutant checks at both levels, the 1.25 GHz grade's design files and source checks, the lane at one coefficient per cycle, synthesis, the lane through placement with its checks and equivalence, early sign-off of both levels, and the floorplan check |
| `make synth-lane`, `make synth-top` | synthesis |
| `make views` | both levels to GDS, and their hand-off views in build/handoff/ (doc/integration.rst lists them) |
| `make signoff` | every level from synthesis, the whole sign-off of each, the power of each level's idle window and the project's checks; `SIGNOFF_FLAGS=--record` records the figures |
| `make checks`, `make checks-bad` | the project's checks, and each check on its bad input |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |
| `python3 scripts/grade_designs.py g1250 0.800` | writes the 1.25 GHz grade's design files from the 1.1 GHz ones |

Every make target takes `GRADE=g1250` for the 1.25 GHz grade, which builds under build/g1250/ and signs off
the levels `rdo_lane_g1250` and `orford_rdo_g1250`. Every stage writes under build/, which is never
committed. The documents are doc/plan.rst (the specification), doc/interface.rst, doc/arithmetic.rst,
doc/integration.rst and doc/design_review.rst, and runs/ keeps the run table and records.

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
