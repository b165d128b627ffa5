// AXI4-Lite register file of the top on the configuration clock.
module ise_axil_regs (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-LITE
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic [2:0]  axil_awprot,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  input  logic [2:0]  axil_arprot,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        irq,

  // CONFIGURATION OF THE CORE DOMAIN
  output logic        report_enable,
  output logic        duct_enable,
  output logic        merge_enable,
  output logic [15:0] duct_slope,
  output logic [3:0]  duct_min_cells,
  output logic [7:0]  age_limit,
  output logic [15:0] age_period,

  // STATUS FROM THE CORE DOMAIN
  input  logic        core_rst_n,
  input  logic [7:0]  cell_ready,
  input  logic [6:0]  merge_count,
  input  logic [1:0]  irq_toggle,

  // CELL ACCESSES THROUGH THE BRIDGE
  output logic        request_toggle,
  output logic        request_write,
  output logic [2:0]  request_cell,
  output logic [5:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        answer_toggle,
  input  logic [31:0] answer_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [31:0] TOP_ID = 32'h15E5_7001;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  // UNUSED INPUTS
  // Only word accesses are defined and the protection bits are ignored.
  logic unused_inputs;

  assign unused_inputs = ^{axil_awaddr[1:0], axil_araddr[1:0], axil_awprot, axil_arprot};

  // CHANNEL REGISTER SLICES
  logic        aw_valid;
  logic        aw_ready;
  logic [11:2] aw_addr;
  logic        w_valid;
  logic        w_ready;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_valid;
  logic        ar_ready;
  logic [11:2] ar_addr;
  logic        b_valid;
  logic        b_ready;
  logic        r_valid;
  logic        r_ready;
  logic [1:0]  response;
  logic [31:0] response_data;

  ise_reg_slice #(
    .WIDTH (10)
  ) u_aw_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (axil_awvalid),
    .in_ready  (axil_awready),
    .in_data   (axil_awaddr[11:2]),
    .out_valid (aw_valid),
    .out_ready (aw_ready),
    .out_data  (aw_addr)
  );

  ise_reg_slice #(
    .WIDTH (36)
  ) u_w_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (axil_wvalid),
    .in_ready  (axil_wready),
    .in_data   ({axil_wstrb, axil_wdata}),
    .out_valid (w_valid),
    .out_ready (w_ready),
    .out_data  ({w_strb, w_data})
  );

  ise_reg_slice #(
    .WIDTH (10)
  ) u_ar_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (axil_arvalid),
    .in_ready  (axil_arready),
    .in_data   (axil_araddr[11:2]),
    .out_valid (ar_valid),
    .out_ready (ar_ready),
    .out_data  (ar_addr)
  );

  ise_reg_slice #(
    .WIDTH (2)
  ) u_b_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (b_valid),
    .in_ready  (b_ready),
    .in_data   (response),
    .out_valid (axil_bvalid),
    .out_ready (axil_bready),
    .out_data  (axil_bresp)
  );

  ise_reg_slice #(
    .WIDTH (34)
  ) u_r_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (r_valid),
    .in_ready  (r_ready),
    .in_data   ({response, response_data}),
    .out_valid (axil_rvalid),
    .out_ready (axil_rready),
    .out_data  ({axil_rresp, axil_rdata})
  );

  // ACCESS
  // One access at a time. A waiting read goes ahead of a waiting write, but
  // a write that a read has passed goes next, so that reads kept coming
  // never hold a write back. An access is decoded and executed in the
  // cycle in which it is taken.
  state_t      state;
  logic        take_read;
  logic        take_write;
  logic        take;
  logic        write_passed;
  logic [11:2] access_addr;
  logic        access_write;

  assign take_write = state == IDLE && aw_valid && w_valid && (!ar_valid || write_passed);
  assign take_read = state == IDLE && ar_valid && !take_write;
  assign take = take_read || take_write;
  assign ar_ready = take_read;
  assign aw_ready = take_write;
  assign w_ready = take_write;
  assign access_addr = take_read ? ar_addr : aw_addr;

  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= take_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_passed <= 1'b0;
    end else if (take) begin
      write_passed <= take_read && aw_valid && w_valid;
    end
  end

  // DECODE
  logic       top_access;
  logic       cell_access;
  logic [5:0] word;
  logic [2:0] target_cell;
  logic       full_word;

  assign top_access = access_addr[11:8] == 4'd0;
  assign cell_access = access_addr[11:8] >= 4'd1 && access_addr[11:8] <= 4'd8;
  assign word = access_addr[7:2];
  assign target_cell = 3'(access_addr[11:8] - 4'd1);
  assign full_word = w_strb == 4'b1111;

  // TOP REGISTERS
  logic [2:0]  top_ctrl;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_seen;
  logic [1:0]  irq_set;
  logic [1:0]  irq_clear;
  logic        core_ready;
  logic        top_write;
  logic [31:0] top_read_data;

  assign top_write = take_write && top_access;
  assign core_ready = core_rst_n && (&cell_ready);

  assign report_enable = top_ctrl[0];
  assign duct_enable = top_ctrl[1];
  assign merge_enable = top_ctrl[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_ctrl <= 3'b111;
      irq_enable <= 2'b00;
      duct_slope <= 16'h0100;
      duct_min_cells <= 4'd6;
      age_limit <= 8'h10;
      age_period <= 16'h0400;
    end else if (top_write) begin
      case (word)
        6'h01: begin
          if (w_strb[0]) begin
            top_ctrl <= w_data[2:0];
          end
        end
        6'h04: begin
          if (w_strb[0]) begin
            irq_enable <= w_data[1:0];
          end
        end
        6'h05: begin
          if (w_strb[0]) begin
            duct_slope[7:0] <= w_data[7:0];
          end
          if (w_strb[1]) begin
            duct_slope[15:8] <= w_data[15:8];
          end
          if (w_strb[2]) begin
            duct_min_cells <= w_data[19:16];
          end
        end
        6'h06: begin
          if (w_strb[0]) begin
            age_limit <= w_data[7:0];
          end
          if (w_strb[2]) begin
            age_period[7:0] <= w_data[23:16];
          end
          if (w_strb[3]) begin
            age_period[15:8] <= w_data[31:24];
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    case (word)
      6'h00:   top_read_data = TOP_ID;
      6'h01:   top_read_data = {29'd0, top_ctrl};
      6'h02:   top_read_data = {9'd0, merge_count, cell_ready, 7'd0, core_ready};
      6'h03:   top_read_data = {30'd0, irq_status};
      6'h04:   top_read_data = {30'd0, irq_enable};
      6'h05:   top_read_data = {12'd0, duct_min_cells, duct_slope};
      6'h06:   top_read_data = {age_period, 8'd0, age_limit};
      default: top_read_data = 32'd0;
    endcase
  end

  // INTERRUPTS
  // The collector's interrupt bits arrive as toggles. A toggle that moves
  // while the core domain is in reset is the reset itself and is ignored.
  always_ff @(posedge clk) begin
    irq_seen <= irq_toggle;
  end

  assign irq_set = (irq_toggle ^ irq_seen) & {2{core_rst_n}};
  assign irq_clear = (top_write && word == 6'h03) ? (w_data[1:0] & {2{w_strb[0]}}) : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 2'b00;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // CELL REQUESTS
  // The toggle and the request fields change on the same edge and then hold
  // until the answer, so the core side takes the fields with the toggle.
  logic answer_seen;
  logic answer_event;
  logic cell_issue;

  assign cell_issue = take && cell_access && core_rst_n && (take_read || full_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
    end else if (cell_issue) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_issue) begin
      request_write <= take_write;
      request_cell <= target_cell;
      request_addr <= word;
      request_wdata <= w_data;
    end
  end

  always_ff @(posedge clk) begin
    answer_seen <= answer_toggle;
  end

  assign answer_event = answer_toggle != answer_seen;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (cell_issue) begin
            state <= WAIT;
          end else if (take) begin
            state <= RESPOND;
          end
        end
        WAIT: begin
          if (!core_rst_n || answer_event) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if ((access_write && b_ready) || (!access_write && r_ready)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      response_data <= 32'd0;
      if (top_access) begin
        response <= OKAY;
        if (take_read) begin
          response_data <= top_read_data;
        end
      end else if (cell_access) begin
        response <= SLVERR;
      end else begin
        response <= DECERR;
      end
    end else if (state == WAIT) begin
      if (!core_rst_n) begin
        response <= SLVERR;
        response_data <= 32'd0;
      end else if (answer_event) begin
        response <= OKAY;
        response_data <= access_write ? 32'd0 : answer_data;
      end
    end
  end

  assign b_valid = state == RESPOND && access_write;
  assign r_valid = state == RESPOND && !access_write;

endmodule
