`timescale 1ns/1ps
// Memory BIST testbench of the top netlist, run and read through the TAP.
module ise_top_bist_tb;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_CTRL = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam int STATUS_BITS = 66;
  localparam int POLL_LIMIT = 8;
  localparam int BIST_CYCLES = 2631;   // start edge to mbist_done at the slice pin

  // CLOCKS
  logic core_clk = 1'b0;
  logic tck = 1'b0;
  longint unsigned core_cycle = 0;

  always #0.33895 core_clk = ~core_clk;
  always @(posedge core_clk) core_cycle++;

  initial begin
    #3.7;
    forever #10 tck = ~tck;
  end

  // RESETS
  logic core_rst_n = 1'b1;
  logic axil_aresetn = 1'b1;
  logic trst_n = 1'b1;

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

  // TAP AND SCAN
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  ise_top dut (.*);

  // TAP ACCESS
  // TMS and TDI change on the falling edge of TCK. TDO, which the TAP
  // drives on the falling edge, is read at the next rising edge.
  task automatic tap_step(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_shift(input int length, input bit [127:0] data_in, output bit [127:0] data_out);
    bit bit_out;
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_instruction(input bit [3:0] code);
    bit ignored;
    bit [127:0] captured;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_shift(4, {124'b0, code}, captured);
    if (captured[3:0] !== 4'b0001) $display("BIST ERROR: the instruction register captured %b, not 0001", captured[3:0]);
  endtask

  task automatic tap_data(input int length, input bit [127:0] data_in, output bit [127:0] data_out);
    bit ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_shift(length, data_in, data_out);
  endtask

  bit [STATUS_BITS-1:0] last_status;

  task automatic read_status(string label);
    bit [127:0] status;
    tap_instruction(BIST_STATUS);
    tap_data(STATUS_BITS, '0, status);
    last_status = status[STATUS_BITS-1:0];
    $display("BIST STATUS %s %0d %017h", label, core_cycle, last_status);
  endtask

  // SEQUENCE
  // Both resets stay released for three core cycles, so that their joint
  // assertion clears the divider, then all three are asserted together.
  // BIST waits for the zero sweep by itself, so START is shifted in as soon
  // as the TAP is out of reset. The status is read once while BIST runs and
  // then until DONE is set.
  initial begin
    bit [127:0] data_out;
    longint unsigned start_cycle;
    int polls;

    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b0;
    axil_aresetn = 1'b0;
    trst_n = 1'b0;
    repeat (32) @(negedge core_clk);
    core_rst_n = 1'b1;
    axil_aresetn = 1'b1;
    repeat (5) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;

    // Three cycles with TMS high cover the TAP reset synchronizer.
    repeat (3) tap_step(1'b1, 1'b0, data_out[0]);
    tap_step(1'b0, 1'b0, data_out[0]);

    tap_data(32, '0, data_out);
    $display("BIST IDCODE %08h", data_out[31:0]);
    read_status("before");

    tap_instruction(BIST_CTRL);
    tap_data(2, 128'b01, data_out);
    start_cycle = core_cycle;
    $display("BIST START %0d", start_cycle);
    read_status("running");

    while (core_cycle < start_cycle + BIST_CYCLES) @(posedge core_clk);
    polls = 0;
    do begin
      read_status("poll");
      polls++;
    end while (polls < POLL_LIMIT && !last_status[0]);
    $display("BIST END %0d", core_cycle);
    $finish;
  end

  // WATCHDOG
  initial begin
    #40000;
    $display("BIST ERROR: the run did not end within 40 us");
    $finish;
  end

endmodule
