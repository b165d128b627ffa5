`timescale 1ns/1ps
// Scan shift testbench of the top netlist, with TCK on every tree.
module ise_top_scan_tb;

  localparam int MAX_CYCLES = 65536;

  // CLOCKS AND RESETS
  // The TAP is held in reset, since its flops are not on the chains, but for
  // the run with +tap=kept.
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic trst_n = 1'b0;

  // RE INPUTS
  logic re0_valid = 1'b0;
  wire re0_ready;
  logic [191:0] re0_data = '0;
  logic [1:0] re0_carrier = '0;
  logic [3:0] re0_symbol = '0;
  logic [8:0] re0_prb = '0;
  logic [3:0] re0_stream = '0;
  logic [1:0] re0_type = '0;
  logic re0_last = 1'b0;

  logic re1_valid = 1'b0;
  wire re1_ready;
  logic [191:0] re1_data = '0;
  logic [1:0] re1_carrier = '0;
  logic [3:0] re1_symbol = '0;
  logic [8:0] re1_prb = '0;
  logic [3:0] re1_stream = '0;
  logic [1:0] re1_type = '0;
  logic re1_last = 1'b0;

  logic re2_valid = 1'b0;
  wire re2_ready;
  logic [191:0] re2_data = '0;
  logic [1:0] re2_carrier = '0;
  logic [3:0] re2_symbol = '0;
  logic [8:0] re2_prb = '0;
  logic [3:0] re2_stream = '0;
  logic [1:0] re2_type = '0;
  logic re2_last = 1'b0;

  logic re3_valid = 1'b0;
  wire re3_ready;
  logic [191:0] re3_data = '0;
  logic [1:0] re3_carrier = '0;
  logic [3:0] re3_symbol = '0;
  logic [8:0] re3_prb = '0;
  logic [3:0] re3_stream = '0;
  logic [1:0] re3_type = '0;
  logic re3_last = 1'b0;

  logic re4_valid = 1'b0;
  wire re4_ready;
  logic [191:0] re4_data = '0;
  logic [1:0] re4_carrier = '0;
  logic [3:0] re4_symbol = '0;
  logic [8:0] re4_prb = '0;
  logic [3:0] re4_stream = '0;
  logic [1:0] re4_type = '0;
  logic re4_last = 1'b0;

  logic re5_valid = 1'b0;
  wire re5_ready;
  logic [191:0] re5_data = '0;
  logic [1:0] re5_carrier = '0;
  logic [3:0] re5_symbol = '0;
  logic [8:0] re5_prb = '0;
  logic [3:0] re5_stream = '0;
  logic [1:0] re5_type = '0;
  logic re5_last = 1'b0;

  logic re6_valid = 1'b0;
  wire re6_ready;
  logic [191:0] re6_data = '0;
  logic [1:0] re6_carrier = '0;
  logic [3:0] re6_symbol = '0;
  logic [8:0] re6_prb = '0;
  logic [3:0] re6_stream = '0;
  logic [1:0] re6_type = '0;
  logic re6_last = 1'b0;

  logic re7_valid = 1'b0;
  wire re7_ready;
  logic [191:0] re7_data = '0;
  logic [1:0] re7_carrier = '0;
  logic [3:0] re7_symbol = '0;
  logic [8:0] re7_prb = '0;
  logic [3:0] re7_stream = '0;
  logic [1:0] re7_type = '0;
  logic re7_last = 1'b0;

  // REPORT STREAM
  wire rpt_tvalid;
  logic rpt_tready = 1'b1;
  wire [127:0] rpt_tdata;
  wire rpt_tlast;
  wire [3:0] rpt_tuser;

  // AXI4-LITE
  wire axil_clk;
  logic axil_aresetn = 1'b1;
  logic axil_awvalid = 1'b0;
  wire axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic [2:0] axil_awprot = '0;
  logic axil_wvalid = 1'b0;
  wire axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  wire axil_bvalid;
  logic axil_bready = 1'b1;
  wire [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  wire axil_arready;
  logic [11:0] axil_araddr = '0;
  logic [2:0] axil_arprot = '0;
  wire axil_rvalid;
  logic axil_rready = 1'b1;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire irq;

  // SCAN
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;

  ise_top dut (.*);

  // SHIFT
  // TCK runs at 50 MHz. Each cycle puts the next bit of every chain on
  // scan_in in the low phase and reads scan_out 1 ns ahead of the rising
  // edge. The flop that ends each chain changes scan_out just after the
  // rising edge.
  logic [7:0] pattern [MAX_CYCLES];
  int cycles;
  string pattern_file;
  string tap_run;

  // With +tap=held, tms takes the parity of each pattern word, so that a TAP
  // that left reset would walk into Shift-IR or Shift-DR and drive tdo.
  task automatic shift_cycle(input int cycle, input bit random_tms, output logic tdo_value);
    scan_in = pattern[cycle];
    if (random_tms) begin
      tms = ^pattern[cycle];
      tdi = pattern[cycle][0];
    end
    #9;
    if (tap_run == "") begin
      $display("SHIFT %0d %02x", cycle, scan_out);
    end
    tdo_value = tdo;
    #1 tck = 1'b1;
    #10 tck = 1'b0;
  endtask

  // TAP
  // One TCK cycle of the TAP pins, with tdo read ahead of the rising edge.
  task automatic tap_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #9 tdo_value = tdo;
    #1 tck = 1'b1;
    #10 tck = 1'b0;
  endtask

  localparam logic [3:0] BIST_CTRL = 4'b1000;
  localparam logic [1:0] CTRL_WRITTEN = 2'b10;  // START low, reserved bit high
  localparam int READ_BITS = 34;

  logic tdo_seen;
  int tdo_high;
  logic [READ_BITS-1:0] read;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
        || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR: give +cycles=N (1 to %0d) and +pattern=FILE", MAX_CYCLES);
      $finish;
    end
    if (!$value$plusargs("tap=%s", tap_run)) begin
      tap_run = "";
    end
    if (tap_run != "" && tap_run != "held" && tap_run != "kept") begin
      $display("SHIFT ERROR: +tap takes held or kept, not %s", tap_run);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    tdo_high = 0;

    // TAP RESET
    // The reset is taken with scan_en low, so that the TAP is in
    // Test-Logic-Reset before the first shift whatever its reset path.
    if (tap_run != "") begin
      scan_en = 1'b0;
      repeat (5) tap_cycle(1'b1, 1'b0, tdo_seen);
    end

    // TAP OUT OF RESET
    // BIST_CTRL is written, and the TAP waits in Run-Test/Idle with tms low
    // while the chains shift.
    if (tap_run == "kept") begin
      trst_n = 1'b1;
      repeat (3) tap_cycle(1'b1, 1'b0, tdo_seen);
      tap_cycle(1'b0, 1'b0, tdo_seen);
      tap_cycle(1'b1, 1'b0, tdo_seen);
      tap_cycle(1'b1, 1'b0, tdo_seen);
      tap_cycle(1'b0, 1'b0, tdo_seen);
      tap_cycle(1'b0, 1'b0, tdo_seen);
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        tap_cycle(bit_index == 3, BIST_CTRL[bit_index], tdo_seen);
      end
      tap_cycle(1'b1, 1'b0, tdo_seen);
      tap_cycle(1'b0, 1'b0, tdo_seen);
      tap_cycle(1'b1, 1'b0, tdo_seen);
      tap_cycle(1'b0, 1'b0, tdo_seen);
      tap_cycle(1'b0, 1'b0, tdo_seen);
      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        tap_cycle(bit_index == 1, CTRL_WRITTEN[bit_index], tdo_seen);
      end
      tap_cycle(1'b1, 1'b0, tdo_seen);
      tap_cycle(1'b0, 1'b0, tdo_seen);
    end

    // LOAD
    if (tap_run != "") begin
      scan_en = 1'b1;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift_cycle(cycle, tap_run == "held", tdo_seen);
      tdo_high += int'(tdo_seen === 1'b1);
    end

    // READ BACK
    // The TAP goes from Run-Test/Idle to Shift-DR and shifts out the
    // captured BIST_CTRL and then zeros from tdi.
    if (tap_run == "held") begin
      $display("TAP HELD %0d %0d", cycles, tdo_high);
    end else if (tap_run == "kept") begin
      scan_en = 1'b0;
      scan_in = '0;
      tap_cycle(1'b1, 1'b0, tdo_seen);
      tap_cycle(1'b0, 1'b0, tdo_seen);
      tap_cycle(1'b0, 1'b0, tdo_seen);
      for (int bit_index = 0; bit_index < READ_BITS; bit_index++) begin
        tap_cycle(bit_index == READ_BITS - 1, 1'b0, tdo_seen);
        read[bit_index] = tdo_seen;
      end
      tap_cycle(1'b1, 1'b0, tdo_seen);
      tap_cycle(1'b0, 1'b0, tdo_seen);
      $display("TAP KEPT %0d %0d %09x %09x", cycles, tdo_high, read, READ_BITS'(CTRL_WRITTEN));
    end
    $display("SHIFT END %0d", cycles);
    $finish;
  end

endmodule
