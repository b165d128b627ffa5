// Self-checking testbench of the interference statistics top level.
`timescale 1ns/1ps

`include "ise_top_model.svh"

module ise_top_tb;

  // RUN SETTINGS
  string test_name;
  int seed = 0;
  real core_period_ns = 0.6779;
  real tck_period_ns = 20.0;
  int error_count = 0;
  int error_print_limit = 40;
  bit verbose = 0;
  longint unsigned core_cycle = 0;

  // CLOCKS
  // The bench times itself on core_clk, which follows TCK once test_mode has
  // moved the core tree onto TCK and the core_clk pin has been stopped.
  logic core_clk_pin = 1'b0;
  logic tck = 1'b0;
  bit   core_clock_stop = 0;
  bit   core_on_tck = 0;
  bit   tck_stop = 0;
  logic core_clk;
  assign core_clk = core_on_tck ? tck : core_clk_pin;
  logic axil_clk;

  // RESETS
  // The core and configuration resets start released until power_on asserts
  // them together.
  logic core_rst_n = 1'b1;
  logic axil_reset_request = 1'b0;
  logic [1:0] axil_reset_sync = 2'b11;
  logic axil_aresetn;
  logic trst_n = 1'b0;

  // RE PORTS
  logic [CELLS-1:0] re_valid;
  logic [CELLS-1:0] re_ready;
  logic [191:0]     re_data [CELLS];
  logic [1:0]       re_carrier [CELLS];
  logic [3:0]       re_symbol [CELLS];
  logic [8:0]       re_prb [CELLS];
  logic [3:0]       re_stream [CELLS];
  logic [1:0]       re_type [CELLS];
  logic [CELLS-1:0] re_last;

  // REPORT PORT
  logic         rpt_tvalid;
  logic         rpt_tready = 1'b0;
  logic [127:0] rpt_tdata;
  logic         rpt_tlast;
  logic [3:0]   rpt_tuser;

  // AXI4-LITE PORT
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic [2:0]  axil_awprot = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [11:0] axil_araddr = '0;
  logic [2:0]  axil_arprot = '0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        irq;

  // TAP AND SCAN
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       tdo;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;

  // DESIGN
  ise_top dut (
    .core_clk      (core_clk_pin),
    .core_rst_n    (core_rst_n),
    .re0_valid     (re_valid[0]),
    .re0_ready     (re_ready[0]),
    .re0_data      (re_data[0]),
    .re0_carrier   (re_carrier[0]),
    .re0_symbol    (re_symbol[0]),
    .re0_prb       (re_prb[0]),
    .re0_stream    (re_stream[0]),
    .re0_type      (re_type[0]),
    .re0_last      (re_last[0]),
    .re1_valid     (re_valid[1]),
    .re1_ready     (re_ready[1]),
    .re1_data      (re_data[1]),
    .re1_carrier   (re_carrier[1]),
    .re1_symbol    (re_symbol[1]),
    .re1_prb       (re_prb[1]),
    .re1_stream    (re_stream[1]),
    .re1_type      (re_type[1]),
    .re1_last      (re_last[1]),
    .re2_valid     (re_valid[2]),
    .re2_ready     (re_ready[2]),
    .re2_data      (re_data[2]),
    .re2_carrier   (re_carrier[2]),
    .re2_symbol    (re_symbol[2]),
    .re2_prb       (re_prb[2]),
    .re2_stream    (re_stream[2]),
    .re2_type      (re_type[2]),
    .re2_last      (re_last[2]),
    .re3_valid     (re_valid[3]),
    .re3_ready     (re_ready[3]),
    .re3_data      (re_data[3]),
    .re3_carrier   (re_carrier[3]),
    .re3_symbol    (re_symbol[3]),
    .re3_prb       (re_prb[3]),
    .re3_stream    (re_stream[3]),
    .re3_type      (re_type[3]),
    .re3_last      (re_last[3]),
    .re4_valid     (re_valid[4]),
    .re4_ready     (re_ready[4]),
    .re4_data      (re_data[4]),
    .re4_carrier   (re_carrier[4]),
    .re4_symbol    (re_symbol[4]),
    .re4_prb       (re_prb[4]),
    .re4_stream    (re_stream[4]),
    .re4_type      (re_type[4]),
    .re4_last      (re_last[4]),
    .re5_valid     (re_valid[5]),
    .re5_ready     (re_ready[5]),
    .re5_data      (re_data[5]),
    .re5_carrier   (re_carrier[5]),
    .re5_symbol    (re_symbol[5]),
    .re5_prb       (re_prb[5]),
    .re5_stream    (re_stream[5]),
    .re5_type      (re_type[5]),
    .re5_last      (re_last[5]),
    .re6_valid     (re_valid[6]),
    .re6_ready     (re_ready[6]),
    .re6_data      (re_data[6]),
    .re6_carrier   (re_carrier[6]),
    .re6_symbol    (re_symbol[6]),
    .re6_prb       (re_prb[6]),
    .re6_stream    (re_stream[6]),
    .re6_type      (re_type[6]),
    .re6_last      (re_last[6]),
    .re7_valid     (re_valid[7]),
    .re7_ready     (re_ready[7]),
    .re7_data      (re_data[7]),
    .re7_carrier   (re_carrier[7]),
    .re7_symbol    (re_symbol[7]),
    .re7_prb       (re_prb[7]),
    .re7_stream    (re_stream[7]),
    .re7_type      (re_type[7]),
    .re7_last      (re_last[7]),
    .rpt_tvalid    (rpt_tvalid),
    .rpt_tready    (rpt_tready),
    .rpt_tdata     (rpt_tdata),
    .rpt_tlast     (rpt_tlast),
    .rpt_tuser     (rpt_tuser),
    .axil_clk      (axil_clk),
    .axil_aresetn  (axil_aresetn),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_awprot   (axil_awprot),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_arprot   (axil_arprot),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .irq           (irq),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // ERRORS
  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_print_limit) $display("BENCH ERROR at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (error_count == error_print_limit) $display("BENCH ERROR limit reached, later errors are counted only");
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // CORE CLOCK
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.6779;
    half = core_period_ns / 2.0;
    #(half);
    forever begin
      if (core_clock_stop) wait (!core_clock_stop);
      core_clk_pin = 1'b1;
      #(half);
      core_clk_pin = 1'b0;
      #(half);
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // TCK, free running with its own phase
  // tck_stop holds TCK low from its next falling edge on.
  initial begin
    #(3.7);
    forever begin
      if (tck_stop) wait (!tck_stop);
      tck = 1'b1;
      #(tck_period_ns / 2.0);
      tck = 1'b0;
      #(tck_period_ns / 2.0);
    end
  end

  // SOC RESET SYNCHRONIZER FOR AXIL_ARESETN
  // The SoC asserts axil_aresetn at once and releases it on the second
  // axil_clk edge after its request ends, so it never leaves reset without
  // axil_clk edges.
  always @(posedge axil_clk) begin
    if (axil_reset_request) axil_reset_sync <= 2'b00;
    else axil_reset_sync <= {axil_reset_sync[0], 1'b1};
  end
  assign axil_aresetn = axil_reset_sync[1] & ~axil_reset_request;

  `include "ise_top_env.svh"
  `include "ise_top_tests.svh"

  // TEST SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    build_log_table();
    environment_setup();
    note($sformatf("test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period_ns));
    // A comma-separated list runs its tests one after the other.
    while (test_name.len() > 0) begin
      string current;
      current = test_name;
      test_name = "";
      for (int index = 0; index < current.len(); index++) begin
        if (current[index] == ",") begin
          test_name = current.substr(index + 1, current.len() - 1);
          current = current.substr(0, index - 1);
          break;
        end
      end
      case (current)
        "workload": test_workload();
        "axil": test_axil();
        "core_reset": test_core_reset();
        "reset_min": test_reset_min();
        "report": test_report();
        "collector": test_collector();
        "tap": test_tap();
        "model_case": test_model_case();
        "ducting_end": test_ducting_end();
        "trst_stopped": test_trst_stopped();
        "write_wait": test_write_wait();
        "bist_timing", "bist_start_fall", "bist_records": test_bist(current);
        "bist_status": test_bist_status();
        default: fail($sformatf("unknown test %s", current));
      endcase
    end
    finish_run();
  end

  // WATCHDOG
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 200.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run did not end within %0.1f us", limit_us));
    $display("BENCH FAIL");
    $fatal(1, "run failed");
  end

endmodule
