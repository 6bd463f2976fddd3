{
  "top": "orford_rdo",
  "files": [
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/sync_2ff.sv",
    "build/eco/src/rtl/common/sram_sp_256x128.sv",
    "build/eco/src/rtl/common/sram_sp_256x64.sv",
    "build/eco/src/rtl/common/rf_2c_128x64.sv",
    "build/eco/src/rtl/lane/feed_in.sv",
    "build/eco/src/rtl/lane/resid_buf.sv",
    "build/eco/src/rtl/lane/dct4.sv",
    "build/eco/src/rtl/lane/fdct4x4.sv",
    "build/eco/src/rtl/lane/quantizer.sv",
    "build/eco/src/rtl/lane/pricer.sv",
    "build/eco/src/rtl/lane/cost_tables.sv",
    "build/eco/src/rtl/lane/record.sv",
    "build/eco/src/rtl/lane/ring_node.sv",
    "build/eco/src/rtl/lane/rdo_lane.sv",
    "build/eco/src/rtl/top/reset_sync.sv",
    "build/eco/src/rtl/top/in_port.sv",
    "build/eco/src/rtl/top/desc_queue.sv",
    "build/eco/src/rtl/top/field_store.sv",
    "build/eco/src/rtl/top/quant_params.sv",
    "build/eco/src/rtl/top/sample_bus.sv",
    "build/eco/src/rtl/top/wedge_flip.sv",
    "build/eco/src/rtl/top/wedge_mask.sv",
    "build/eco/src/rtl/top/blend.sv",
    "build/eco/src/rtl/top/lane_feed.sv",
    "build/eco/src/rtl/top/dispatch.sv",
    "build/eco/src/rtl/top/rd_select.sv",
    "build/eco/src/rtl/top/out_port.sv",
    "build/eco/src/rtl/top/top_ring_node.sv",
    "build/eco/src/rtl/top/orford_rdo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orford_rdo_tb",
    "files": [
      "build/eco/src/tb/orford_rdo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=counts",
      "+test=saturation",
      "+test=group_end",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=load",
      "+test=load_stall",
      "+test=overrun",
      "+test=shift",
      "+test=drained"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/evaluator.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "rdo_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/orford_rdo/settings.tcl",
    "sdc": [
      "constraints/orford_rdo.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
