hold-1: hold cells of the top
=============================

The top of release 1.0 (the so-5 build of e314bd9) holds 5,394 hold cells (3,565 BUFx2 of RVT, 4 of LVT and
1,825 BUFx4), 13.3% of its 40,472 placed logic cells. The clock tree stage added 3,238, global routing 2,156
and the ECO none. By the register or pin that each string of hold cells leads to:

=============================================== ============== ============== ==============
ends of the hold cells                          clock tree     global route   all
=============================================== ============== ============== ==============
field SRAM inputs (`wd_in`, `addr_in`, others)  1,637          248            1,885
record edge registers, from the lanes' `rec_*`  357            1,090          1,447
other registers                                 592            612            1,204
west port registers `main_data`, `skid_data`    363            37             400
scan inputs                                     169            73             242
feed registers and lane inputs                  120            96             216
=============================================== ============== ============== ==============

Causes
------

Global routing. Before its hold repair the top had 57 ends under the 8 ps margin at FF, 114 ps short in
all, and 29 at SS, 106 ps short. The repair mended them within ten passes and then, held at 7.76 ps by one
scan end in `u_rd_select` with no room for a cell beside it, went on for over 30 passes padding ends that
met the margin already. Most of the cells on the record, `rd_select`, `dispatch` and `sample_bus` registers
were added so. The repair now mends only the ends that miss (tools/README.rst).

Field SRAMs. Each SRAM's clock pin hung on a buffer of its own from the net above the leaf of its nearest
register, a free one, while the staging registers that write it sit behind a gate. At FF the SRAM was clocked
20 to 34 ps after its writers (49 to 68 ps at SS), the two clock paths share only their first five buffers,
and the SRAM asks 50 ps of hold at its inputs. Before the clock tree stage's repair the SRAM inputs fell short
of the margin by 18.4 ns in all at FF, of the top's 24.7 ns. Each SRAM's buffer now hangs one level above the
gate of the registers that write it. The SRAM runs 35 to 44 ps ahead of them at FF (64 to 81 ps at SS), and
its inputs keep over 300 ps of setup at SS.

Lanes. The tree meets each lane's clock pin by the late insertion delay of the lane's view (351 ps at SS,
against 293 ps early), so the lanes' registers sat up to 25 ps ahead of the top's at SS. A record bit leaves
a lane register with only a short wire after it, and the top's edge register needed hold cells for almost
every bit. A BUFx2 in front of each lane's clock pin now adds 25 to 32 ps at SS and 10 to 15 ps at FF. The
lanes' inputs keep at least 13 ps of hold at FF and 51 ps at SS.

West port. `in_data[62]` reaches `u_in_port.main_data[42]` and `skid_data[42]` through four BUFx4 hold cells
after the pin. The port registers are not early against the reference. At SS the reference register's
mean arrival is 601.5 ps and `skid_data[42]`'s 603.2 ps. For hold the input delay counts from the
reference's early arrival (562.9 ps) and the register captures at its late one (642.4 ps), and no part of
the two clock paths is taken back as shared, so the derates put 80 ps between them at SS and 40 ps at FF. A
setup report shows the same gap the other way round, with the register 80 ps before the reference. Without
hold cells the path misses by 61 ps at SS and 38 ps at FF. The ECO repairs these inputs
12 ps further (runs/budget-v2.rst). Moving the two gates of the port slice one level up the tree took 340
cells off, but left the port registers 42.6 ps ahead of the mean at SS, against sign-off's 45 ps, and was
left out.

Registers inside a unit. For the pairs named below the clock reaches both ends within 15 ps of each other,
midway between early and late. For the two gated pairs the launch and capture paths part within the first
three of 14 levels, so the derates add about 30 ps at FF, of which the shared part gives back 6 to 9 ps. A
scan pair on one leaf, such as `current_left[0]` to `current_left[1]`, has at most 9.1 ps of hold at FF,
since its QN drives SI directly, and sits just above the 8 ps margin.

================================================== ================= ================= ================= =========
path, release 1.0, extracted (ps)                  launch clock      capture clock     hold slack        without
                                                   FF / SS           FF / SS           FF / SS           cells FF
================================================== ================= ================= ================= =========
`column[2].hold_stored[32]` to `s1_record[32]`     284.7 / 561.9     328.8 / 634.0     +31.5 / +94.1     +2.9
`current_left[0]` to `current_left[1]`, SI         292.6 / 565.1     331.2 / 641.3     +9.1 / +26.0      +9.1
`word[2]` to `stage_data[0]`                       287.5 / 554.7     329.0 / 637.0     +31.2 / +77.3     -15.6
`in_data[62]` to `skid_data[42]`                   289.6 / 562.9     330.2 / 642.4     +42.0 / +102.4    -37.7
================================================== ================= ================= ================= =========

Launch clocks are early arrivals and capture clocks late ones. The launch of `in_data[62]` is the reference
register's clock. `hold_stored` is clocked behind `column[2].u_hold_gate` and `s1_record` behind `u_s1_gate`,
`word` behind `u_word_gate` and `stage_data` behind `u_stage_gate`, whose 364 registers along the sample bus
lie five buffer levels below it. `current_left` is free and shares its leaf. The last column is the worst
slack into each register group with every hold cell taken out, on estimates from a new global route of
`grt.odb`, which read within 12 ps of the extraction on these paths. At SS the worst `stage_data` path
runs from `word[2][3]` to `stage_data[0][43]`, at FF from `word[2][0]` to `stage_data[0][40]`.

Results
-------

top-h1 ran the top's clock tree, global routing, routing and ECO stages of this checkout, one after another
as tools/layout.mk runs them, on a copy of the so-5 build's `place.odb` with the lane's views of the same
build. Its timing is that of flow/report.tcl, one corner a session on extracted wires. flat-10 is
scripts/flat_timing.tcl on top-h1 and the so-5 lane under budget set v2. Sign-off ran on top-h1 with
`--only slack,clocks`.

=============================================== ======================== ========================
item                                            release 1.0 (so-5)       top-h1
=============================================== ======================== ========================
hold cells, clock tree / global route / ECO     3,238 / 2,156 / 0        817 / 380 / 10
hold cells, of the placed logic cells           5,394, 13.3%             1,207, 3.3%
WNS at SS, ECO report                           +44.9 ps                 +23.2 ps
hold at FF / SS, ECO report                     +8.1 / +22.2 ps          +8.1 / +20.5 ps
sign-off setup / hold                           +46.2 / +7.9 ps          +30.4 / +7.3 ps
sign-off clock skew / port skew                 45.6 / 15.6 ps           42.4 / 16.1 ps
lanes' clock pins at SS / FF                    246.0 to 269.8 / 126.8   278.1 to 295.2 / 142.0
                                                to 142.9 ps              to 153.7 ps
flat setup / hold / worst top-side margin       +12.5 / +8.1 / +45.5 ps  +12.5 / +8.1 / +79.4 ps
global route overflow, router violations        0, 0                     0, 0
cell and macro area                             52,898 um2 (70%)         52,551 um2 (70%)
=============================================== ======================== ========================

Of top-h1's cells, 361 lead to the west port registers, 403 to other registers, 177 to the
record edge registers, 148 to scan inputs, 98 to the feed registers and lane inputs and 20 to SRAM address
and enable pins. Its worst setup path, `s2_product2[7]` to `s3_cost[39]` in `rd_select`, passes two hold
cells that the global route stage put before the D pin.

Not run: the GDS merge, the top's views and the rest of sign-off. The lane was not built again and its flow
is unchanged. Its 965 hold cells fell to 639 in a trial of its own stages that mends only missed ends,
whose ECO found nothing to repair (hold +8.3 ps at FF and setup +14.6 ps at SS, against +9.1 and
+12.5 ps). Hanging the lane's SRAMs above their writers' gates took its clock tree stage from 611 to 231
cells, but the residual buffers would then hang above the lane's root gate and the cost tables on the
always-enabled port branch, so all four would be clocked while the lane is parked.
