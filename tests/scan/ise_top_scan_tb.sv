`timescale 1ns/1ps
// Scan shift testbench of the top netlist, with TCK on every tree.
module ise_top_scan_tb;

  localparam int MAX_CYCLES = 65536;

  // CLOCKS AND RESETS
  // The TAP is held in reset, since its flops are not on the chains.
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
      #1 tck = 1'b1;
      #10 tck = 1'b0;
    end
    $display("SHIFT END %0d", cycles);
    $finish;
  end

endmodule
