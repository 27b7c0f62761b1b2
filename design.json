{
  "top": "ivory_sch",
  "files": [
    "rtl/ivory_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ffs32.sv",
    "rtl/elig_bitmap.sv",
    "rtl/pick_tree.sv",
    "rtl/tenant_ram.sv",
    "rtl/bank_pipe.sv",
    "rtl/enq_ingress.sv",
    "rtl/grant_queue.sv",
    "rtl/replenish.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_block.sv",
    "rtl/ivory_sch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ivory_sch_tb",
    "files": ["tb/ivory_sch_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/directed.hex"],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=registers",
      "+test=limits",
      "+test=review_pick",
      "+test=review_share",
      "+test=review_hazards",
      "+test=directed",
      "+test=reg_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ivory_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/synth.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
