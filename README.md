# orford-rdo

orford-rdo is the compound-prediction rate-distortion evaluator of an AV1 encoder pipe. For every block
from 8x8 to 32x32 it blends the candidate predictions that motion search lists (averaged, distance
weighted, wedge, difference weighted, inter-intra smooth and wedge), transforms each residual with 4x4
forward DCTs, quantizes it, prices levels, end of block and signs from per-frame cost tables, and returns
each candidate's rate and distortion and the block's winner. It is built in ASAP7 at 1.1 GHz as a top level
`orford_rdo` with four copies of one hardened lane `rdo_lane`, 20 SRAM macros and 114,819 cells in all.

![orford_rdo routed, cells and macros without wires: the field SRAMs at the west, the four lanes along the south edge and the top's logic in the band above them](doc/img/orford_rdo_overview.png)

The design is signed off. `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit e314bd9,
with an empty build folder, gave SIGNOFF PASS at both levels and passed every project check (sign-off run
so-5, runs/signoff-2.rst). Figures come from that run unless a row names another. The release commit differs
from e314bd9 only in documents, run records, the emptied signoff/pending and one check script
(scripts/check_floorplan.py) that make signoff does not run.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 0.909 ns | setup slack lane +18.1 ps, top +46.2 ps | sign-off `slack` |
| hold at SS and FF | met | lane +9.0 ps, top +7.9 ps; flat across both levels +8.1 ps | sign-off `slack`, `make check-flat-timing` |
| modes | func, and shift at 100 MHz | both timed at SS, TT and FF | sign-off `corners`, `slack` |
| uncertainty | 30 ps setup, 8 ps hold | met by the constraints | sign-off `sdc` |
| west input, east output | 410 ps and 365 ps from the mean clock arrival | met by the constraints; port skew 15.6 ps | sign-off `sdc`, `clocks` |
| ring | 2.5 ns each way | met | sign-off `sdc` |
| lane port budgets, four positions | one set, revised once from flat timing | set v2 (feed 45%, record 42%, ring 25% in and 20% out); flat setup +12.5 ps, every lane port timed | doc/plan.rst, `make check-flat-timing` |
| lane outline | twice as tall as wide, 54% utilization, M1 to M6 | 71.28 x 142.56 um, 52.6% synthesized, 57.5% placed | `make check-utilization`, floorplan check |
| top | M1 to M7, channels at most 12 um, M8 and M9 power | 396.1 x 190.6 um, channels 11.66 um | `make check-utilization`, sign-off `routing` |
| SLVT share | at most 35% per level | lane 6.0%, top 4.0% of the final netlists | scripts/slvt_share.py |
| idle standard-cell power | at most 15% of full load | 12.9% for the whole design (top's own cells 15.3%, a lane 10.1%) | `make check-idle-power` |
| static IR drop | lane 0.5%, top 2.5%, 3% summed | lane 0.33%, top 1.71% with the bumps as sources, 2.05% summed | sign-off `ir`, `make check-ir-sum` |
| throughput | at least 7,239 samples per 1,000 cycles | 7,845 | bench run `workload`, sign-off `goals` |
| record latency | 12 cycles after the last quantized coefficient | asserted on every candidate of every run | lane RTL |
| size | lane 50,000, top 32,000 cells, netlist up to 1.5 times | lane 22,621, top 24,416 synthesized (estimates 25,000 and 16,000) | sign-off `size`, runs/synthesis-2.rst |
| mutants | 26 of 30, and 14 of 20 in control | lane 27 of 30, 19 of 20, top 29 of 30, 17 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches | lane 100.0% / 97.9%, top 99.7% / 98.1% | sign-off `coverage` |

Power and IR figures rest on the SRAMs' typical-only Liberty and are estimates.

## Status

Closed: the specification (doc/), the reference model and its cases, the full-size RTL of both levels, the
benches (11 top runs, 4 lane runs, and the lane case at one coefficient per cycle in a project simulation),
constraints by level and mode with both lane budget sets, synthesis, both levels to GDS with an ECO stage on
the routed database and the hand-off views, the whole sign-off of each level with SIGNOFF PASS, and the
project's checks: idle power share, IR sum, flat timing under v2 with every lane port timed, the scan shift
of all 12 lane and 68 top chains, the four-state reset check on RTL and netlists, utilization and channels.
The RTL changed after its freeze to meet the idle power target (6cf0fef) and in an assertion that judged a
random start (9a56632), and is frozen again (doc/plan.rst, Status). signoff/pending is empty.

Open and known restrictions:

- The lane takes a candidate's feed beats back to back only; an idle cycle inside a candidate gives a wrong
  record. The interface chapter forbids it and the lane asserts it.
- Candidate counts that are not a multiple of four leave lanes parked in a block's last group.
- Mutant survivors stay within the bars, each analysed in runs/tests-2.rst and runs/signoff-2.rst. The lane's
  mutant that holds its pipeline gate open is caught by an RTL assertion in every bench run, but sign-off's
  mutant check removes assertions and counts it as a survivor.
- `COEFFS_PER_CYCLE` = 1 runs only in the project's simulation (`make check-lane-c1`), since a sign-off bench
  may not override a parameter; sign-off's coverage and mutants see setting 2 only.
- The top's west and east inputs are repaired with 12 ps of hold margin beyond their constraint, because
  flat timing counts the lanes' registers in the mean clock arrival and those sit earlier at FF than the
  top's (runs/budget-v2.rst).
- The SRAMs have a typical Liberty view only and are drawn empty in the GDS, so power, IR and SRAM timing
  figures are estimates, and the integrator's DRC and LVS need the real macros.

## Using the repository

The project needs the installed tools named in tools/README.rst, the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `.ci/run` | the test command that CI calls: sign-off's source, bench, coverage and mutant checks at both levels, the lane at one coefficient per cycle, synthesis, the lane through placement with its checks and equivalence, early sign-off of both levels, and the floorplan check |
| `make synth-lane`, `make synth-top` | synthesis |
| `make views` | both levels to GDS, and their hand-off views in build/handoff/ (doc/integration.rst lists them) |
| `make signoff` | every level from synthesis, the whole sign-off of each, the power of each level's idle window and the project's checks; `SIGNOFF_FLAGS=--record` records the figures |
| `make checks`, `make checks-bad` | the project's checks, and each check on its bad input |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |

Every stage writes under build/, which is never committed. The documents are doc/plan.rst (the
specification), doc/interface.rst, doc/arithmetic.rst, doc/integration.rst and doc/design_review.rst, and
runs/ keeps the run table and records.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, of 2026-12-21. Its build inputs are those of commit e314bd9, from
which `make signoff` gave the figures above (so-5). On that build `signoff run signoff/NAME.toml --release`
gave SIGNOFF PASS at both levels: `rdo_lane` with 29 checks passed, `orford_rdo` with 30, the recorded
figures of so-5 among them. Later work goes on a new configuration or patch, and what `make signoff`
rebuilds for 1.0 changes only for a reason from a report.
