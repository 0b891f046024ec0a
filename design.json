{
  "top": "rop",
  "files": [
    "rtl/rop_pkg.sv",
    "rtl/rop.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "rop_tb",
    "files": ["tb/rop_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/rop_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/rop_func.sdc"]},
  "goal": {"figure": "bench_blends_per_clock", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
