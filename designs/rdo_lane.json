{
  "top": "rdo_lane",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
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
    "rtl/lane/rdo_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "rdo_lane_tb",
    "files": ["tb/rdo_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": ["+test=stream", "+test=gaps +seed=1", "+test=reset +seed=2", "+test=stream +tables=v1", "+test=clock_stop"]
  },
  "spec": "doc/interface.rst",
  "model": "model/evaluator.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/rdo_lane/settings.tcl", "sdc": ["constraints/rdo_lane.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
