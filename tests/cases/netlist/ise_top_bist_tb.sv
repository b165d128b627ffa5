`timescale 1ns/1ps
// Memory BIST testbench of the top netlist, run and read through the TAP in the steps of the test description.
package netlist_bist_window;
  bit open = 1'b0;   // the macro models record March operations while set
endpackage

module ise_top_bist_tb;

  localparam logic [3:0] BIST_CTRL = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam int STATUS_BITS = 66;
  localparam int WAIT_TCK = 100;        // Run-Test/Idle cycles from START to the status read
  localparam int POLL_LIMIT = 4;
  localparam logic [7:0] BYPASS_PATTERN = 8'b1011_0010;

  // CLOCKS
  // The core clock runs at 677.9 ps and TCK at 50 MHz, out of phase.
  logic core_clk = 1'b0;
  logic tck = 1'b0;
  longint unsigned core_cycle = 0;
  longint unsigned tck_cycle = 0;

  always #0.33895 core_clk = ~core_clk;
  always @(posedge tck) tck_cycle++;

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

  // SLICE PINS
  // The start and done pins of every slice are watched only to time the run.
  wire [7:0] slice_start = {dut.u_slice7.mbist_start, dut.u_slice6.mbist_start, dut.u_slice5.mbist_start,
                            dut.u_slice4.mbist_start, dut.u_slice3.mbist_start, dut.u_slice2.mbist_start,
                            dut.u_slice1.mbist_start, dut.u_slice0.mbist_start};
  wire [7:0] slice_done = {dut.u_slice7.mbist_done, dut.u_slice6.mbist_done, dut.u_slice5.mbist_done,
                           dut.u_slice4.mbist_done, dut.u_slice3.mbist_done, dut.u_slice2.mbist_done,
                           dut.u_slice1.mbist_done, dut.u_slice0.mbist_done};
  longint start_rise [8];
  longint done_rise [8];
  logic [7:0] start_before = '0;
  logic [7:0] done_before = '0;
  bit timing = 1'b0;

  initial begin
    for (int index = 0; index < 8; index++) begin
      start_rise[index] = -1;
      done_rise[index] = -1;
    end
  end

  // The cycle count moves here, ahead of the samples, which read the pins
  // as they were before the edge. The first run after the window opens is
  // timed.
  always @(posedge core_clk) begin
    core_cycle++;
    for (int index = 0; index < 8; index++) begin
      if (timing && slice_start[index] && !start_before[index] && start_rise[index] < 0) begin
        start_rise[index] = core_cycle;
      end
      if (timing && slice_done[index] && !done_before[index] && done_rise[index] < 0) begin
        done_rise[index] = core_cycle;
      end
    end
    start_before <= slice_start;
    done_before <= slice_done;
  end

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

  task automatic tap_idle(input int cycles);
    bit ignored;
    repeat (cycles) tap_step(1'b0, 1'b0, ignored);
  endtask

  // From Shift-xR: shifts length bits, least significant first, then passes
  // Exit1 and Update back to Run-Test/Idle.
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

  task automatic ir_scan(input bit [3:0] code);
    bit ignored;
    bit [127:0] captured;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_shift(4, {124'b0, code}, captured);
    if (captured[3:0] !== 4'b0001) begin
      $display("BIST ERROR: the instruction register captured %b, not 0001", captured[3:0]);
    end
  endtask

  // The rising edge that leaves Capture-DR is the one at which the register
  // takes its value, so its TCK count is kept.
  longint unsigned capture_tck;

  task automatic dr_scan(input int length, input bit [127:0] data_in, output bit [127:0] data_out);
    bit ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    capture_tck = tck_cycle;
    tap_shift(length, data_in, data_out);
  endtask

  bit [STATUS_BITS-1:0] status;

  task automatic read_status(string label);
    bit [127:0] data_out;
    ir_scan(BIST_STATUS);
    dr_scan(STATUS_BITS, '0, data_out);
    status = data_out[STATUS_BITS-1:0];
    $display("BIST STATUS %s %0d %0d %017h", label, capture_tck, core_cycle, status);
  endtask

  // The Update-DR edge of the write is the one that leaves the scan for
  // Run-Test/Idle, the last edge of dr_scan.
  longint unsigned update_tck;

  task automatic write_ctrl(input bit [1:0] value);
    bit [127:0] data_out;
    ir_scan(BIST_CTRL);
    dr_scan(2, {126'b0, value}, data_out);
    update_tck = tck_cycle;
    $display("BIST CTRL %02b %0d %0d %02b", value, update_tck, core_cycle, data_out[1:0]);
  endtask

  // One run: START rises, the TAP idles, and BIST_STATUS is read until DONE
  // is set. When busy_read is set the status is also read at once, while
  // BIST runs.
  task automatic run_bist(input bit busy_read);
    int polls;
    write_ctrl(2'b01);
    $display("BIST START %0d %0d", update_tck, core_cycle);
    if (busy_read) begin
      read_status("running");
    end
    while (tck_cycle < update_tck + WAIT_TCK) tap_idle(1);
    polls = 0;
    do begin
      read_status("final");
      polls++;
    end while (polls < POLL_LIMIT && !status[0]);
  endtask

  // SEQUENCE
  // Both resets stay released for three core cycles, so that their joint
  // assertion clears the divider, then all three are asserted together.
  // BIST waits for the zero sweep by itself.
  initial begin
    bit [127:0] data_out;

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

    // Five cycles with TMS high also cover the TAP reset synchronizer.
    repeat (5) tap_step(1'b1, 1'b0, data_out[0]);
    tap_idle(1);

    dr_scan(32, '0, data_out);
    $display("BIST IDCODE %08h", data_out[31:0]);
    ir_scan(BYPASS);
    dr_scan(8, {120'b0, BYPASS_PATTERN}, data_out);
    $display("BIST BYPASS %02h %02h", BYPASS_PATTERN, data_out[7:0]);
    read_status("before");

    netlist_bist_window::open = 1'b1;
    timing = 1'b1;
    run_bist(1'b0);
    write_ctrl(2'b00);
    read_status("lowered");
    run_bist(1'b1);
    netlist_bist_window::open = 1'b0;

    for (int index = 0; index < 8; index++) begin
      $display("BIST SLICE %0d %0d %0d", index, start_rise[index], done_rise[index]);
    end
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
