`timescale 1ns/1ps
// Scan shift testbench of the slice netlist, with TCK on the core clock port.
module ise_slice_scan_tb;

  localparam int MAX_CYCLES = 65536;

  // SLICE PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;

  logic re_valid = 1'b0;
  wire re_ready;
  logic [191:0] re_data = '0;
  logic [1:0] re_carrier = '0;
  logic [3:0] re_symbol = '0;
  logic [8:0] re_prb = '0;
  logic [3:0] re_stream = '0;
  logic [1:0] re_type = '0;
  logic re_last = 1'b0;

  logic ctl_valid = 1'b0;
  logic ctl_write = 1'b0;
  logic [5:0] ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  wire ctl_rvalid;
  wire [31:0] ctl_rdata;

  wire evt_valid;
  logic evt_ready = 1'b1;
  wire [47:0] evt_data;

  wire dump_valid;
  logic dump_ready = 1'b1;
  wire [127:0] dump_data;
  wire dump_last;

  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic mbist_start = 1'b0;
  wire mbist_done;
  wire [7:0] mbist_fail;

  ise_slice dut (.*);

  // SHIFT
  // TCK runs at 50 MHz. Each cycle puts the next bit of every chain on
  // scan_in in the low phase and reads scan_out 1 ns ahead of the rising
  // edge, once the lockup latches have passed the last flops' values.
  logic [7:0] pattern [MAX_CYCLES];
  int cycles;
  string pattern_file;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
        || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR: give +cycles=N (1 to %0d) and +pattern=FILE", MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #9;
      $display("SHIFT %0d %02x", cycle, scan_out);
      #1 core_clk = 1'b1;
      #10 core_clk = 1'b0;
    end
    $display("SHIFT END %0d", cycles);
    $finish;
  end

endmodule
