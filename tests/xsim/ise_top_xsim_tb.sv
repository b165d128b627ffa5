`timescale 1ns/1ps
// Four-state reset testbench of the top, which reports every control output that is unknown after its reset has acted.
module ise_top_xsim_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int TAP_RESET_CYCLES = 4;
  localparam int RELEASE_GAP_CYCLES = 7;
  localparam int SETTLE_CYCLES = 400;   // sweep and CORE_READY, about 270 cycles
  localparam int OUTPUTS = 18;

  // CLOCKS
  logic core_clk = 1'b0;
  logic tck = 1'b0;

  always #0.33895 core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #10 tck = ~tck;
  end

  // RESETS
  logic core_rst_n = 1'b1;
  logic axil_aresetn = 1'b1;
  logic trst_n = 1'b1;

  // INPUTS
  // Every valid input stays low and every ready input too, so that no
  // handshake can clear a valid output that its reset left unknown.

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
  logic rpt_tready = 1'b0;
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
  logic axil_bready = 1'b0;
  wire [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  wire axil_arready;
  logic [11:0] axil_araddr = '0;
  logic [2:0] axil_arprot = '0;
  wire axil_rvalid;
  logic axil_rready = 1'b0;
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

  // CONTROL OUTPUTS
  // Each output is judged from the time that the reset of its domain has
  // been asserted for its minimum length. axil_clk needs both the core and
  // the configuration reset, since the divider's phase clear needs both.
  typedef enum int {CORE, AXIL, CLOCK, TAP} domain_t;

  wire [OUTPUTS-1:0] watched = {
    tdo,
    axil_clk,
    irq,
    axil_rvalid,
    axil_arready,
    axil_bvalid,
    axil_wready,
    axil_awready,
    rpt_tlast,
    rpt_tvalid,
    re7_ready,
    re6_ready,
    re5_ready,
    re4_ready,
    re3_ready,
    re2_ready,
    re1_ready,
    re0_ready
  };

  string output_names [OUTPUTS] = '{
    "re0_ready",
    "re1_ready",
    "re2_ready",
    "re3_ready",
    "re4_ready",
    "re5_ready",
    "re6_ready",
    "re7_ready",
    "rpt_tvalid",
    "rpt_tlast",
    "axil_awready",
    "axil_wready",
    "axil_bvalid",
    "axil_arready",
    "axil_rvalid",
    "irq",
    "axil_clk",
    "tdo"
  };

  domain_t output_domains [OUTPUTS] = '{
    CORE,
    CORE,
    CORE,
    CORE,
    CORE,
    CORE,
    CORE,
    CORE,
    CORE,
    CORE,
    AXIL,
    AXIL,
    AXIL,
    AXIL,
    AXIL,
    AXIL,
    CLOCK,
    TAP
  };

  // FORCED OUTPUT
  // +force_x=NAME holds that output unknown, to show that the check fails.
  initial begin
    string name;
    if ($value$plusargs("force_x=%s", name)) begin
      case (name)
        "re0_ready": force re0_ready = 1'bx;
        "re1_ready": force re1_ready = 1'bx;
        "re2_ready": force re2_ready = 1'bx;
        "re3_ready": force re3_ready = 1'bx;
        "re4_ready": force re4_ready = 1'bx;
        "re5_ready": force re5_ready = 1'bx;
        "re6_ready": force re6_ready = 1'bx;
        "re7_ready": force re7_ready = 1'bx;
        "rpt_tvalid": force rpt_tvalid = 1'bx;
        "rpt_tlast": force rpt_tlast = 1'bx;
        "axil_awready": force axil_awready = 1'bx;
        "axil_wready": force axil_wready = 1'bx;
        "axil_bvalid": force axil_bvalid = 1'bx;
        "axil_arready": force axil_arready = 1'bx;
        "axil_rvalid": force axil_rvalid = 1'bx;
        "irq": force irq = 1'bx;
        "axil_clk": force axil_clk = 1'bx;
        "tdo": force tdo = 1'bx;
        default: $display("XSIM ERROR: +force_x names no control output: %s", name);
      endcase
    end
  end

  // RESET LENGTHS
  // axil_clk cycles are counted only between known levels, since the
  // divider has no phase before its clear.
  bit core_acted = 1'b0;
  bit axil_acted = 1'b0;
  bit tap_acted = 1'b0;
  int axil_cycles = 0;
  logic axil_clk_last = 1'bx;
  realtime asserted_ns;
  realtime acted_ns [3];
  realtime released_ns [3];

  always @(axil_clk) begin
    if (!axil_aresetn && axil_clk_last === 1'b0 && axil_clk === 1'b1) axil_cycles++;
    axil_clk_last = axil_clk;
  end

  task automatic hold_core();
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_acted = 1'b1;
    acted_ns[0] = $realtime;
    $asserton(0, dut);
  endtask

  // A divider that never gets its phase gives no clean axil_clk cycle. The
  // configuration reset then counts as acted after four times its length
  // in core cycles, and the outputs show what it left unknown.
  task automatic hold_axil();
    fork
      wait (axil_cycles >= AXIL_RESET_CYCLES);
      repeat (8 * AXIL_RESET_CYCLES) @(posedge core_clk);
    join_any
    disable fork;
    axil_acted = 1'b1;
    acted_ns[1] = $realtime;
  endtask

  task automatic hold_tap();
    repeat (TAP_RESET_CYCLES) @(posedge tck);
    tap_acted = 1'b1;
    acted_ns[2] = $realtime;
  endtask

  function automatic bit domain_acted(domain_t domain);
    case (domain)
      CORE: return core_acted;
      AXIL: return axil_acted;
      CLOCK: return core_acted && axil_acted;
      default: return tap_acted;
    endcase
  endfunction

  // SAMPLES
  // Outputs are read in the middle of every core cycle. Unknown samples
  // before the reset has acted are counted apart, to show where the check
  // starts from.
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  int early_unknown [OUTPUTS];
  int high [OUTPUTS];
  realtime first_unknown_ns [OUTPUTS];
  realtime last_unknown_ns [OUTPUTS];

  always @(negedge core_clk) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (!domain_acted(output_domains[index])) begin
        if ($isunknown(watched[index])) early_unknown[index]++;
      end else begin
        samples[index]++;
        if (watched[index] === 1'b1) high[index]++;
        if ($isunknown(watched[index])) begin
          if (unknown[index] == 0) first_unknown_ns[index] = $realtime;
          last_unknown_ns[index] = $realtime;
          unknown[index]++;
        end
      end
    end
  end

  // SEQUENCE
  // Both resets stay released for three core cycles first, so that their
  // joint assertion clears the divider. The three resets are then asserted
  // together and released one by one in the order of +order, each no
  // earlier than its minimum length.
  string order = "core,axil,tap";
  string release_names [3];

  function automatic int reset_index(string name);
    case (name)
      "core": return 0;
      "axil": return 1;
      "tap": return 2;
      default: return -1;
    endcase
  endfunction

  task automatic release_reset(string name);
    case (name)
      "core": begin
        wait (core_acted);
        repeat (RELEASE_GAP_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      "axil": begin
        wait (axil_acted);
        repeat (RELEASE_GAP_CYCLES) @(negedge core_clk);
        axil_aresetn = 1'b1;
      end
      default: begin
        wait (tap_acted);
        repeat (RELEASE_GAP_CYCLES) @(negedge core_clk);
        trst_n = 1'b1;
      end
    endcase
    released_ns[reset_index(name)] = $realtime;
  endtask

  // The design's assertions are off until the core reset has acted. The
  // slices leave the three released cycles at the start with every register
  // unknown and their resets high, where the assertions cannot hold.
  initial begin
    $assertoff(0, dut);
    void'($value$plusargs("order=%s", order));
    begin
      automatic int start = 0;
      automatic int count = 0;
      for (int index = 0; index <= order.len(); index++) begin
        if (index == order.len() || order[index] == ",") begin
          if (count < 3) release_names[count] = order.substr(start, index - 1);
          count++;
          start = index + 1;
        end
      end
      if (count != 3 || reset_index(release_names[0]) < 0 || reset_index(release_names[1]) < 0
          || reset_index(release_names[2]) < 0 || release_names[0] == release_names[1]
          || release_names[1] == release_names[2] || release_names[0] == release_names[2]) begin
        $display("XSIM ERROR: +order must name core, axil and tap once each, not %s", order);
        $finish;
      end
    end

    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b0;
    axil_aresetn = 1'b0;
    trst_n = 1'b0;
    asserted_ns = $realtime;
    fork
      hold_core();
      hold_axil();
      hold_tap();
    join_none

    for (int step = 0; step < 3; step++) release_reset(release_names[step]);
    repeat (SETTLE_CYCLES) @(negedge core_clk);

    $display("XSIM ORDER %s", order);
    $display("XSIM RESET core %0.1f %0.1f %0.1f", asserted_ns, acted_ns[0], released_ns[0]);
    $display("XSIM RESET axil %0.1f %0.1f %0.1f", asserted_ns, acted_ns[1], released_ns[1]);
    $display("XSIM RESET tap %0.1f %0.1f %0.1f", asserted_ns, acted_ns[2], released_ns[2]);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XSIM OUTPUT name=%s domain=%s samples=%0d unknown=%0d high=%0d early_unknown=%0d first_unknown_ns=%0.1f last_unknown_ns=%0.1f",
               output_names[index], output_domains[index].name(), samples[index], unknown[index], high[index],
               early_unknown[index], unknown[index] ? first_unknown_ns[index] : -1.0,
               unknown[index] ? last_unknown_ns[index] : -1.0);
    end
    $display("XSIM END %0.1f", $realtime);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("XSIM ERROR: the reset sequence did not end within 20 us");
    $finish;
  end

endmodule
