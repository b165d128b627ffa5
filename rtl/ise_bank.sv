// Record bank of one PRB interleave: read, update and write back with forwarding of records in flight.
module ise_bank
  import ise_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [2:0]   k_fast,
  input  logic [3:0]   k_slow,
  input  logic [9:0]   nb_margin,
  input  logic [7:0]   nb_persist,
  input  logic [9:0]   hist_base,
  input  logic [2:0]   hist_step,
  input  logic [3:0]   hist_decay,
  input  logic [7:0]   hist_inc,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [7:0]   upd_addr,
  input  logic         upd_type,
  input  logic [9:0]   upd_code,
  input  logic [1:0]   upd_carrier,
  input  logic [8:0]   upd_prb,
  input  logic [3:0]   upd_symbol,

  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [7:0]   rd_addr,
  output logic         rd_result_valid,
  output logic [63:0]  rd_avg,
  output logic [127:0] rd_hist,

  output logic         hit_valid,
  output logic [1:0]   hit_carrier,
  output logic [8:0]   hit_prb,
  output logic [3:0]   hit_symbol,
  output logic [9:0]   hit_power,
  output logic [7:0]   hit_persist,

  output logic         sweep_done,
  output logic         idle,

  input  logic         bist_select,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wdata64,
  input  logic [127:0] bist_wdata128,
  output logic [63:0]  bist_rdata64,
  output logic [127:0] bist_rdata128
);

  // CONFIGURATION
  // A request takes every setting as it stood in the cycle before its U0.
  // Each setting is delayed to the stage that reads it: the base by one
  // register for U0, the shifts, bin width and decay by two for U1, and the
  // narrowband margin, persistence and increment by two here and one more
  // below for U2. The first register also puts each path's start beside the
  // bank.
  logic [2:0]         cfg_k_fast;
  logic [3:0]         cfg_k_slow;
  logic [9:0]         cfg_hist_base;
  logic [2:0]         cfg_hist_step;
  logic [3:0]         cfg_hist_decay;
  logic [2:0]         early_k_fast;
  logic [3:0]         early_k_slow;
  logic [2:0]         early_hist_step;
  logic [3:0]         early_hist_decay;
  logic [9:0]         early_nb_margin;
  logic [7:0]         early_nb_persist;
  logic [7:0]         early_hist_inc;
  logic [9:0]         cfg_nb_margin;
  logic [7:0]         cfg_nb_persist;
  logic [7:0]         cfg_hist_inc;

  always_ff @(posedge clk) begin
    early_k_fast <= k_fast;
    early_k_slow <= k_slow;
    early_hist_step <= hist_step;
    early_hist_decay <= hist_decay;
    early_nb_margin <= nb_margin;
    early_nb_persist <= nb_persist;
    early_hist_inc <= hist_inc;
    cfg_hist_base <= hist_base;
    cfg_k_fast <= early_k_fast;
    cfg_k_slow <= early_k_slow;
    cfg_hist_step <= early_hist_step;
    cfg_hist_decay <= early_hist_decay;
    cfg_nb_margin <= early_nb_margin;
    cfg_nb_persist <= early_nb_persist;
    cfg_hist_inc <= early_hist_inc;
  end

  // PIPELINE STATE
  logic               sweep_active;
  logic [7:0]         sweep_addr;

  logic               u1_valid;                    // read issued in the cycle before
  logic               u1_update;
  logic               u1_type;
  logic [7:0]         u1_addr;
  logic [9:0]         u1_code;
  logic [10:0]        u1_bin_offset;               // code less HIST_BASE
  logic [1:0]         u1_carrier;
  logic [8:0]         u1_prb;
  logic [3:0]         u1_symbol;

  logic               u2s_valid;                   // request in U2
  logic               u2s_update;
  logic [7:0]         u2s_addr;

  logic               u2_valid;                    // result register
  logic               u2_update;
  logic [7:0]         u2_addr;
  avg_record_t        u2_avg;
  hist_record_t       u2_hist;

  logic               wbuf_valid;
  logic [7:0]         wbuf_addr;
  avg_record_t        wbuf_avg;
  hist_record_t       wbuf_hist;

  avg_record_t        last_avg;                    // data of the write made in the cycle before
  hist_record_t       last_hist;

  // PORT SCHEDULE
  // Reads win the single port. A result that cannot be written goes to the
  // write buffer, and a full buffer with a new result blocks U0 for a cycle.
  logic               u2_pending;
  logic               stall;
  logic               accept_base;
  logic               upd_accept;
  logic               rd_accept;
  logic               read;
  logic               write_wbuf;
  logic               write_u2;
  logic               write;
  logic               wbuf_load;
  logic [7:0]         request_addr;
  logic [7:0]         write_addr;

  assign u2_pending = u2_valid & u2_update;
  assign stall = wbuf_valid & u2_pending;
  assign accept_base = ~sweep_active & ~bist_select & ~stall;
  assign upd_ready = accept_base;
  assign rd_ready = accept_base & ~upd_valid;
  assign upd_accept = upd_valid & accept_base;
  assign rd_accept = rd_valid & rd_ready;
  assign read = upd_accept | rd_accept;
  assign write_wbuf = wbuf_valid & ~read;
  assign write_u2 = u2_pending & ~wbuf_valid & ~read;
  assign write = sweep_active | write_wbuf | write_u2;
  assign wbuf_load = u2_pending & (read | wbuf_valid);

  assign request_addr = upd_valid ? upd_addr : rd_addr;

  always_comb begin
    if (sweep_active) begin
      write_addr = sweep_addr;
    end else if (wbuf_valid) begin
      write_addr = wbuf_addr;
    end else begin
      write_addr = u2_addr;
    end
  end

  // MACROS
  // The sweep writes zeros because neither data select is on while it runs.
  logic               ram_ce;
  logic               ram_we;
  logic [7:0]         ram_addr;
  logic               data_from_wbuf;
  logic               data_from_u2;
  logic [63:0]        ram_wdata64;
  logic [127:0]       ram_wdata128;
  logic [63:0]        ram_rdata64;
  logic [127:0]       ram_rdata128;

  assign ram_ce = read | write;
  assign ram_we = write;
  assign ram_addr = write ? write_addr : request_addr;
  assign data_from_wbuf = wbuf_valid & ~sweep_active;
  assign data_from_u2 = ~wbuf_valid & ~sweep_active;
  assign ram_wdata64 = ({64{data_from_wbuf}} & wbuf_avg) | ({64{data_from_u2}} & u2_avg);
  assign ram_wdata128 = ({128{data_from_wbuf}} & wbuf_hist) | ({128{data_from_u2}} & u2_hist);

  ise_sram_256x64 u_ram64 (
    .clk         (clk),
    .ce          (ram_ce),
    .we          (ram_we),
    .addr        (ram_addr),
    .wdata       (ram_wdata64),
    .rdata       (ram_rdata64),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata64)
  );

  ise_sram_256x128 u_ram128 (
    .clk         (clk),
    .ce          (ram_ce),
    .we          (ram_we),
    .addr        (ram_addr),
    .wdata       (ram_wdata128),
    .rdata       (ram_rdata128),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata128)
  );

  assign bist_rdata64 = ram_rdata64;
  assign bist_rdata128 = ram_rdata128;

  // ZERO SWEEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_addr <= 8'd0;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'hff) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_done = ~sweep_active;

  // U0 TO U1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u1_valid <= 1'b0;
      u1_update <= 1'b0;
    end else begin
      u1_valid <= read;
      u1_update <= upd_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      u1_addr <= request_addr;
      u1_type <= upd_type;
      u1_code <= upd_code;
      u1_bin_offset <= {1'b0, upd_code} - {1'b0, cfg_hist_base};
      u1_carrier <= upd_carrier;
      u1_prb <= upd_prb;
      u1_symbol <= upd_symbol;
    end
  end

  // U1 FORWARDING COMPARES
  // Each compare looks at the state that u2, the write buffer and last_write
  // take at the coming edge, so that U2 selects from registered flags alone.
  logic               match_u2s;
  logic               match_u2;
  logic               match_wbuf;
  logic               next_wbuf_match;
  logic               next_last_match;
  logic               pick_u2_d;
  logic               pick_wbuf_d;
  logic               pick_last_d;
  logic               pick_ram_d;

  assign match_u2s = u2s_valid & (u2s_addr == u1_addr);
  assign match_u2 = u2_pending & (u2_addr == u1_addr);
  assign match_wbuf = wbuf_valid & (wbuf_addr == u1_addr);
  assign next_wbuf_match = wbuf_load ? match_u2 : (match_wbuf & ~write_wbuf);
  assign next_last_match = (write_wbuf & match_wbuf) | (write_u2 & match_u2);
  assign pick_u2_d = match_u2s;
  assign pick_wbuf_d = ~match_u2s & next_wbuf_match;
  assign pick_last_d = ~match_u2s & ~next_wbuf_match & next_last_match;
  assign pick_ram_d = ~match_u2s & ~next_wbuf_match & ~next_last_match;

  // U1 INPUT AND CONFIGURATION
  // Each average update A + ((X + 2^(k-1) - A) >>> k) is split into
  // A - (A >> k) + (X' >> k) - borrow, where X' = X + 2^(k-1) and the borrow
  // is (X' mod 2^k) < (A mod 2^k). Both parts of X' are formed here, so U2
  // has a single carry-propagate add after the forwarding select.
  logic [6:0]         fast_mask_d;
  logic [14:0]        slow_mask_d;
  logic [6:0]         fast_half;
  logic [14:0]        slow_half;
  logic [11:0]        fast_target_d;
  logic [15:0]        slow_target_d;
  logic               fast_round_up;
  logic               slow_round_up;
  logic [11:0]        fast_round_high;
  logic [15:0]        slow_round_high;
  logic [9:0]         bin_scaled;
  logic [3:0]         bin_index;
  logic [15:0]        bin_select_d;
  logic               type0_d;
  logic               type1_d;
  logic [3:0]         decay_shift_d;

  // X' = X + 2^(k-1), so X' >> k is X >> k rounded up on bit k-1, and the
  // low k bits of X' are those of X with bit k-1 inverted.
  assign fast_mask_d = (7'd1 << cfg_k_fast) - 7'd1;
  assign slow_mask_d = (15'd1 << cfg_k_slow) - 15'd1;
  assign fast_half = (cfg_k_fast == 3'd0) ? 7'd0 : 7'd1 << (cfg_k_fast - 3'd1);
  assign slow_half = (cfg_k_slow == 4'd0) ? 15'd0 : 15'd1 << (cfg_k_slow - 4'd1);
  assign fast_target_d = {u1_code, 2'b00};
  assign slow_target_d = {u1_code, 6'b000000};
  assign fast_round_up = |(fast_target_d[6:0] & fast_half);
  assign slow_round_up = |(slow_target_d[14:0] & slow_half);
  assign fast_round_high = (fast_target_d >> cfg_k_fast) + {11'd0, fast_round_up};
  assign slow_round_high = (slow_target_d >> cfg_k_slow) + {15'd0, slow_round_up};

  assign bin_scaled = u1_bin_offset[9:0] >> cfg_hist_step;

  always_comb begin
    if (u1_bin_offset[10]) begin
      bin_index = 4'd0;
    end else if (bin_scaled > 10'd15) begin
      bin_index = 4'd15;
    end else begin
      bin_index = bin_scaled[3:0];
    end
  end

  assign type0_d = u1_update & ~u1_type;
  assign type1_d = u1_update & u1_type;
  assign bin_select_d = type0_d ? (16'd1 << bin_index) : 16'd0;

  // A decay shift of 8 leaves every bin unchanged, which covers HIST_DECAY 0,
  // shifts of 8 and more, and every request that is not a type 0 update.
  always_comb begin
    if (!type0_d || cfg_hist_decay == 4'd0 || cfg_hist_decay[3]) begin
      decay_shift_d = 4'd8;
    end else begin
      decay_shift_d = cfg_hist_decay;
    end
  end

  // U1 TO U2
  // One copy of each select per field group, to keep the fan-out inside the
  // loop low: fields 0 to 4 of the average record, then four quarters of the
  // histogram.
  logic [8:0]         pick_u2;
  logic [8:0]         pick_wbuf;
  logic [8:0]         pick_last;
  logic [8:0]         pick_ram;
  logic               type0;
  logic               type1;
  logic [9:0]         code;
  logic [11:0]        fast_high;
  logic [6:0]         fast_low;
  logic [15:0]        slow_high;
  logic [14:0]        slow_low;
  logic [15:0]        bin_select;
  logic [3:0]         decay_shift;
  logic [1:0]         u2s_carrier;
  logic [8:0]         u2s_prb;
  logic [3:0]         u2s_symbol;
  avg_record_t        ram_avg;
  hist_record_t       ram_hist;

  logic [7:0]         fast_shift [2];              // one-hot K_FAST, a copy for each field
  logic [15:0]        slow_shift [2];              // one-hot K_SLOW, a copy for each field
  logic [6:0]         fast_mask;
  logic [14:0]        slow_mask;
  logic               fast_direct;
  logic               slow_direct;
  logic [9:0]         margin;
  logic [7:0]         persist_before;
  logic               persist_enabled;
  logic [7:0]         increment;

  logic               read_clk;

  ise_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (u1_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u2s_valid <= 1'b0;
      u2s_update <= 1'b0;
      pick_u2 <= '0;
      pick_wbuf <= '0;
      pick_last <= '0;
      pick_ram <= '0;
      type0 <= 1'b0;
      type1 <= 1'b0;
    end else begin
      u2s_valid <= u1_valid;
      u2s_update <= u1_update;
      pick_u2 <= {9{u1_valid & pick_u2_d}};
      pick_wbuf <= {9{u1_valid & pick_wbuf_d}};
      pick_last <= {9{u1_valid & pick_last_d}};
      pick_ram <= {9{u1_valid & pick_ram_d}};
      type0 <= type0_d;
      type1 <= type1_d;
    end
  end

  always_ff @(posedge read_clk) begin
    u2s_addr <= u1_addr;
    code <= u1_code;
    fast_high <= fast_round_high;
    fast_low <= (fast_target_d[6:0] & fast_mask_d) ^ fast_half;
    slow_high <= slow_round_high;
    slow_low <= (slow_target_d[14:0] & slow_mask_d) ^ slow_half;
    bin_select <= bin_select_d;
    decay_shift <= decay_shift_d;
    u2s_carrier <= u1_carrier;
    u2s_prb <= u1_prb;
    u2s_symbol <= u1_symbol;
    ram_avg <= ram_rdata64;
    ram_hist <= ram_rdata128;
  end

  // Configuration is registered every cycle, so that U2 sees no decode.
  always_ff @(posedge clk) begin
    fast_shift[0] <= 8'd1 << cfg_k_fast;
    fast_shift[1] <= 8'd1 << cfg_k_fast;
    slow_shift[0] <= 16'd1 << cfg_k_slow;
    slow_shift[1] <= 16'd1 << cfg_k_slow;
    fast_mask <= fast_mask_d;
    slow_mask <= slow_mask_d;
    fast_direct <= cfg_k_fast == 3'd0;
    slow_direct <= cfg_k_slow == 4'd0;
    margin <= cfg_nb_margin;
    persist_before <= cfg_nb_persist - 8'd1;
    persist_enabled <= cfg_nb_persist != 8'd0;
    increment <= cfg_hist_inc;
  end

  // U2 FORWARDING SELECT
  avg_record_t        old_avg;
  hist_record_t       old_hist;

  function automatic logic [31:0] pick_field(
    input logic [3:0]  pick,
    input logic [31:0] from_u2,
    input logic [31:0] from_wbuf,
    input logic [31:0] from_last,
    input logic [31:0] from_ram
  );
    pick_field = ({32{pick[0]}} & from_u2) | ({32{pick[1]}} & from_wbuf) | ({32{pick[2]}} & from_last) | ({32{pick[3]}} & from_ram);
  endfunction

  logic [3:0]         pick_group [9];

  for (genvar group = 0; group < 9; group++) begin : g_pick
    assign pick_group[group] = {pick_ram[group], pick_last[group], pick_wbuf[group], pick_u2[group]};
  end

  assign old_avg.fast_power = 12'(pick_field(pick_group[0], 32'(u2_avg.fast_power), 32'(wbuf_avg.fast_power), 32'(last_avg.fast_power), 32'(ram_avg.fast_power)));
  assign old_avg.fast_residual = 12'(pick_field(pick_group[1], 32'(u2_avg.fast_residual), 32'(wbuf_avg.fast_residual), 32'(last_avg.fast_residual), 32'(ram_avg.fast_residual)));
  assign old_avg.slow_power = 16'(pick_field(pick_group[2], 32'(u2_avg.slow_power), 32'(wbuf_avg.slow_power), 32'(last_avg.slow_power), 32'(ram_avg.slow_power)));
  assign old_avg.slow_residual = 16'(pick_field(pick_group[3], 32'(u2_avg.slow_residual), 32'(wbuf_avg.slow_residual), 32'(last_avg.slow_residual), 32'(ram_avg.slow_residual)));
  assign old_avg.persistence = 8'(pick_field(pick_group[4], 32'(u2_avg.persistence), 32'(wbuf_avg.persistence), 32'(last_avg.persistence), 32'(ram_avg.persistence)));

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_pick_hist
    assign old_hist[4*quarter+3:4*quarter] = pick_field(pick_group[5+quarter], u2_hist[4*quarter+3:4*quarter], wbuf_hist[4*quarter+3:4*quarter], last_hist[4*quarter+3:4*quarter], ram_hist[4*quarter+3:4*quarter]);
  end

  // U2 AVERAGES
  function automatic logic [15:0] average_step(
    input logic [15:0] average,
    input logic [15:0] target_high,
    input logic [14:0] target_low,
    input logic [15:0] shift,
    input logic [14:0] low_mask
  );
    logic [15:0] average_high;
    logic        borrow;
    average_high = 16'd0;
    for (int amount = 0; amount < 16; amount++) begin
      average_high = average_high | ({16{shift[amount]}} & (average >> amount));
    end
    borrow = target_low < (average[14:0] & low_mask);
    average_step = average + ~average_high + target_high + {15'd0, ~borrow};
  endfunction

  logic [11:0]        fast_power_step;
  logic [11:0]        fast_residual_step;
  logic [15:0]        slow_power_step;
  logic [15:0]        slow_residual_step;
  logic [11:0]        fast_target;
  logic [15:0]        slow_target;
  logic [11:0]        new_fast_power;
  logic [11:0]        new_fast_residual;
  logic [15:0]        new_slow_power;
  logic [15:0]        new_slow_residual;

  assign fast_target = {code, 2'b00};
  assign slow_target = {code, 6'b000000};

  assign fast_power_step = 12'(average_step({4'd0, old_avg.fast_power}, {4'd0, fast_high}, {8'd0, fast_low}, {8'd0, fast_shift[0]}, {8'd0, fast_mask}));
  assign fast_residual_step = 12'(average_step({4'd0, old_avg.fast_residual}, {4'd0, fast_high}, {8'd0, fast_low}, {8'd0, fast_shift[1]}, {8'd0, fast_mask}));
  assign slow_power_step = average_step(old_avg.slow_power, slow_high, slow_low, slow_shift[0], slow_mask);
  assign slow_residual_step = average_step(old_avg.slow_residual, slow_high, slow_low, slow_shift[1], slow_mask);

  always_comb begin
    if (!type0) begin
      new_fast_power = old_avg.fast_power;
    end else if (fast_direct || old_avg.fast_power == 12'd0) begin
      new_fast_power = fast_target;
    end else begin
      new_fast_power = fast_power_step;
    end
  end

  always_comb begin
    if (!type0) begin
      new_slow_power = old_avg.slow_power;
    end else if (slow_direct || old_avg.slow_power == 16'd0) begin
      new_slow_power = slow_target;
    end else begin
      new_slow_power = slow_power_step;
    end
  end

  always_comb begin
    if (!type1) begin
      new_fast_residual = old_avg.fast_residual;
    end else if (fast_direct || old_avg.fast_residual == 12'd0) begin
      new_fast_residual = fast_target;
    end else begin
      new_fast_residual = fast_residual_step;
    end
  end

  always_comb begin
    if (!type1) begin
      new_slow_residual = old_avg.slow_residual;
    end else if (slow_direct || old_avg.slow_residual == 16'd0) begin
      new_slow_residual = slow_target;
    end else begin
      new_slow_residual = slow_residual_step;
    end
  end

  // U2 PERSISTENCE
  // The count compares the averages as they were before this update.
  logic               rising;
  logic               hit_now;
  logic [7:0]         new_persistence;

  assign rising = {1'b0, old_avg.fast_power[11:2]} > ({1'b0, old_avg.slow_power[15:6]} + {1'b0, margin});
  assign hit_now = type0 & rising & persist_enabled & (old_avg.persistence == persist_before);

  always_comb begin
    if (!type0) begin
      new_persistence = old_avg.persistence;
    end else if (!rising) begin
      new_persistence = 8'd0;
    end else if (old_avg.persistence == 8'hff) begin
      new_persistence = 8'hff;
    end else begin
      new_persistence = old_avg.persistence + 8'd1;
    end
  end

  avg_record_t        new_avg;

  assign new_avg = '{
    persistence: new_persistence,
    slow_residual: new_slow_residual,
    slow_power: new_slow_power,
    fast_residual: new_fast_residual,
    fast_power: new_fast_power
  };

  // U2 HISTOGRAM
  hist_record_t       new_hist;

  for (genvar bin = 0; bin < 16; bin++) begin : g_bin
    logic [8:0] level;
    assign level = {1'b0, old_hist[bin]} - {1'b0, old_hist[bin] >> decay_shift} + (bin_select[bin] ? {1'b0, increment} : 9'd0);
    assign new_hist[bin] = level[8] ? 8'hff : level[7:0];
  end

  // U2 RESULT
  // u2 loads in every cycle on a plain clock, to keep the loop through the
  // select and the update free of an enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u2_valid <= 1'b0;
      u2_update <= 1'b0;
      hit_valid <= 1'b0;
    end else begin
      u2_valid <= u2s_valid;
      u2_update <= u2s_update;
      hit_valid <= hit_now;
    end
  end

  always_ff @(posedge clk) begin
    u2_addr <= u2s_addr;
    u2_avg <= new_avg;
    u2_hist <= new_hist;
    hit_carrier <= u2s_carrier;
    hit_prb <= u2s_prb;
    hit_symbol <= u2s_symbol;
  end

  assign hit_power = u2_avg.fast_power[11:2];
  assign hit_persist = u2_avg.persistence;

  assign rd_result_valid = u2_valid & ~u2_update;
  assign rd_avg = u2_avg;
  assign rd_hist = u2_hist;

  // WRITE BUFFER
  logic               wbuf_clk;

  ise_clock_gate u_wbuf_gate (
    .clk         (clk),
    .enable      (wbuf_load),
    .test_enable (scan_en),
    .gated_clk   (wbuf_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbuf_valid <= 1'b0;
    end else begin
      wbuf_valid <= wbuf_load | (wbuf_valid & ~write_wbuf);
    end
  end

  always_ff @(posedge wbuf_clk) begin
    wbuf_addr <= u2_addr;
    wbuf_avg <= u2_avg;
    wbuf_hist <= u2_hist;
  end

  // LAST WRITE
  // Only the data is kept. Its address compare is made in U1 against the
  // write of the same cycle, so the address needs no register.
  logic               last_clk;

  ise_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_avg <= ram_wdata64;
    last_hist <= ram_wdata128;
  end

  // STATUS
  assign idle = ~sweep_active & ~u1_valid & ~u2s_valid & ~u2_pending & ~wbuf_valid;

  // ASSERTIONS
`ifndef SYNTHESIS
`include "ise_reset_seen.svh"

  a_one_source : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $onehot0({pick_u2[0], pick_wbuf[0], pick_last[0], pick_ram[0]}));
  a_source_when_valid : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) u2s_valid == (pick_u2[0] | pick_wbuf[0] | pick_last[0] | pick_ram[0]));
  a_port_single : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(read && write));
  a_wbuf_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(wbuf_load && wbuf_valid && !write_wbuf));
  a_result_kept : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) u2_pending |-> (write_u2 || wbuf_load));
  a_no_request_in_sweep : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) sweep_active |-> !(u1_valid || u2s_valid || u2_valid || wbuf_valid));
  a_bist_quiet : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) bist_select |-> !(ram_ce || u1_valid || u2s_valid || u2_pending || wbuf_valid));
  // The read latency is judged only once the three cycles looked back on lie
  // after the reset.
  a_read_latency : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    {$past(rst_n, 1), $past(rst_n, 2), $past(rst_n, 3)} === 3'b111 |-> rd_result_valid == $past(rd_accept, 3));
  a_update_first : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(upd_accept && rd_accept));
`endif

endmodule
