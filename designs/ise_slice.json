{
  "top": "ise_slice",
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
    "rtl/ise_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ise_slice_tb",
    "files": [
      "tb/ise_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=same_record,setting_change",
      "+test=average_step",
      "+test=backpressure",
      "+test=control",
      "+test=events",
      "+test=bist,bist_wait",
      "+test=bist_traffic",
      "+test=log_code",
      "+test=model_case"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ise_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ise_slice/setup.tcl",
    "sdc": [
      "constraints/ise_slice/flow.sdc"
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
