{
  "top": "rdch",
  "files": [
    "rtl/rdch_pkg.sv",
    "rtl/rdch_clock_gate.sv",
    "rtl/rdch_sync_2ff.sv",
    "rtl/rdch_reset_sync.sv",
    "rtl/rdch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "rdch_tb",
    "files": ["tb/fakeram7_128x64.sv", "tb/rdch_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdch.py",
  "macros": ["fakeram7_256x32", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rdch_func.sdc"]},
  "goal": {"figure": "bench_bits_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Signal Space Detection for DVD Optical Recording",
    "FPGA Implementation of an FDTS/DF Signal Detector for High-Density DVD"
  ]}
}
