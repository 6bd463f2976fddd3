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

Release 1.2 is signed off at both grades (runs/signoff-4.rst) and remains the released design. Release 1.3,
in progress, takes power and IR drop over the lanes' full-load window, folds release 1.2's change into the
RTL with the drained registers on the scan chains, asserts the drained flags' relations, gives the mutant
survivors tests or proofs, and redesigns the power grid for full load. It is not signed off: at 1.1 GHz,
`make signoff` from a clean checkout (so-12, commit c578d45) gave SIGNOFF PASS for the lane and failed the
top on one check, routing, whose rule checker found end-of-line keep-out faults between the top's wires and
the lanes' edge shapes, and the 1.25 GHz lane misses its IR drop limit at full load by 0.006%. The figures
below come from so-12 unless a row names another run, and the status lists what is open.

Measured again over the full-load window, release 1.2 does not meet the IR limits: the lane drops 0.66%
(1.1 GHz) and 0.72% (1.25 GHz) against 0.5%, the top 2.34% and 2.60% against 2.5%, and the sum reaches 3.00%
and 3.33% against 3% (runs/power-1.rst, fl-1 to fl-4). Its sign-off figures were taken with the lanes parked
for most of the window. Its idle share is 3.9% and 4.1% of full load, well within 15%.

## Targets and results

| target | specification | release 1.3 at 1.1 GHz (so-12) | release 1.2 at 1.1 and 1.25 GHz (so-10, so-11) | from |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 0.909 ns and 0.800 ns | setup lane +20.8 ps, top +29.6 ps | lane +30.3 and +23.0 ps, top +37.3 and +9.8 ps | sign-off `slack` |
| hold at SS and FF | met | lane +6.6 ps, top +5.2 ps; flat +4.5 ps | lane +7.3 ps, top +2.8 and +3.1 ps | sign-off `slack`, `make check-flat-timing` |
| flat timing, `func` | met with every lane port timed | setup +16.1 ps (the top's `u_sample_bus` stage path; each lane's transform path +16.2 ps); `shift` +6,660.7 / +4.5 ps | +23.9 and +0.8 ps | `make check-flat-timing` |
| static IR drop at full load | lane 0.5%, top 2.5%, 3% summed | lane 0.35%, top 0.91%, 1.26% summed; at 1.25 GHz the lane drops 0.506% (open) | lane 0.66% and 0.72%, top 2.34% and 2.60%, 3.00% and 3.33% summed (fl-1 to fl-4) | sign-off `ir`, `make check-ir-sum` |
| power at full load | not a limit | lane 40.52 mW, whole design 201.83 mW | lane 40.53 and 45.01 mW, whole design 201.49 and 222.89 mW (fl-1 to fl-4) | sign-off `power` |
| idle standard-cell power | at most 15% of full load | 4.4% for the whole design against full load (top's own cells 16.1%, a lane 1.9%) | 3.9% and 4.1% against full load | `make check-idle-power` |
| routing | no router or rule fault | lane 0; top 346 end-of-line keep-out faults on M4 and M5 at the lanes' pins (open) | 0 | sign-off `routing` |
| DRC and LVS | the kit's deck | both levels pass | both levels pass | sign-off `drc`, `lvs` |
| throughput | at least 7,239 samples per 1,000 cycles | 7,845 | 7,845 | bench run `workload`, sign-off `goals` |
| size | lane 50,000, top 32,000 cells, netlist up to 1.5 times | lane 22,621, top 24,345 synthesized, 114,748 in all levels | as release 1.3 at 1.1 GHz, 116,828 at 1.25 GHz | sign-off `size` |
| scan | every functional register on a chain | 68 chains, 9,568 top and 5,585 lane scan flip-flops, the 7 drained registers among them; shift check passes | the 7 drained registers off the chains | `make check-scan` |
| STATUS[2] drained | as the interface chapter defines it | in the RTL; 12 top runs pass, 22 assertions of its flags' relations | metal-only ECO | sign-off `bench`, runs/tests-4.rst |
| mutants | 85% of 30, and 70% of 20 in control | lane 27 of 30 and 18 of 20 (3 more proved equivalent by sign-off), top 30 of 30 and 16 of 20 | lane 27 and 18, top 29 and 16 | sign-off `mutants`, runs/tests-4.rst |
| coverage | 90% of lines and branches | lane 100.0% / 97.9%, top 99.7% / 98.2% | lane 100.0% / 97.9%, top 99.7% / 98.1% | sign-off `coverage` |
| spare cells | a mix for typical late changes, spread with a stated bound | lane 378, within 19.4 um of every free point against 24 um; top 1,304, 24.9 um against 30 um | lane 378, top 1,304 | `make check-spares` |

Power and IR figures rest on the SRAMs' typical-only Liberty and are estimates. doc/plan.rst (Power) gives
the full-load breakdown by class, unit, clock tree, hold cells, clock gates and threshold voltage, with a
ranked list of savings for the next release.

At 1.25 GHz the lanes' rate per cycle is unchanged, so the evaluator needs 6.370 of its 8 samples per cycle
(doc/plan.rst, Throughput). Blocks alternating 14 and 18 candidates then reach about 8.75 G samples per
second at 16x16, against the 7.963 G that 4K60 at 16 passes needs. Counts of 6 and fewer, count 9 at every
size, count 13 at 8x8 and 8x16, and counts 7 and 10 at 8x8 remain below the need.

## Status

Closed in release 1.3: power and IR drop over the lanes' full-load window (the lane bench's `busy_start_ns`
and `busy_end_ns`), release 1.2 measured at full load, the fold of release 1.2's change into rtl/ and tb/
(equal to its patched sources), the drained registers on the scan chains, 22 RTL assertions of the drained
flags' relations each seen failing on a mutated flag, a bench check or a proof for every survivor of
release 1.2's mutant draws but two (runs/tests-4.rst), the lane's SRAM straps and the top's M7 and M8
straps for full load, the metal-only ECO stage kept for the next change and started from release 1.3's top,
and the power breakdown with its savings list. At 1.1 GHz everything but the top's routing check passed in
so-12.

Open:

- The top's routing at the lanes' pins. With the lanes' new grid, the top's router leaves four spacing
  faults on M5 at `rec_data[3]` of each lane when the lane's abstract grows its edge shapes, as it did in
  release 1.2. Drawn as they are, the router closes but sign-off's rule checker finds 346 end-of-line
  keep-out faults on M4 and M5 between the top's wires and the lanes' shapes at their pins (so-12), though the
  GDS passes the kit's DRC deck. Pins three tracks apart, keep-outs on M4 and M6 over the lanes' edges, a free
  M4 track in the lane, routing the failing nets again, another router seed, off-track wires, and grown
  shapes of factor 1 and 3, an edge band of 0.5 um, M6 closed over the pins in the abstract, and longer pins
  did not clear it; the faults lie between the pin and the abstract's obstruction, 66 nm apart against 72 nm
  (runs/signoff-5.rst). The repository is at the grown shapes, release 1.2's setting.
- The 1.25 GHz lane drops 0.506% on VDD at full load against 0.5%, at the cost table SRAM's clock buffer
  (signoff/pending, runs/power-1.rst). M5 straps 2.7 um apart or a strap pair beside each cost table SRAM
  removed it but broke the top's hold or flat setup at that grade.
- The 1.25 GHz grade of release 1.3 has not been through `make signoff`, and `signoff run --release` has not
  been run for release 1.3 at either grade.
- Mutant survivors: top 93 (the residual buffer's `strip_done`; its proof's induction does not close) and the
  ring-acknowledge mutant in a lane seen from the top (caught by the lane's `clock_stop` run, which the top's
  bench cannot do). Several proofs take a coefficient bound, a unit's read timing or the lane's gate
  invariant from the documents or from simulation (runs/tests-4.rst).
- The integration notes' clock arrival and Liberty tables and chain lengths describe release 1.2's layouts.
- The lane takes a candidate's feed beats back to back only; the interface chapter forbids a gap and the lane
  asserts it. Candidate counts that are not a multiple of four leave lanes parked in a block's last group.
- `COEFFS_PER_CYCLE` = 1 runs only in the project's simulation (`make check-lane-c1`) and has no layout.
- The SRAMs have a typical Liberty view only and are drawn empty in the GDS, so power, IR and SRAM timing
  figures are estimates, and the integrator's DRC and LVS need the real macros.
- At the `ring_clk` scan chain's `scan_in`, the top's own 2.5 ns and the lane's 25% of the 10 ns shift period
  leave the top a negative budget margin in flat timing; the path meets by over 6 ns.

## Using the repository

The project needs the installed tools named in tools/README.rst, the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `.ci/run` | the test command that CI calls: sign-off's source, bench, coverage and mutant checks at both levels, the mutant proofs that finish in seconds and every proof's bad case but one, the 1.25 GHz grade's design files and source checks, the lane at one coefficient per cycle, synthesis, the lane through placement with its checks and equivalence, early sign-off of both levels, and the floorplan check; a metal-only ECO's patched sources and design files while eco/ holds a patch |
| `make synth-lane`, `make synth-top` | synthesis |
| `make views` | both levels to GDS, and their hand-off views in build/handoff/ (doc/integration.rst lists them) |
| `make signoff` | every level from synthesis, the whole sign-off of each, the power of each level's idle window and the project's checks; `SIGNOFF_FLAGS=--record` records the figures |
| `make checks`, `make checks-bad` | the project's checks, and each check on its bad input |
| `make check-mutant-proofs`, `make check-mutant-proofs-bad` | the proofs that the listed mutants change no record, and each proof with its interface rule dropped (formal/) |
| `make power-breakdown` | power by class, unit, clock tree, hold cells, clock gates and threshold voltage from both levels' sign-off power runs |
| `python3 model/gen_cases.py` | regenerates tests/cases from the reference model |
| `python3 scripts/grade_designs.py g1250 0.800` | writes the 1.25 GHz grade's design files from the 1.1 GHz ones |
| `make route-top` | the top to its final database in build/orford_rdo; while eco/ holds a patch, the base in build/orford_rdo_base and the metal-only ECO from it into build/orford_rdo (doc/integration.rst) |
| `make spare-tables`, `make clock-tables` | the spare cells' tables in doc/spares/, and the clock arrivals of the integration notes |

Every make target takes `GRADE=g1250` for the 1.25 GHz grade, which builds under build/g1250/ and signs off
the levels `rdo_lane_g1250` and `orford_rdo_g1250`. Every stage writes under build/, which is never
committed. The documents are doc/plan.rst (the specification), doc/interface.rst, doc/arithmetic.rst,
doc/integration.rst and doc/design_review.rst, and runs/ keeps the run table and records.

## Release 1.2

At full load release 1.2 does not meet the IR limits (runs/power-1.rst): `signoff run --only power,ir` on its
layouts, with the lanes' power taken over their full-load window, gave the lane 0.66% (1.1 GHz) and 0.72%
(1.25 GHz) against 0.5%, the top 2.34% and 2.60% against 2.5%, and 3.00% and 3.33% summed against 3%, with
201.5 and 222.9 mW for the whole design. Its sign-off IR figures (1.99% and 2.14% summed) were taken with the
lanes parked for most of the window, so release 1.2's IR sign-off holds for that load only. Its idle share is
3.9% and 4.1% of full load. Release 1.3 redesigns the grid for full load.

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
