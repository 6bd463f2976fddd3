idle-1: idle power of the lane
==============================

The idle share of signoff-2 counted only the top's own standard cells, because the top takes each lane
with the power of the lane's own workload run. The lane's workload run (``+test=stream``, the first run of
the lane's bench) now ends in an idle stretch. After the last record and the last ring packet, and 40
cycles for the held table write to cross, the bench prints ``idle_start_ns`` and holds the lane parked
for 330 cycles of ``clk`` (60 of ``ring_clk``) with both clocks running, then prints ``idle_end_ns``.
``signoff/rdo_lane.idle.toml`` takes the power over that window.

The runs used the layout and report of the lane from signoff-2, with the bench changed as above. The
bench check passes all four runs (``--only bench``, build/so-bench, window 23,269 to 23,569 ns). Both
power runs are on the same ``final.def``.

=========================== ================= ================== ==================
figure (mW)                 workload, so-2    workload, new      idle
                                              bench              (23,269-23,569 ns)
=========================== ================= ================== ==================
run folder                  build/signoff/    build/signoff/     build/signoff/
                            rdo_lane          rdo_lane-power     rdo_lane-idle
window                      whole run,        whole run,         300 ns
                            23,415 ns         23,751 ns
total                       16.066            15.990             10.863
macros                      12.547            12.504             9.516
sequential                  2.168             2.148              0.856
clock                       0.957             0.950              0.472
combinational               0.393             0.388              0.018
standard cells              3.519             3.486              1.347
=========================== ================= ================== ==================

The lane's idle share is 1.347 of 3.519 mW, 38.3% (38.6% against the new bench's workload window). The
workload window still runs to the end of the run, so it now holds the idle stretch, and the lane's
``power_mw`` falls by 0.5% (15.99 against 16.07 mW), within the record's 2%.

In the idle window the pipeline's gate stays closed: its enable and gated clock have no transition, and
the 4,811 registers behind it draw only leakage (3 uW). The candidate count, the feed's valid register and
the ring node's held and pending write flags stay at 0. What stays clocked, from ``power/instances.tsv`` of
the idle run:

================================================== ========= ===========
cells                                              count     idle (mW)
================================================== ========= ===========
port registers on ``u_port_gate``: ``u_feed_in``   469       0.625
ring node, ``clk`` side (``write_data``,            80        0.107
``write_address``, handshake, synchronizers)
port registers: ``u_record``                       57        0.076
candidate count and ``reset`` register             4         0.005
ring node, ``ring_clk`` side, and ``ring_reset``   166       0.040
gated pipeline registers                           4,811     0.003
clock tree of ``u_port_gate``                      29        0.430
clock tree of ``clk`` to both gates                3         0.018
clock tree of ``ring_clk``                         12        0.022
both clock gates                                   2         0.002
combinational cells                                19,806    0.018
================================================== ========= ===========

The port branch is 1.24 of the 1.35 mW: 610 registers that take a clock edge every cycle and the 29
buffers that drive them. The feed's candidate fields (``dc_quant``, ``ac_quant``, ``dc_q``, ``ac_q``,
``dc_round``, ``ac_round``, ``data_q`` and ``tag``, 429 registers) draw 0.57 mW of it, and the ring
node's ``write_data`` 0.086 mW.

With the top's own figures of signoff-2 (16.35 mW idle, 22.44 mW workload), the whole design is at (16.35 +
4 x 1.347) / (22.44 + 4 x 3.519) = 21.74 / 36.51 mW, 59.5% against 15% (``scripts/idle_power.py``, which now
judges this share and prints the top's own, 72.9% from these rounded figures, and the lane's beside it). The
four lanes alone draw 5.39 mW idle against an allowance of 5.48 mW (15% of 36.51 mW), which leaves 0.09 mW
for the top's own cells, so the lane's port registers must be gated as well as the top's storage.

Not run: the top's power runs, whose figures above are those of signoff-2, ``make check-idle-power-timer``,
and the whole lane sign-off. A run of ``--only bench,record`` fails ``record`` on the two new figures
``bench_idle_start_ns`` and ``bench_idle_end_ns``, which are not yet in ``runs/signoff.csv`` and will be
written by the next lane run with ``--record``.