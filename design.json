{
  "top": "rdch",
  "files": [
    "rtl/rdch_pkg.sv",
    "rtl/rdch_acs.sv",
    "rtl/rdch_apb_regs.sv",
    "rtl/rdch_cdc.sv",
    "rtl/rdch_clock_gate.sv",
    "rtl/rdch_equalizer.sv",
    "rtl/rdch_equalizer_chain.sv",
    "rtl/rdch_frontend.sv",
    "rtl/rdch_frontend_coef_table.sv",
    "rtl/rdch_frontend_interp.sv",
    "rtl/rdch_frontend_level.sv",
    "rtl/rdch_frontend_level_step.sv",
    "rtl/rdch_frontend_timing.sv",
    "rtl/rdch_npbm.sv",
    "rtl/rdch_reset_sync.sv",
    "rtl/rdch_sample_buffer.sv",
    "rtl/rdch_sector.sv",
    "rtl/rdch_sova.sv",
    "rtl/rdch_sova_buffer.sv",
    "rtl/rdch_sova_extract.sv",
    "rtl/rdch_sova_flags.sv",
    "rtl/rdch_sova_step_pair.sv",
    "rtl/rdch_sram_128x64.sv",
    "rtl/rdch_sram_256x32.sv",
    "rtl/rdch_sync.sv",
    "rtl/rdch_sync_2ff.sv",
    "rtl/rdch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rdch_tb",
    "files": [
      "tb/fakeram7_128x64.sv",
      "tb/rdch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drift",
      "+test=window",
      "+test=sync",
      "+test=servo",
      "+test=replay",
      "+test=miss",
      "+test=wrap",
      "+test=config",
      "+test=reset_clk",
      "+test=reset_pclk",
      "+test=align"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rdch.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rdch_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Signal Space Detection for DVD Optical Recording",
      "FPGA Implementation of an FDTS/DF Signal Detector for High-Density DVD"
    ]
  }
}