// Control bus decode, cell registers and event counters of the slice.
module ise_slice_ctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CONTROL BUS
  input  logic        ctl_valid,
  input  logic        ctl_write,
  input  logic [5:0]  ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_rvalid,
  output logic [31:0] ctl_rdata,

  // CONFIGURATION
  output logic        enable,
  output logic [2:0]  k_fast,
  output logic [3:0]  k_slow,
  output logic [9:0]  nb_margin,
  output logic [7:0]  nb_persist,
  output logic [9:0]  hist_base,
  output logic [2:0]  hist_step,
  output logic [3:0]  hist_decay,
  output logic [7:0]  hist_inc,
  output logic [2:0]  streams_log2,
  output logic        dump_start,
  output logic        profile_flush,

  // STATUS
  input  logic        sweep_done,
  input  logic        dump_busy,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [7:0]  bist_fail,

  // COUNTER EVENTS
  input  logic        beat_inc,
  input  logic        record_inc,
  input  logic        drop_inc,
  input  logic        hit_inc,
  input  logic        lost_inc
);

  import ise_pkg::*;

  // ADDRESS MAP
  localparam int ADDR_ID      = 'h00;
  localparam int ADDR_CTRL    = 'h01;
  localparam int ADDR_AVG     = 'h02;
  localparam int ADDR_NB      = 'h03;
  localparam int ADDR_HIST    = 'h04;
  localparam int ADDR_POOL    = 'h05;
  localparam int ADDR_DUMP    = 'h06;
  localparam int ADDR_STATUS  = 'h07;
  localparam int ADDR_COUNT   = 'h08; // five counters from here on
  localparam int ADDR_PROFILE = 'h0D;
  localparam int COUNTERS     = 5;
  localparam int READ_WORDS   = 13; // words 0x00 to 0x0C can be read

  localparam logic [31:0] ID_VALUE = {24'h15E501, 4'h0, 4'(LANES)};

  // REQUEST DECODE
  // Writes act in the cycle after the pin register. Reads are decoded to
  // one word select and registered, and act one cycle later, so that the
  // clear-on-read counters see no address compare.
  logic write_request;
  logic write_ctrl;
  logic write_avg;
  logic write_nb;
  logic write_hist;
  logic write_pool;
  logic                  answer;
  logic [READ_WORDS-1:0] read_word;
  logic [COUNTERS-1:0]   counter_clear;

  assign write_request = ctl_valid && ctl_write;
  assign write_ctrl    = write_request && (ctl_addr == 6'(ADDR_CTRL));
  assign write_avg     = write_request && (ctl_addr == 6'(ADDR_AVG));
  assign write_nb      = write_request && (ctl_addr == 6'(ADDR_NB));
  assign write_hist    = write_request && (ctl_addr == 6'(ADDR_HIST));
  assign write_pool    = write_request && (ctl_addr == 6'(ADDR_POOL));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer    <= 1'b0;
      read_word <= '0;
    end else begin
      answer <= ctl_valid;
      for (int word = 0; word < READ_WORDS; word++) begin
        read_word[word] <= ctl_valid && !ctl_write && (ctl_addr == 6'(word));
      end
    end
  end

  assign counter_clear = read_word[ADDR_COUNT +: COUNTERS];

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable       <= 1'b1;
      k_fast       <= 3'd3;
      k_slow       <= 4'd7;
      streams_log2 <= 3'd4;
    end else begin
      if (write_ctrl) begin
        enable <= ctl_wdata[0];
      end
      if (write_avg) begin
        k_fast <= ctl_wdata[2:0];
        k_slow <= ctl_wdata[11:8];
      end
      if (write_pool) begin
        streams_log2 <= ctl_wdata[2:0];
      end
    end
  end

  // The wider registers sit behind clock gates, which stay open in reset so
  // that the reset values load.
  logic nb_clk;
  logic hist_clk;

  ise_clock_gate u_nb_gate (
    .clk         (clk),
    .enable      (write_nb || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (nb_clk)
  );

  ise_clock_gate u_hist_gate (
    .clk         (clk),
    .enable      (write_hist || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hist_clk)
  );

  always_ff @(posedge nb_clk) begin
    if (!rst_n) begin
      nb_margin  <= 10'd48;
      nb_persist <= 8'd8;
    end else if (write_nb) begin
      nb_margin  <= ctl_wdata[9:0];
      nb_persist <= ctl_wdata[23:16];
    end
  end

  always_ff @(posedge hist_clk) begin
    if (!rst_n) begin
      hist_base  <= 10'd0;
      hist_step  <= 3'd6;
      hist_decay <= 4'd4;
      hist_inc   <= 8'd16;
    end else if (write_hist) begin
      hist_base  <= ctl_wdata[9:0];
      hist_step  <= ctl_wdata[14:12];
      hist_decay <= ctl_wdata[19:16];
      hist_inc   <= ctl_wdata[31:24];
    end
  end

  // COMMAND PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_start    <= 1'b0;
      profile_flush <= 1'b0;
    end else begin
      dump_start    <= write_request && (ctl_addr == 6'(ADDR_DUMP)) && ctl_wdata[0];
      profile_flush <= write_request && (ctl_addr == 6'(ADDR_PROFILE)) && ctl_wdata[0];
    end
  end

  // COUNTERS
  // The increments are registered first because they come from units across
  // the slice, so a counter shows an event one cycle after its pulse.
  logic [COUNTERS-1:0] counter_event;
  logic [31:0]         counter [COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_event <= '0;
    end else begin
      counter_event <= {lost_inc, hit_inc, drop_inc, record_inc, beat_inc};
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (counter_clear[index]) begin
        counter[index] <= {31'd0, counter_event[index]};
      end else if (counter_event[index] && !(&counter[index])) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // READ DATA
  logic [31:0] word_value [READ_WORDS];
  logic [31:0] read_value;

  always_comb begin
    word_value[ADDR_ID]     = ID_VALUE;
    word_value[ADDR_CTRL]   = {31'd0, enable};
    word_value[ADDR_AVG]    = {20'd0, k_slow, 5'd0, k_fast};
    word_value[ADDR_NB]     = {8'd0, nb_persist, 6'd0, nb_margin};
    word_value[ADDR_HIST]   = {hist_inc, 4'd0, hist_decay, 1'b0, hist_step, 2'd0, hist_base};
    word_value[ADDR_POOL]   = {29'd0, streams_log2};
    word_value[ADDR_DUMP]   = {31'd0, dump_busy};
    word_value[ADDR_STATUS] = {16'd0, bist_fail, 4'd0, bist_done, bist_busy, dump_busy, sweep_done};
    for (int index = 0; index < COUNTERS; index++) begin
      word_value[ADDR_COUNT + index] = counter[index];
    end
  end

  always_comb begin
    read_value = '0;
    for (int word = 0; word < READ_WORDS; word++) begin
      if (read_word[word]) begin
        read_value = read_value | word_value[word];
      end
    end
  end

  // RESPONSE
  // These registers drive the slice pins ctl_rvalid and ctl_rdata.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_rvalid <= 1'b0;
      ctl_rdata  <= '0;
    end else begin
      ctl_rvalid <= answer;
      ctl_rdata  <= read_value;
    end
  end

endmodule
