{
  "top": "ise_top",
  "files": [
    "rtl/ise_pkg.sv",
    "rtl/ise_clock_gate.sv",
    "rtl/ise_sram_256x64.sv",
    "rtl/ise_sram_256x128.sv",
    "rtl/ise_reg_slice.sv",
    "rtl/ise_ingress.sv",
    "rtl/ise_power_lane.sv",
    "rtl/ise_pool.sv",
    "rtl/ise_bank.sv",
    "rtl/ise_slot_profiler.sv",
    "rtl/ise_dump.sv",
    "rtl/ise_events.sv",
    "rtl/ise_slice_ctl.sv",
    "rtl/ise_select_buffer.sv",
    "rtl/ise_mbist.sv",
    "rtl/ise_slice.sv",
    "rtl/ise_sync.sv",
    "rtl/ise_clock_mux.sv",
    "rtl/ise_clock_div.sv",
    "rtl/ise_reset_sync.sv",
    "rtl/ise_async_reset.sv",
    "rtl/ise_tap.sv",
    "rtl/ise_hub.sv",
    "rtl/ise_collector.sv",
    "rtl/ise_report.sv",
    "rtl/ise_axil_regs.sv",
    "rtl/ise_ctl_bridge.sv",
    "rtl/ise_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_aresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ise_top_tb",
    "files": [
      "tb/ise_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/top_mixed",
      "tests/cases/top_table"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=axil,write_wait",
      "+test=axil,bist_records +seed=2",
      "+test=core_reset",
      "+test=core_reset,bist_timing,bist_start_fall,bist_status +seed=3",
      "+test=reset_min",
      "+test=reset_min +seed=2",
      "+test=report",
      "+test=report +seed=3",
      "+test=collector,ducting_end",
      "+test=trst_stopped,tap",
      "+test=model_case"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ise_model.py",
  "macros": [
    "ise_slice",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ise_top/setup.tcl",
    "sdc": [
      "constraints/ise_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_re_rate_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
