{
  "top": "depth_merge",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "depth_merge_tb", "files": ["tb/depth_merge_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/depth_merge_model.py",
  "macros": ["fakeregfile_64x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/depth_merge/config.mk", "sdc": ["constraints/depth_merge/func.sdc"]},
  "goal": {"figure": "quads_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
