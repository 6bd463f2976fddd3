# written by scripts/frozen_config.py from the metal-only ECO's report
[frozen]
start = "build/g1250/orford_rdo_base/final.def"
keep = ["base_layers", "ports", "pins", "outline", "placement", "clock_tree"]
except = ['spare22_dff0', 'spare23_dff0', 'spare23_dff1', 'spare29_dff1', 'spare30_dff0', 'spare6_dff1', 'spare_out_dff0', 'u_desc_queue.busy$_DFF_P_', 'u_dispatch.busy$_DFF_P_', 'u_in_port.idle$_DFF_P_', 'u_out_port.idle$_DFF_P_', 'u_ring_node.drained$_SDFF_PP0_', 'u_ring_node.u_status_sync.meta\[2\]$_DFF_P_', 'u_ring_node.u_status_sync.q\[2\]$_DFF_P_']
reason = "the spare flip-flops that the metal-only ECO made into the STATUS.drained registers, under their base names and the registers' names: renamed in place, and joined to clock leaves"
