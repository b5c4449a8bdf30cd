{
  "top": "store_mshr",
  "files": [
    "build/compact_b1/src/rtl/reset_sync.sv",
    "build/compact_b1/src/rtl/clock_gate.sv",
    "build/compact_b1/src/rtl/sram_1r1w_64x64.sv",
    "build/compact_b1/src/rtl/sram_1r1w_128x64.sv",
    "build/compact_b1/src/rtl/store_intake.sv",
    "build/compact_b1/src/rtl/line_match.sv",
    "build/compact_b1/src/rtl/mshr_file.sv",
    "build/compact_b1/src/rtl/snoop_lookup.sv",
    "build/compact_b1/src/rtl/request_slot.sv",
    "build/compact_b1/src/rtl/store_predictor.sv",
    "build/compact_b1/src/rtl/line_merge.sv",
    "build/compact_b1/src/rtl/line_writeout.sv",
    "build/compact_b1/src/rtl/config_regs.sv",
    "build/compact_b1/src/rtl/event_counters.sv",
    "build/compact_b1/src/rtl/store_mshr.sv"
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
      "build/compact_b1/src/tb/store_mshr_ref.sv",
      "build/compact_b1/src/tb/store_mshr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency_and_full_after_fill +then=b1_register",
      "+test=commit_and_up_window_under_load +then=b1_read_race",
      "+test=snoop +then=b1_write_midtraffic",
      "+test=predictor_training +then=b1_rule",
      "+test=fallback",
      "+test=reset_core_and_reset_short_pulse +then=b1_resets",
      "+test=reset_cfg_and_reset_read_edge",
      "+test=fill_pressure +then=traffic_base_rule",
      "+test=random_and_fill_stream_order",
      "+test=protocol_and_window_under_load",
      "+test=snoop_stream_and_reset_glitch"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/compact_b1/src/tb/store_mshr_ref.sv",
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
