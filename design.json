{
  "top": "durazno_hse",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "lite_clk", "period_ns": 1.666, "target_ns": 1.666}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "lite_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "durazno_hse_tb",
    "files": ["tb/durazno_hse_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/durazno_hse.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "segment_cycle_ratio", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
