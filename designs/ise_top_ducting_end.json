{
  "top": "ise_top",
  "files": [
    "build/ise_top_ducting_end/src/rtl/ise_pkg.sv",
    "build/ise_top_ducting_end/src/rtl/ise_clock_gate.sv",
    "build/ise_top_ducting_end/src/rtl/ise_sram_256x64.sv",
    "build/ise_top_ducting_end/src/rtl/ise_sram_256x128.sv",
    "build/ise_top_ducting_end/src/rtl/ise_reg_slice.sv",
    "build/ise_top_ducting_end/src/rtl/ise_ingress.sv",
    "build/ise_top_ducting_end/src/rtl/ise_power_lane.sv",
    "build/ise_top_ducting_end/src/rtl/ise_pool.sv",
    "build/ise_top_ducting_end/src/rtl/ise_bank.sv",
    "build/ise_top_ducting_end/src/rtl/ise_slot_profiler.sv",
    "build/ise_top_ducting_end/src/rtl/ise_dump.sv",
    "build/ise_top_ducting_end/src/rtl/ise_events.sv",
    "build/ise_top_ducting_end/src/rtl/ise_slice_ctl.sv",
    "build/ise_top_ducting_end/src/rtl/ise_select_buffer.sv",
    "build/ise_top_ducting_end/src/rtl/ise_mbist.sv",
    "build/ise_top_ducting_end/src/rtl/ise_slice.sv",
    "build/ise_top_ducting_end/src/rtl/ise_sync.sv",
    "build/ise_top_ducting_end/src/rtl/ise_clock_mux.sv",
    "build/ise_top_ducting_end/src/rtl/ise_clock_div.sv",
    "build/ise_top_ducting_end/src/rtl/ise_reset_sync.sv",
    "build/ise_top_ducting_end/src/rtl/ise_tap.sv",
    "build/ise_top_ducting_end/src/rtl/ise_hub.sv",
    "build/ise_top_ducting_end/src/rtl/ise_collector.sv",
    "build/ise_top_ducting_end/src/rtl/ise_report.sv",
    "build/ise_top_ducting_end/src/rtl/ise_axil_regs.sv",
    "build/ise_top_ducting_end/src/rtl/ise_ctl_bridge.sv",
    "build/ise_top_ducting_end/src/rtl/ise_top.sv"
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
      "sync": true
    }
  ],
  "bench": {
    "top": "ise_top_tb",
    "files": [
      "build/ise_top_ducting_end/src/tb/ise_top_tb.sv"
    ],
    "inc": [
      "build/ise_top_ducting_end/src/tb"
    ],
    "data": [
      "build/ise_top_ducting_end/src/tests/cases/top_mixed",
      "build/ise_top_ducting_end/src/tests/cases/top_table"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=axil",
      "+test=axil +seed=2",
      "+test=core_reset",
      "+test=core_reset +seed=3",
      "+test=reset_min",
      "+test=reset_min +seed=2",
      "+test=report",
      "+test=report +seed=3",
      "+test=collector,ducting_end",
      "+test=tap",
      "+test=model_case"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/ise_top_ducting_end/src/model/ise_model.py",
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
