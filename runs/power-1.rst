power-1: release 1.2 at full load, and the lane's grid over its SRAMs
=======================================================================

Release 1.2's lane took its power over the whole `stream` run (23,415 ns), in which the cost tables are
loaded over the ring with the lane parked for some 20 us, and the top counted each lane at that figure.
The lane bench now prints `busy_start_ns` at the first feed beat of the `stream` run and `busy_end_ns` when
its last record has left, and both lane configurations take power over that window, as the top takes its
own over the workload's stream of blocks.

Window and duty
---------------

============== ========================== ============ ==================================================
level          window                     length       duty
============== ========================== ============ ==================================================
lane, 1.1 GHz  19,599 to 23,290 ns        3,691 ns     `feed_valid` high 98.5% of the window
lane, 1.25 GHz 19,598 to 22,847 ns        3,249 ns     98.5%
top, 1.1 GHz   20,432 to 39,164 ns        18,732 ns    each lane's `feed_valid` high 97.8% of the window
top, 1.25 GHz  20,432 to 36,918 ns        16,486 ns    97.8%
============== ========================== ============ ==================================================

The duties are the static probabilities of `feed_valid` in the activity that sign-off's power check counted
(activity/activity.tcl of fl-1, fl-2 and of so-10's and so-11's tops). Inside the top's workload each lane takes a beat in
97.8% of the cycles, and the lane's `stream` run feeds back to back, with the overrun check on the ring in
its middle, so the lane's window is representative of the top's load and the bench needed no other change.
In the lane's window its root clock gate is open for the whole window, against 17% over the whole run.

Release 1.2 measured again
--------------------------

Runs fl-1 to fl-4 are `signoff run --only power,ir`, each with its own `--out`, on release 1.2's layouts
as so-10 and so-11 built them from fdc5acc, with the lane bench and lane configurations above. The top's runs
cannot take the lanes' full-load power from their own runs, since a lane run whose IR check fails is not
counted by the top, so fl-3 and fl-4 give `rdo_lane` that power as `power.macro_mw` in a scratch copy of the
configuration. The idle runs are those of so-10 and so-11.

========================================== ===================== ===================== =====================
figure                                     1.1 GHz               1.25 GHz              limit
========================================== ===================== ===================== =====================
lane power, as signed off (whole run)      15.03 mW              15.24 mW
lane power at full load (fl-1, fl-2)       40.53 mW              45.01 mW
  of which SRAMs (Liberty and macro_mw)    27.30 mW              29.73 mW
  standard cells: clock, seq., comb.       3.10, 7.80, 2.33 mW   3.71, 8.88, 2.70 mW
top power, as signed off                   99.52 mW              103.81 mW
top power at full load (fl-3, fl-4)        201.49 mW             222.89 mW
lane IR drop at full load                  0.66% (VSS)           0.72% (VSS)           0.5%
top IR drop at full load                   2.34% (VSS)           2.60% (VSS)           2.5%
IR sum, worst rail (`scripts/ir_sum.py`)   3.00% (21.01 mV)      3.33% (23.29 mV)      3% (21.0 mV)
idle share, whole design                   3.9%                  4.1%                  15%
========================================== ===================== ===================== =====================

Release 1.2 does not meet the IR limits at full load. At 1.1 GHz the lane misses 0.5% and the sum
reaches 21.01 mV against 21.0 mV, and at 1.25 GHz the lane, the top and the sum all miss. Its sign-off
figures of 0.28% and 0.32% for the lane, 1.71% and 1.82% for the top and 1.99% and 2.14% summed were
taken with the lanes mostly parked. The idle share falls from 12.0% and 13.1% to 3.9% and 4.1%, because
the full-load denominator is larger, so that target was met with more margin than reported.

Where the lane drops
--------------------

In fl-1 the worst drop of both rails, 4.6 mV, sits at the centres of the two register files
(`u_resid_buf.u_resid_buf0.u_macro` and `..1.u_macro`, at the lane's north corners), where sign-off draws
each SRAM's current. The register file's supply pins are M4 stripes across its 8.36 um width, and only the
core's M5 straps, 5.4 um apart, crossed it, so the current ran up to 3.4 um along the thin pins to the
nearest strap. The standard cells dropped at most 2.4 mV, beside the cost table SRAM's clock buffer. The
map of drops on a 12 um grid showed no gradient towards the lane's centre or away from its M6 supply pins.

The lane's grid now has M5 straps at a 1.35 um pitch across every SRAM, from 1.5 um inside its edge so that
the pin edge stays free, joined to the M4 pins below and the M6 straps above, and the core straps stop
0.5 um from each macro instead of 2 um, because at 2 um the rails beside the macros lost their vias up
(PDN-0257 on four rows). A trial layout at 1.1 GHz (fl-5) dropped 0.35% on the worst rail at the same
40.52 mW, with the grid check passing.

The new straps changed the lane's own routing along its north edge, and the top's router then left four
spacing faults on M5 at `rec_data[3]` of every lane, where the lane's abstract merged the shapes of the
1 um edge band into wide obstructions that the top's wire on the neighbouring pin could not keep 72 nm
from. Neither pins three tracks apart, nor M4 and M6 keep-outs over the lanes' edges, nor a free M4 track
in the lane, nor rerouting the failing nets cleared them. An abstract that draws the edge band's shapes
as they are (`-bloat_factor 0`) routed clean.

Where the top drops
-------------------

In fl-3 and fl-4 the worst drop is at the centres of the lanes (`u_lane1`, 18.2 mV at 1.25 GHz), where
sign-off draws each lane's current onto the lane's middle M6 strap. Top cells just above the lanes drop
about 10 mV, and those at the die's south edge between the lanes 16 mV, so about two thirds of the drop lies
in the M8 and M9 mesh between the bumps and the lanes, and the rest between the M7 straps over the lanes,
10.8 um apart, and the lane's centre.

Release 1.3's grid
------------------

The top's grid was changed at its two causes: the M7 straps over the lanes now stand 5.4 um apart, and the
M8 straps 10.8 um apart, as M9's do, since M8 carries no signal. Each was judged on a trial layout at
1.1 GHz with the lanes at fl-1's 40.53 mW (scratch configuration, `power.macro_mw`):

============ ============================================ ========================================
run          top grid                                     worst top drop at full load, 1.1 GHz
============ ============================================ ========================================
fl-3         release 1.2                                  2.34% (VSS) at `u_lane1`
fl-6         M7 over the lanes at 5.4 um                  1.93% (VSS) at `u_lane1`
fl-7         M7 over the lanes at 5.4 um, M8 at 10.8 um   0.91% (VSS) at `u_lane1`, 0.90% (VDD) at a
                                                          field SRAM
============ ============================================ ========================================

The lane's drop at 1.1 GHz fell to 0.35% with the SRAM straps (fl-8, on the layout that release 1.3 signs
off, 2.42 mV at the cost table SRAM's clock buffer beside `u_cost_copy0`). At 1.25 GHz the same place drops
0.506% on VDD (fl-9), which misses the lane's 0.5%: the buffer drives the SRAM's clock at the end of a row
whose rail runs 3 um past the SRAM's halo to the next core strap. Two further changes removed it, and each
broke something else at that grade, so the miss stands in signoff/pending:

================================ =============== ==========================================================
change                           lane drop       what it broke
================================ =============== ==========================================================
M5 straps 2.7 um apart (fl-10)   0.28%           the lanes' scan pins moved with the strap exclusions, the
                                                 top read -26 ps at global route, and its ECO stage found
                                                 386 hold ends at FF with no room left for hold cells
                                                 (-48 ps), flat hold -89 ps
one M5 strap pair beside each    0.34%           flat timing in `func` at -0.5 ps (in_data to
cost table SRAM (fl-11)                          u_in_port), where release 1.3 keeps +3.9 ps
================================ =============== ==========================================================

At 1.1 GHz the lane keeps 0.35%, so that grade meets every IR limit.

For the power breakdown at 1.25 GHz, fl-12 took the lane's power over its full-load window on the
layouts of commit 9abb419 (whose lane and top match c578d45's), 45.05 mW, and fl-13 the top's with the lanes
at that figure through `power.macro_mw` in a scratch copy of the configuration, 223.09 mW.

`make power-breakdown` (scripts/power_breakdown.py) sums each table against sign-off's total and matches the
power table cell for cell against the final netlist. It was seen to fail, with exit 1 and a message, on a
power table cut mid-line (`2 columns, expected 6`) and cut at a line end (instances of the netlist missing),
on a folder without a power table, on an activity file with every density at 0 (`empty window`), on the
1.25 GHz lane's run against the 1.1 GHz netlist, on a wrong SRAM figure (16.033 against 15.033 mW), on a top
without `--block`, and on fl-13, whose top states no power of its own run for `rdo_lane` because the lanes'
power came through `power.macro_mw`; the plan's 1.25 GHz figures of the top are therefore sign-off's own groups.
