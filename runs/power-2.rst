power-2: clock gates for the SRAMs, the cost table and the transform
====================================================================

Release 1.4 lowers power at full load with clock gates alone. Each SRAM port is clocked only on the cycles
its enable is high, the lane's register cost table only on a write to it, and the transform's stored rows,
transposed columns and coefficient rows only on the cycle that loads each of them. The bench runs and their
records are those of release 1.3: every lane and top run passes with the same full-load and idle windows and
the same 20,608 workload cycles (7,845 samples per 1,000 cycles). Power is taken as in release 1.3, at TT over
the same windows, by sign-off's power check with the limits' SRAM figures, and broken down by
`make power-breakdown`.

Baseline
--------

`make power-breakdown` on the builds of so-13 and so-14 (release 1.3, commit a23547a) gave the breakdown
below. At 1.1 GHz it stopped first on one AND2 in so-13's lane whose internal power reads -2.3e-16 W;
scripts/power_breakdown.py now accepts a slightly negative internal figure and still fails on negative
switching or leakage (seen on a copy of the table with one switching figure made negative).

========================== ============ ============ ============ ============
release 1.3 (mW)           1.1 GHz lane 1.1 GHz top  1.25 GHz     1.25 GHz top
                                                     lane
========================== ============ ============ ============ ============
clock tree and gates       3.09         2.96         3.79         3.28
register clock pins        6.44         3.30         7.27         3.75
registers, the rest        1.34         1.46         1.61         1.73
combinational              2.29         3.42         2.72         3.44
standard cells             13.16        11.14        15.38        12.19
SRAMs, Liberty             18.30        12.42        20.73        14.04
SRAMs, added in the limits 9.00         16.00        9.00         16.00
========================== ============ ============ ============ ============

The top's columns are its own cells and SRAMs. With four lanes, standard cells draw 63.79 mW of the whole
design's 201.41 mW at 1.1 GHz and 73.72 of 222.67 mW at 1.25 GHz, so the target of 10% below release 1.3 is
57.41 and 66.35 mW. The SRAMs' Liberty charges every clock edge whatever the enable, and the 20 macros were
clocked on every cycle while the lanes' cost table copies are enabled 60% and 62% of the window, their
residual buffers' ports 24%, and the field SRAMs 30%.

Changes
-------

RTL (2d3e309). A clock gate in each SRAM wrapper, one for each port of `rf_2c_128x64`, opened by the port's
enable, which also stays on the macro's enable pin. The gate's test enable is tied low, as no chain passes a
macro. In the lane, `u_table_gate` clocks the 1,088 registers of the register cost table on a table write with
address bit 8 set, and eleven gates clock the transform's `tile_rows` (3 x 44 registers), `transposed`
(4 x 60) and `coefficients` (4 x 72), each on its own load condition. These registers lost their hold
multiplexers, so a gate stuck open corrupts them. Each lane has 6 new SRAM port gates and 12 new register
gates, and the top 4 SRAM gates, 28 SRAM port gates and 48 register gates in the whole design.

Flow (2bc9af4, b108bdd). The tree builder would treat an SRAM port's gate as a gate to balance below.
The flow now takes the gate's clock pin off the net before the tree is built, as it did with the SRAM's own
clock pin, and connects it afterwards where the SRAM's own buffer stood: in the lane from the net above the
leaf of the SRAM's nearest register, at the top one level above the gate of the registers that write the
SRAM. The gate is moved to the SRAM's clock pin and sized up. An ICGx1 drove the 25 fF clock pin to 418 ps at
SS (six slew violations on the first lane); ICGx8DC gives about 30 ps at TT. The macro placement now picks
macros and blocks only, since each wrapper's gate shares the macro's instance name. The first top at 1.1 GHz
missed hold at TT on `rec_data[45]` into `u_rd_select` (-3.9 ps) and at 1.25 GHz on seven lane scan inputs
(-6.5 ps), while SS and FF passed; the top's flow now repairs hold at TT too (b108bdd), and both tops then
passed sign-off's slack group.

Savings
-------

Estimates are those of the plan's ranking on so-12. Measurements compare the so-13 and so-15 breakdowns
(1.1 GHz, a lane and the top's own cells).

=========================================== ================= ===========================================
saving                                      estimate          measured, so-13 to so-15
=========================================== ================= ===========================================
SRAM clock gates (models' Liberty)          53.5 mW           85.62 to 32.22 mW, 53.40 mW; a lane's four
                                                              SRAMs 18.30 to 7.02 mW, the top's 12.42 to
                                                              4.13 mW
cost table gate                             5.4 mW            `u_cost_tables` standard cells 2.41 to 0.34
                                                              mW a lane, 8.3 mW for four
transform gates                             2.4 mW with the   `u_fdct4x4` 5.05 to 4.08 mW a lane, 3.9 mW
                                            quantizer, half   for four
                                            taken
=========================================== ================= ===========================================

The cost table and transform gates saved more than their estimates, since the estimates counted only the
registers' clock pins and not the clock tree below the new gates. The lane's clock tree fell from 3.09 to
2.28 mW (301 to 479 cells, as each gate takes its own leaves) and its register clock pins from 6.44 to 4.23
mW. The top's own cells fell from 11.14 to 10.90 mW with the field SRAMs' gates in place of their buffers.

Mutants
-------

Sign-off's mutant check was first run on the gated RTL alone (`signoff run --only mutants` with its own
output folder, commit 2d3e309): the lane caught 26 of 30 and 18 of 20 (bars 26 and 14), the top 30 of 30
and 16 of 20. In so-15 the lane caught 26 of 30 and 19 of 20, since its analysis set lane 105 aside, and the
top 30 of 30 and 16 of 20. The top's survivors are release 1.3's (93, 99, 106 and 108). The lane's are
release 1.3's renumbered (9, 19, 22 and 98 were 9, 20, 25 and 99; 105, set aside in so-15, was 106) and one
new one, 8: the hold multiplexer of `skip_cost[0][15]` stuck at 1 in the end-of-block branch, so an
end-of-block write sets that bit. The lane bench loads the register table in address order, so no
end-of-block word follows a skip word. A unit bench of the cost tables (tb/unit/cost_tables_tb.sv, in `make
check-unit-benches`) writes the table in shuffled orders and every unmapped register address, checks every
word after each cycle, and fails on lane 8 and on lane 105, whose decode is reached only through an unmapped
address that the ring node never forwards (it passes only addresses below 0x144).

The proof of lane 9 (the root gate's enable stuck open changes no record) stopped closing in its hold task:
the new gates inside the residual buffer and cost tables make derived clocks, so the task runs with multiple
clocks, and induction then found paths on which `clk` stood still. With `clk` assumed to toggle on every
step of the global clock (formal/clock_toggles.v, 23b9e79) the task closes by k-induction at depth 6 in
about 30 s. so-15 and so-16 ran their checks from b108bdd, before that fix, so their `make checks` failed on
this task alone; `make check-mutant-proofs` was run again on both builds from 23b9e79 (runs/signoff-7.rst).

Not done
--------

The clock trees were not resized, the top's rarely changing registers got no gates, and the quantizer was
not isolated, since the gates above met the target with room. The plan's Power chapter ranks them for a later
release.
