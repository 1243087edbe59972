{
  "top": "llme_slice",
  "files": [
    "rtl/llme_pkg.sv",
    "rtl/llme_engine_pkg.sv",
    "rtl/llme_sync.sv",
    "rtl/llme_reset_sync.sv",
    "rtl/llme_clock_gate.sv",
    "rtl/llme_sram_256x64.sv",
    "rtl/llme_sram_128x64.sv",
    "rtl/llme_sram_64x256.sv",
    "rtl/llme_rf_64x64.sv",
    "rtl/llme_taker_ingress.sv",
    "rtl/llme_quote_ingress.sv",
    "rtl/llme_response_ingress.sv",
    "rtl/llme_apb_regs.sv",
    "rtl/llme_window_entry.sv",
    "rtl/llme_window.sv",
    "rtl/llme_find_first.sv",
    "rtl/llme_event_arbiter.sv",
    "rtl/llme_match.sv",
    "rtl/llme_pending.sv",
    "rtl/llme_context.sv",
    "rtl/llme_timer.sv",
    "rtl/llme_report.sv",
    "rtl/llme_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llme_tb",
    "files": [
      "tb/llme_ref_model.sv",
      "tb/llme_scoreboard.sv",
      "tb/llme_bench_if.sv",
      "tb/llme_bench.sv",
      "tb/llme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=review",
      "+test=timer",
      "+test=second_review",
      "+test=window",
      "+test=exhaust",
      "+test=reset_traffic",
      "+test=reset_apb",
      "+test=apb",
      "+test=price_guard"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/llme_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/llme_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}