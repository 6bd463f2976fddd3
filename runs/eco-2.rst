eco-2: metal-only ECO of STATUS[2] on the release 1.2 bases
===========================================================

The change of release 1.2 (plan, Drained status ECO) was built on the routed top of each grade's base by
`make route-top`, from the RTL patch eco/rtl.patch. The patch script (scripts/eco_patch.py) took the fan-in
cones of the seven new registers and of `u_ring_node.ring_out_data[2]` from synthesis with the spare types
alone, back to 40 signals of the base (registers, ports and the lanes' pins), and the ECO stage
(flow/orford_rdo/metal_eco.tcl) placed them on spare cells, rewired them and routed the changed nets. The
figures are those of the builds that the release's sign-off runs rebuilt from clean checkouts (runs/signoff-4.rst);
the ECO took 46 s at 1.1 GHz and 45 s at 1.25 GHz on 4 threads.

================================== ======================== ========================
figure                             1.1 GHz (eco-2a)         1.25 GHz (eco-2b)
================================== ======================== ========================
patch gates and registers          79 gates, 7 registers    77 gates, 7 registers
spare cells used                   87                       85
  INVx1                            28                       27
  NAND2x1                          25                       27
  NOR2x1                           20                       18
  DFFHQNx1                         7                        7
  BUFx2 (of them for hold)         3 (1)                    2 (1)
  AOI21x1, OAI21x1, XNOR2x1        2, 1, 1                  2, 1, 1
nets rerouted                      151, 66 of them with     148, 65 of them with
                                   wires before             wires before
cells added, removed, moved        7, 7, 0 (the seven       7, 7, 0 (the same)
                                   spare flops renamed)
router violations                  0                        0
SS setup WNS before / after        +28.57 / +28.57 ps       +17.27 / +7.29 ps
FF hold WNS before / after         +3.95 / +3.98 ps         +4.22 / +3.93 ps
worst tapped base pin, setup       +43.14 ps after          +7.29 ps after
                                   (current_left[2], +57.98 (current_left[2], +23.71
                                   before)                  before)
`drained` to `meta[2]`             30.1 um apart            18.9 um apart
================================== ======================== ========================

Layers whose wires changed, from scripts/def_layers.py on the base's and the ECO's final DEFs (nets with a
different set of segments on the layer):

===== =============== ===============
layer 1.1 GHz         1.25 GHz
===== =============== ===============
M1    172             154
M2    215             166
M3    220             165
M4    166             118
M5    124             96
M6    91 (22 not      72 (11 not
      touched)        touched)
M7    50 (9 not       53 (6 not
      touched)        touched)
===== =============== ===============

M6 and M7 are not held. Most of their changed nets are the patch's own: the global router put the long
new nets there, and the touched base nets lost their wires and were routed again. The rest (22 and 9 at
1.1 GHz) are neighbours that the detailed router moved, clock trunks among them. A trial that limited the
ECO's global route to M2 to M5 still changed 93 nets on M6 and 43 on M7, with new nets on M7, so the
layers were left open, and the frozen table keeps the base layers, not those wires.

At 1.25 GHz the patch's load on dispatch's `current_left[2]` costs the base path through it 16.4 ps at SS
(+23.71 to +7.29 ps). A timing report of an earlier run of the same ECO showed why: the register's
SDFHx1 output load grew from 2.91 to 4.02 fF and its delay by 9.2 ps, and the clock leaf that the new
`u_dispatch.busy` joined reached the register 2.7 ps later. Placing the tapping
gate nearer the register (the tapped pin weighed four times in the placement) changed it by 0.25 ps only.
The path stays the grade's worst and meets timing at sign-off.

The frozen table of each grade (signoff/orford_rdo.frozen.toml, signoff/orford_rdo_g1250.frozen.toml),
written from these reports by scripts/frozen_config.py, keeps base layers, ports, pins, outline, placement
and the clock tree, and excepts the seven spare flip-flops that became registers under their base and
register names. The spare gates keep their names, places and types, so none of them is a change for these
items. An earlier table that also named the 80 used spare gates failed with "frozen.except names that match
no change".
