{
  "top": "orford_rdo",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/sram_sp_256x128.sv",
    "rtl/common/sram_sp_256x64.sv",
    "rtl/common/rf_2c_128x64.sv",
    "rtl/lane/feed_in.sv",
    "rtl/lane/resid_buf.sv",
    "rtl/lane/dct4.sv",
    "rtl/lane/fdct4x4.sv",
    "rtl/lane/quantizer.sv",
    "rtl/lane/pricer.sv",
    "rtl/lane/cost_tables.sv",
    "rtl/lane/record.sv",
    "rtl/lane/ring_node.sv",
    "rtl/lane/rdo_lane.sv",
    "rtl/top/reset_sync.sv",
    "rtl/top/in_port.sv",
    "rtl/top/desc_queue.sv",
    "rtl/top/field_store.sv",
    "rtl/top/quant_params.sv",
    "rtl/top/sample_bus.sv",
    "rtl/top/wedge_flip.sv",
    "rtl/top/wedge_mask.sv",
    "rtl/top/blend.sv",
    "rtl/top/lane_feed.sv",
    "rtl/top/dispatch.sv",
    "rtl/top/rd_select.sv",
    "rtl/top/out_port.sv",
    "rtl/top/top_ring_node.sv",
    "rtl/top/orford_rdo.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "orford_rdo_tb",
    "files": ["tb/orford_rdo_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=backpressure +seed=1", "+test=counts", "+test=saturation",
                 "+test=group_end", "+test=reset_core", "+test=reset_ring", "+test=load", "+test=load_stall", "+test=overrun",
                 "+test=shift", "+test=drained"]
  },
  "spec": "doc/interface.rst",
  "model": "model/evaluator.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeram_256x64", "rdo_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/orford_rdo/settings.tcl", "sdc": ["constraints/orford_rdo.func.sdc"]},
  "goal": {"figure": "bench_samples_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
