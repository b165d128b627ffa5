// March C- memory BIST over the eight macros of the slice at core speed.
module ise_mbist #(
  parameter int QUIET_CYCLES = 64
) (
  input  logic              clk,
  input  logic              rst_n,

  // TEST ACCESS
  input  logic              mbist_start,
  output logic              mbist_done,
  output logic [7:0]        mbist_fail,

  // SLICE STATE
  input  logic              banks_idle,
  input  logic              port_idle,
  input  logic              sweep_done,
  output logic              busy,
  output logic              beats_stop,

  // MACRO ACCESS
  output logic              bist_select,
  output logic              bist_ce,
  output logic              bist_we,
  output logic [7:0]        bist_addr,
  output logic [63:0]       bist_wdata64,
  output logic [127:0]      bist_wdata128,
  input  logic [3:0][63:0]  bist_rdata64,
  input  logic [3:0][127:0] bist_rdata128
);

  localparam int QUIET_WIDTH = $clog2(QUIET_CYCLES);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    SETUP,
    RUN,
    DRAIN,
    FINISH
  } state_t;

  state_t state;
  logic   bist_select_q;

  // START EDGE
  logic start_seen;
  logic start_rise;

  assign start_rise = mbist_start && !start_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= mbist_start;
    end
  end

  // QUIET WINDOW
  // The banks and the RE port must stay idle for a full window before the
  // macros are taken, so that lane and pool work still in flight, and any
  // beat that was on its way to the port, has reached the banks.
  logic [QUIET_WIDTH-1:0] quiet_count;
  logic                   quiet;
  logic                   quiet_done;

  assign quiet      = banks_idle && port_idle && sweep_done;
  assign quiet_done = quiet && (&quiet_count);

  always_ff @(posedge clk) begin
    if (!rst_n || (state != WAIT) || !quiet) begin
      quiet_count <= '0;
    end else if (!(&quiet_count)) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  // MARCH SEQUENCE
  // Elements: up w0, up (r0 w1), up (r1 w0), down (r0 w1), down (r1 w0), up r0
  // The element is held one-hot, so that its decodes stay off the address
  // counter path.
  logic [5:0] element;
  logic [7:0] address;
  logic       phase;
  logic       two_ops;
  logic       down;
  logic       op_write;
  logic       op_value;
  logic       address_end;
  logic       address_done;
  logic       element_done;
  logic       march_done;
  logic       next_down;
  logic       running;     // a copy of state RUN for the sequencer

  assign two_ops      = |element[4:1];
  assign down         = element[3] || element[4];
  assign next_down    = element[2] || element[3];
  assign op_write     = element[0] || phase;
  assign op_value     = ((element[1] || element[3]) && phase) || ((element[2] || element[4]) && !phase);
  assign address_end  = down ? (address == 8'd0) : (address == 8'd255);
  assign address_done = !two_ops || phase;
  assign element_done = address_done && address_end;
  assign march_done   = element_done && element[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= (state == SETUP) || (running && !march_done);
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      element <= 6'b000001;
      address <= 8'd0;
      phase   <= 1'b0;
    end else if (running) begin
      if (!address_done) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (element_done) begin
          element <= {element[4:0], 1'b0};
        end
        if (!element_done || (down == next_down)) begin
          address <= down ? address - 8'd1 : address + 8'd1;
        end
      end
    end
  end

  // CONTROL
  // bist_select changes only while bist_ce is low, with at least one idle
  // cycle on either side, because case analysis holds the select and leaves
  // its path to the macros untimed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      bist_select_q <= 1'b0;
      mbist_done    <= 1'b0;
    end else begin
      mbist_done <= mbist_done && mbist_start;
      case (state)
        IDLE: begin
          if (start_rise) begin
            state      <= WAIT;
            mbist_done <= 1'b0;
          end
        end
        WAIT: begin
          if (quiet_done) begin
            state         <= SETUP;
            bist_select_q <= 1'b1;
          end
        end
        SETUP: begin
          state <= RUN;
        end
        RUN: begin
          if (march_done) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          state <= FINISH;
        end
        FINISH: begin
          state         <= IDLE;
          bist_select_q <= 1'b0;
          mbist_done    <= mbist_start;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // Beats are taken while a run waits. The port closes three cycles before
  // the window can end, because its ready lags this flag by two registers
  // and the port's idle flag lags the port by one. A beat offered then
  // breaks the window, and the port opens again.
  assign beats_stop = (state != IDLE) && ((state != WAIT) || (quiet_count >= QUIET_WIDTH'(QUIET_CYCLES - 3)));

  // SELECT BUFFER
  // Case analysis of the modes sits on this buffer's output, because the
  // register's cell takes a name from synthesis.
  ise_select_buffer u_select_buffer (
    .a (bist_select_q),
    .y (bist_select)
  );

  // MACRO OPERATIONS
  logic op_value_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
    end else begin
      bist_ce <= running;
      bist_we <= running && op_write;
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      bist_addr  <= address;
      op_value_q <= op_value;
    end
  end

  assign bist_wdata64  = {64{op_value_q}};
  assign bist_wdata128 = {128{op_value_q}};

  // COMPARE
  // Read data is valid in the cycle after the read and is compared then.
  logic       check;
  logic       expect_ones;
  logic [7:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= bist_ce && !bist_we;
    end
  end

  always_ff @(posedge clk) begin
    expect_ones <= op_value_q;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      mismatch[2*bank]   = expect_ones ? !(&bist_rdata64[bank]) : |bist_rdata64[bank];
      mismatch[2*bank+1] = expect_ones ? !(&bist_rdata128[bank]) : |bist_rdata128[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_fail <= '0;
    end else if ((state == IDLE) && start_rise) begin
      mbist_fail <= '0;
    end else if (check) begin
      mbist_fail <= mbist_fail | mismatch;
    end
  end

endmodule
