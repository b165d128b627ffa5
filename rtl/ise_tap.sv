// IEEE 1149.1 test access port with the memory BIST data registers.
module ise_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // MEMORY BIST OF THE SLICES
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [7:0]  mbist_start,
  input  logic [7:0]  mbist_done,
  input  logic [63:0] mbist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h015E_5001;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_CTRL = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // CONTROLLER
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // RESET
  // trst_n clears the TAP at once, with or without TCK, and its release is
  // synchronized to TCK.
  logic tap_rst_n;

  ise_async_reset u_reset_sync (
    .clk   (tck),
    .pin_n (trst_n),
    .rst_n (tap_rst_n)
  );

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  // The instruction and BIST_CTRL are updated on the falling edge of TCK in
  // their update states, as the standard requires.
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // BIST STATUS FROM THE CORE DOMAIN
  // Done and the passed-on start are levels and pass two flops each. The
  // fail bits are stable once a slice is done, so they are sampled only
  // behind its synchronized done. Done is registered once more beside them,
  // so that a capture never shows a slice done with its fail bits not yet
  // sampled. Busy is formed from the same registered done, so that a
  // capture in a run that START started always shows exactly one of the
  // two. A slice that ends a run after START has fallen shows done for a
  // few core cycles, which START masks.
  logic [1:0]  bist_ctrl;
  logic        start_sync;
  logic        start_armed;
  logic        start_level;
  logic [7:0]  start_core;
  logic        passed_core;
  logic [7:0]  done_sync;
  logic [7:0]  done_tck;
  logic        passed_tck;
  logic [63:0] fail_tck;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      passed_core <= 1'b0;
    end else begin
      passed_core <= start_level;
    end
  end

  ise_sync #(
    .STAGES (2),
    .WIDTH  (8)
  ) u_done_sync (
    .clk (tck),
    .d   (mbist_done),
    .q   (done_sync)
  );

  ise_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_passed_sync (
    .clk (tck),
    .d   (passed_core),
    .q   (passed_tck)
  );

  always_ff @(posedge tck) begin
    done_tck <= done_sync & {8{bist_ctrl[0]}};
    for (int index = 0; index < 8; index++) begin
      fail_tck[8*index +: 8] <= (done_sync[index] && bist_ctrl[0]) ? mbist_fail[8*index +: 8] : 8'd0;
    end
  end

  // DATA REGISTERS
  logic [31:0] idcode_shift;
  logic        bypass_shift;
  logic [1:0]  ctrl_shift;
  logic [65:0] status_shift;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      idcode_shift <= IDCODE_VALUE;
      bypass_shift <= 1'b0;
      ctrl_shift <= bist_ctrl;
      status_shift <= {fail_tck, passed_tck & bist_ctrl[0] & ~(&done_tck), &done_tck};
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:      idcode_shift <= {tdi, idcode_shift[31:1]};
        BIST_CTRL:   ctrl_shift <= {tdi, ctrl_shift[1]};
        BIST_STATUS: status_shift <= {tdi, status_shift[65:1]};
        default:     bypass_shift <= tdi;
      endcase
    end
  end

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      bist_ctrl <= 2'b00;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_ctrl <= 2'b00;
    end else if (state == UPDATE_DR && instruction == BIST_CTRL) begin
      bist_ctrl <= ctrl_shift;
    end
  end

  // TDO
  // TDO changes on the falling edge of TCK, as the standard requires.
  logic dr_out;

  always_comb begin
    case (instruction)
      IDCODE:      dr_out = idcode_shift[0];
      BIST_CTRL:   dr_out = ctrl_shift[0];
      BIST_STATUS: dr_out = status_shift[0];
      default:     dr_out = bypass_shift;
    endcase
  end

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_out;
    end else begin
      tdo <= 1'b0;
    end
  end

  // BIST START TO THE CORE DOMAIN
  // One synchronizer for the level, then a register for each slice.
  ise_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_start_sync (
    .clk (core_clk),
    .d   (bist_ctrl[0]),
    .q   (start_sync)
  );

  // The start is armed only once the level has been seen low since the core
  // reset, so that a START left high by a TAP that has not been reset yet,
  // or held through a core reset, starts no run. A slice's start then stays
  // high from a rise of START until that slice is done, so that a fall of
  // START, also before the run has begun, neither stops the run nor opens
  // the cell's RE port while it goes on.
  assign start_level = start_sync & start_armed;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_armed <= 1'b0;
      start_core  <= 8'd0;
    end else begin
      start_armed <= start_armed | ~start_sync;
      start_core  <= {8{start_level}} | (start_core & ~mbist_done);
    end
  end

  assign mbist_start = start_core;

endmodule
