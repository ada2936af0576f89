{
  "top": "depth_merge",
  "files": [
    "build/final/src/rtl/clock_gate.sv",
    "build/final/src/rtl/reset_sync.sv",
    "build/final/src/rtl/reset_pipeline.sv",
    "build/final/src/rtl/quad_router.sv",
    "build/final/src/rtl/quad_ingress.sv",
    "build/final/src/rtl/pass_reorder.sv",
    "build/final/src/rtl/reload_fanout.sv",
    "build/final/src/rtl/writeback_collect.sv",
    "build/final/src/rtl/quad_range.sv",
    "build/final/src/rtl/coarse_reject.sv",
    "build/final/src/rtl/hazard_track.sv",
    "build/final/src/rtl/compare_lane.sv",
    "build/final/src/rtl/depth_bank.sv",
    "build/final/src/rtl/summary_store.sv",
    "build/final/src/rtl/skid_buffer.sv",
    "build/final/src/rtl/issue.sv",
    "build/final/src/rtl/config_decode.sv",
    "build/final/src/rtl/tile_control.sv",
    "build/final/src/rtl/summary_update.sv",
    "build/final/src/rtl/reload_buffer.sv",
    "build/final/src/rtl/reload_merge.sv",
    "build/final/src/rtl/writeback_buffer.sv",
    "build/final/src/rtl/result_return.sv",
    "build/final/src/rtl/depth_slice.sv",
    "build/final/src/rtl/depth_merge.sv"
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
      "build/final/src/tb/depth_merge_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/final/src/tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/final/src/tests/cases/",
      "+test=latency +cases=build/final/src/tests/cases/",
      "+test=partial_cover +seed=3 +cases=build/final/src/tests/cases/",
      "+test=same_pixel +seed=4 +cases=build/final/src/tests/cases/",
      "+test=config_order +seed=11 +cases=build/final/src/tests/cases/",
      "+test=flush_reload +seed=5 +cases=build/final/src/tests/cases/",
      "+test=early_reload +seed=6 +cases=build/final/src/tests/cases/",
      "+test=reset_short +seed=7 +cases=build/final/src/tests/cases/",
      "+test=reset_long +seed=10 +test_mode=1 +cases=build/final/src/tests/cases/",
      "+test=compare_functions +seed=8 +cases=build/final/src/tests/cases/",
      "+test=bounds +seed=12 +cases=build/final/src/tests/cases/",
      "+test=random_final +seed=13 +cases=build/final/src/tests/cases/"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/final/src/model/depth_merge_model.py",
  "macros": [
    "depth_slice",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/depth_merge/config.mk",
    "sdc": [
      "constraints/depth_merge/func.sdc"
    ]
  },
  "goal": {
    "figure": "quads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
