{
  "top": "depth_slice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/quad_range.sv",
    "rtl/coarse_reject.sv",
    "rtl/hazard_track.sv",
    "rtl/compare_lane.sv",
    "rtl/depth_bank.sv",
    "rtl/summary_store.sv",
    "rtl/skid_buffer.sv",
    "rtl/issue.sv",
    "rtl/config_decode.sv",
    "rtl/tile_control.sv",
    "rtl/summary_update.sv",
    "rtl/reload_buffer.sv",
    "rtl/reload_merge.sv",
    "rtl/writeback_buffer.sv",
    "rtl/result_return.sv",
    "rtl/depth_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "depth_merge_tb",
    "files": [
      "rtl/clock_gate.sv",
      "rtl/reset_sync.sv",
      "rtl/reset_pipeline.sv",
      "rtl/quad_router.sv",
      "rtl/quad_ingress.sv",
      "rtl/pass_reorder.sv",
      "rtl/reload_fanout.sv",
      "rtl/writeback_collect.sv",
      "rtl/depth_merge.sv",
      "tb/depth_merge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=partial_cover +seed=3",
      "+test=same_pixel +seed=4",
      "+test=config_order +seed=11",
      "+test=flush_reload +seed=5",
      "+test=early_reload +seed=6",
      "+test=reset_short +seed=7",
      "+test=reset_long +seed=10 +test_mode=1",
      "+test=compare_functions +seed=8",
      "+test=random_a +seed=1",
      "+test=random_b +seed=2"
    ],
    "instance": "dut.slice0"
  },
  "spec": "doc/interface.rst",
  "model": "model/depth_merge_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/depth_slice/config.mk",
    "sdc": [
      "constraints/depth_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
