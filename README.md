# orford-rdo

orford-rdo is the compound-prediction rate-distortion evaluator of an AV1 encoder pipe. For every block
from 8x8 to 32x32 it blends the candidate predictions that motion search lists (averaged, distance
weighted, wedge, difference weighted, inter-intra smooth and wedge), transforms each residual with 4x4
forward DCTs, quantizes it, prices levels, end of block and signs from per-frame cost tables, and returns
each candidate's rate and distortion and the block's winner. It is built in ASAP7 as a top level
`orford_rdo` with four copies of one hardened lane `rdo_lane`, 20 SRAM macros and about 115,000 cells in
all. One RTL is built in two speed grades, 1.1 GHz and 1.25 GHz, whose levels are `orford_rdo_g1250` and
`rdo_lane_g1250`.

![orford_rdo of release 1.2 at 1.1 GHz, routed, cells and macros without wires: the field SRAMs at the west, the four lanes along the south edge, the top's logic in the band above them and the spare clusters spread over the free rows](doc/img/orford_rdo_overview.png)

Release 1.2 is signed off at both grades. Both levels carry spare cells, and the top gains STATUS[2]
`drained` by a metal-only ECO on the routed base from those spares, with the base layers of the base kept.
`make signoff SIGNOFF_FLAGS=--record` from clean checkouts of commit fdc5acc, each with an empty build
folder, gave SIGNOFF PASS at all four levels, with the top's frozen comparison against the base passing,
and passed every project check: run so-11 with `GRADE=g1250` and so-10 at 1.1 GHz (runs/signoff-4.rst).
Figures come from those runs unless a row names another. The base and the release are described under
Release 1.2.

## Targets and results

| target | specification | 1.1 GHz (so-10) | 1.25 GHz (so-11) | from |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 0.909 ns and 0.800 ns | setup lane +30.3 ps, top +37.3 ps | setup lane +23.0 ps, top +9.8 ps | sign-off `slack` |
| hold at SS and FF | met | lane +7.3 ps, top +2.8 ps; flat +4.0 ps | lane +7.3 ps, top +3.1 ps; flat +3.9 ps | sign-off `slack`, `make check-flat-timing` |
| modes | func, and shift at 100 MHz | both timed at SS, TT and FF; flat timing in both passes | the same | sign-off `corners`, `slack`, `make check-flat-timing-shift` |
| uncertainty | 30 ps setup, 8 ps hold | met by the constraints | met by the constraints | sign-off `sdc` |
| west input, east output | 410 ps and 365 ps from the mean clock arrival | met; port skew 23.8 ps | met; port skew 22.8 ps | sign-off `sdc`, `clocks` |
| ring | 2.5 ns each way | met | met | sign-off `sdc` |
| lane port budgets, four positions | one set, revised once from flat timing | v2 (feed 45%, record 42%, ring 25% in, 20% out); flat setup +23.9 ps | the grade's set, derived from its flat timing, with v2's shares; flat setup +0.8 ps | doc/plan.rst, `make check-flat-timing` |
| lane outline | twice as tall as wide, 54% utilization, M1 to M6 | 71.28 x 142.56 um, 52.6% synthesized, 57.9% placed | 71.28 x 142.56 um, 53.2% synthesized, 58.4% placed | `make check-utilization`, floorplan check |
| top | M1 to M7, channels at most 12 um, M8 and M9 power | 396.1 x 190.6 um, channels 11.66 um | the same | `make check-utilization`, sign-off `routing` |
| SLVT share | at most 35% per level | lane 6.2%, top 3.7% of the final netlists | lane 6.1%, top 4.4% of the final netlists | scripts/slvt_share.py |
| idle standard-cell power | at most 15% of full load | 12.0% for the whole design (top's own cells 13.8%, a lane 9.9%) | 13.1% for the whole design (top's own cells 14.7%, a lane 11.0%) | `make check-idle-power` |
| static IR drop | lane 0.5%, top 2.5%, 3% summed | lane 0.28%, top 1.71%, 1.99% summed | lane 0.32%, top 1.82%, 2.14% summed | sign-off `ir`, `make check-ir-sum` |
| throughput | at least 7,239 samples per 1,000 cycles | 7,845 | 7,845 | bench run `workload`, sign-off `goals` |
| record latency | 12 cycles after the last quantized coefficient | asserted on every candidate of every run | the same RTL | lane RTL |
| size | lane 50,000, top 32,000 cells, netlist up to 1.5 times | lane 22,621, top 24,345 synthesized, 114,748 in all levels | lane 23,117, top 24,456 synthesized, 116,828 in all levels | sign-off `size` |
| spare cells | a mix for typical late changes, spread with a stated bound, near the likely units | lane 378 cells (1.5%), 19.4 um against 24 um; top 1,304 (3.5%), 25.3 um against 30 um; 87 used by the ECO | the same mix; 19.5 and 25.0 um; 85 used | `make check-spares`, runs/spares-1.rst |
| metal-only ECO of STATUS[2] | base layers, ports, pins and outline of the base kept | frozen check passed against the base, 7 spare flip-flops excepted; 0 cells moved; M6 and M7 not held | the same | sign-off `frozen`, runs/eco-2.rst |
| STATUS[2] drained | as the interface chapter defines it, lag included | bench run `drained` and the STATUS[2] monitor of all 12 runs pass; `equiv` and `rtl` against the patched RTL pass | the same | sign-off `bench`, `equiv`, `rtl` |
| hold cells in the final netlists | not a limit | lane 706, top 868 (release 1.1: 639 and 1,187) | lane 657, top 1,093 (release 1.1: 659 and 1,191) | runs/spares-1.rst |
| mutants | 85% of 30, and 70% of 20 in control | lane 27 of 30, 18 of 20, top 29 of 30, 16 of 20 | lane 27 of 30, 18 of 20, top 29 of 30, 16 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches | lane 100.0% / 97.9%, top 99.7% / 98.1% | lane 100.0% / 97.9%, top 99.7% / 98.1% | sign-off `coverage` |

Power and IR figures rest on the SRAMs' typical-only Liberty and are estimates. The mutant figures are
those that these runs found, with the survivors listed in runs/signoff-4.rst. A mutant that sign-off's own
proof leaves undecided within its time counts as a survivor, so the figures can differ between machines:
on another machine release 1.0's top found 16 of 20 control mutants, with survivor 108 left undecided, and
runs/tests-3.rst shows that mutant changes no output while `scan_en` is low.

At 1.25 GHz the lanes' rate per cycle is unchanged, so the evaluator needs 6.370 of its 8 samples per cycle
(doc/plan.rst, Throughput). Blocks alternating 14 and 18 candidates then reach about 8.75 G samples per
second at 16x16, against the 7.963 G that 4K60 at 16 passes needs. Counts of 6 and fewer, count 9 at every
size, count 13 at 8x8 and 8x16, and counts 7 and 10 at 8x8 remain below the need.

## Status

Closed: the specification (doc/), the reference model and its cases, the full-size RTL of both levels, the
benches (12 top runs, 4 lane runs, and the lane case at one coefficient per cycle in a project simulation),
constraints by level, mode and grade with the lane budget sets v1, v2 and the 1.25 GHz set, synthesis, both
levels of both grades to GDS with spare cells and an ECO stage on the routed database, the metal-only ECO
of the top for STATUS[2] with its frozen comparison against the base, the hand-off views, the whole
sign-off of every level with SIGNOFF PASS, and the project's checks at both grades: idle power share, IR
sum, flat timing in `func` and `shift` with every lane port timed, the scan shift of all 12 lane and 68 top
chains, the four-state reset check on RTL and netlists, utilization and channels, the spare cells' spread,
the ECO's design files and frozen table. The base RTL is that of commit 9a56632 for both grades, and the
release's RTL and bench are the base's with the patches in eco/. signoff/pending is empty.

Open and known restrictions:

- The metal-only ECO does not hold M6 and M7. The router puts the patch's long nets there and moves some
  nearby wires, so the frozen comparison keeps the base layers, ports, pins, outline, placement and clock
  tree, not those wires (doc/integration.rst, runs/eco-2.rst).
- The seven registers of the ECO are spare flip-flops, not scan cells, and stay off the chains; test
  patterns must mask STATUS[2] (doc/plan.rst, Drained status ECO).
- The ECO places `u_ring_node.drained` 30.1 um from the first synchronizer stage at 1.1 GHz (18.9 um at
  1.25 GHz). The crossing meets its maximum delay at sign-off, but no rule keeps the two together
  (doc/design_review.rst, D9).
- At 1.25 GHz the ECO's load on dispatch's `current_left[2]` leaves that path +7.3 ps at SS in the flow, and
  flat timing's setup margin is +0.8 ps in the base and in the release; the flat worst path was not analysed
  (runs/spares-1.rst, runs/eco-2.rst).
- The drained bench cannot see a ring-reset effect shorter than about 8 `ring_clk` cycles at the ports, and
  the relations the flags rely on are argued and read through STATUS, not asserted in the RTL.
- The 1.1 GHz base was signed off (so-8) from commit d70210b, whose layouts the base commit rebuilds byte
  for byte, in a checkout without the locked files beside it; its lock check was run on its own.
- The lane takes a candidate's feed beats back to back only; an idle cycle inside a candidate gives a wrong
  record. The interface chapter forbids it and the lane asserts it.
- Candidate counts that are not a multiple of four leave lanes parked in a block's last group.
- Mutant survivors stay within the bars, each analysed in runs/tests-2.rst, runs/signoff-2.rst,
  runs/tests-3.rst and runs/signoff-4.rst; the two that release 1.2's runs drew anew were read against the
  RTL as unable to change a record under the interface's rules, not simulated or proved. The lane's mutant that holds its pipeline gate open is caught by an RTL assertion in every
  bench run, but sign-off's mutant check removes assertions and counts it as a survivor.
- `COEFFS_PER_CYCLE` = 1 runs only in the project's simulation (`make check-lane-c1`), since a sign-off bench
  may not override a parameter; sign-off's coverage and mutants see setting 2 only. It has no layout.
- The top's hold is repaired 4 ps beyond the 8 ps uncertainty, so its hold slack at sign-off is small
  (+2.8 ps at 1.1 GHz, +3.1 ps at 1.25 GHz). Each picosecond of hold bought with cells on the west and east inputs costs about two of setup
  at SS (runs/g1250-1.rst).
- At the `ring_clk` scan chain's `scan_in`, the top's own 2.5 ns and the lane's 25% of the 10 ns shift
  period leave the top a negative budget margin in flat timing; the path meets by over 6 ns.
- The SRAMs have a typical Liberty view only and are drawn empty in the GDS, so power, IR and SRAM timing
  figures are estimates, and the integrator's DRC and LVS need the real macros.

## Using the repository

The project needs the installed tools named in tools/README.rst, the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `.ci/run` | the test command that CI calls: the release's patched sources and their design files, the frozen table's bad input, sign-off's source, bench, coverage and mutant checks at both levels, the 1.25 GHz grade's design files and source checks, the lane at one coefficient per cycle, synthesis, the lane through placement with its checks and equivalence, early sign-off of both levels, and the floorplan check |
| `make synth-lane`, `make synth-top` | synthesis |
| `make views` | both levels to GDS, and their hand-off views in build/handoff/ (doc/integration.rst lists them) |
| `make signoff` | every level from synthesis, the whole sign-off of each, the power of each level's idle window and the project's checks; `SIGNOFF_FLAGS=--record` records the figures |
| `make checks`, `make checks-bad` | the project's checks, and each check on its bad input |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |
| `python3 scripts/grade_designs.py g1250 0.800` | writes the 1.25 GHz grade's design files from the 1.1 GHz ones |
| `make eco-sources` | the release's RTL and bench: rtl/ and tb/ with the patches in eco/ applied, in build/eco/src |
| `make route-top` | the base top to its final database in build/orford_rdo_base, then the metal-only ECO into build/orford_rdo |
| `make spare-tables`, `make clock-tables` | the spare cells' tables in doc/spares/, and the clock arrivals of the integration notes |

Every make target takes `GRADE=g1250` for the 1.25 GHz grade, which builds under build/g1250/ and signs off
the levels `rdo_lane_g1250` and `orford_rdo_g1250`. Every stage writes under build/, which is never
committed. The documents are doc/plan.rst (the specification), doc/interface.rst, doc/arithmetic.rst,
doc/integration.rst and doc/design_review.rst, and runs/ keeps the run table and records.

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

Releases 1.0 and 1.1 are built by checking out their commits (c5391ca and 3d6e185) into a clean folder and
running `make signoff` there, with `GRADE=g1250` for release 1.1's 1.25 GHz grade.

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
