{
  "top": "iue",
  "files": [
    "rtl/iue_pkg.sv",
    "rtl/iue_engine_pkg.sv",
    "rtl/iue.sv",
    "rtl/iue_bank_split.sv",
    "rtl/iue_clock_gate.sv",
    "rtl/iue_csr.sv",
    "rtl/iue_engine.sv",
    "rtl/iue_fma.sv",
    "rtl/iue_frontend.sv",
    "rtl/iue_lane.sv",
    "rtl/iue_rcp.sv",
    "rtl/iue_rcp_table.sv",
    "rtl/iue_reset_tree.sv",
    "rtl/iue_run_control.sv",
    "rtl/iue_seq.sv",
    "rtl/iue_sram_128x64.sv",
    "rtl/iue_sram_256x128.sv",
    "rtl/iue_sram_256x32.sv",
    "rtl/iue_sram_256x64.sv",
    "rtl/iue_stream_in.sv",
    "rtl/iue_stream_out.sv",
    "rtl/iue_stream_table.sv",
    "rtl/iue_streamer.sv",
    "rtl/iue_ucode_rom.sv",
    "rtl/iue_ucode_skip.sv",
    "rtl/iue_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "lite_clk",
      "period_ns": 1.875,
      "target_ns": 1.875
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "iue_tb",
    "files": [
      "tb/iue_input_monitor.sv",
      "tb/iue_output_monitor.sv",
      "tb/iue_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=backpressure +seed=3",
      "+test=malformed",
      "+test=iterations",
      "+test=failures",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=stream_reset",
      "+test=irq",
      "+test=irq_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/main.c",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/iue_func.sdc"
    ]
  },
  "goal": {
    "figure": "iteration_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}