{
  "top": "store_mshr",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/store_intake.sv",
    "rtl/line_match.sv",
    "rtl/mshr_file.sv",
    "rtl/snoop_lookup.sv",
    "rtl/request_slot.sv",
    "rtl/store_predictor.sv",
    "rtl/line_merge.sv",
    "rtl/line_writeout.sv",
    "rtl/config_regs.sv",
    "rtl/event_counters.sv",
    "rtl/store_mshr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "store_mshr_tb",
    "files": [
      "build/a0/src/tb/store_mshr_ref.sv",
      "build/a0/src/tb/store_mshr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency_and_full_after_fill",
      "+test=commit_and_up_window_under_load",
      "+test=snoop",
      "+test=predictor",
      "+test=fallback",
      "+test=reset_core_and_reset_short_pulse",
      "+test=reset_cfg_and_reset_read_edge",
      "+test=fill_pressure",
      "+test=random_and_fill_stream_order",
      "+test=protocol_and_window_under_load",
      "+test=snoop_stream_and_reset_glitch"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/store_mshr_ref.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
