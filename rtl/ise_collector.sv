// Site-wide ducting detector and narrowband hit merge table.
module ise_collector (
  input  logic        clk,
  input  logic        rst_n,

  // CONFIGURATION
  input  logic        duct_enable,
  input  logic        merge_enable,
  input  logic [15:0] duct_slope,
  input  logic [3:0]  duct_min_cells,
  input  logic [7:0]  age_limit,
  input  logic [15:0] age_period,

  // EVENTS FROM THE HUBS
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic [47:0] evt_data,
  input  logic [2:0]  evt_cell,

  // COLLECTOR WORDS
  output logic        word_valid,
  input  logic        word_ready,
  output logic [2:0]  word_kind,
  output logic [50:0] word_data,

  // STATUS
  output logic        ducting_pulse,
  output logic        merged_pulse,
  output logic [6:0]  merge_count
);

  localparam int ENTRIES = 64;
  localparam int FIFO_DEPTH = 4;

  localparam logic [2:0] KIND_HIT = 3'd2;
  localparam logic [2:0] KIND_DUCTING = 3'd3;
  localparam logic [2:0] KIND_SLOPE = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    UPDATE,
    SEARCH,
    AGEING
  } state_t;

  function automatic logic [5:0] encode(input logic [ENTRIES-1:0] onehot);
    encode = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (onehot[index]) begin
        encode = encode | 6'(index);
      end
    end
  endfunction

  function automatic logic [5:0] lowest_set(input logic [ENTRIES-1:0] bits);
    lowest_set = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (bits[index]) begin
        lowest_set = 6'(index);
      end
    end
  endfunction

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    count_ones = '0;
    for (int index = 0; index < 8; index++) begin
      count_ones = count_ones + 4'(bits[index]);
    end
  endfunction

  function automatic logic single_one(input logic [7:0] bits);
    single_one = (bits != 8'd0) && ((bits & (bits - 8'd1)) == 8'd0);
  endfunction

  // EVENT REGISTER
  // Bits [12:0] of both event kinds are 0 and are not kept.
  state_t       state;
  logic [47:13] event_data;
  logic [2:0]   event_cell;
  logic         accept;
  logic         event_hit;
  logic         event_slope;
  logic [1:0]   event_carrier;
  logic [8:0]   event_prb;
  logic [7:0]   cell_bit;
  logic         unused_event_bits;

  assign unused_event_bits = ^evt_data[12:0];
  assign accept = evt_valid && evt_ready;
  assign event_hit = event_data[47:46] == 2'd0;
  assign event_slope = event_data[47:46] == 2'd1;
  assign event_carrier = event_data[45:44];
  assign event_prb = event_data[43:35];
  assign cell_bit = 8'd1 << event_cell;

  always_ff @(posedge clk) begin
    if (accept) begin
      event_data <= evt_data[47:13];
      event_cell <= evt_cell;
    end
  end

  // MERGE TABLE
  logic [ENTRIES-1:0] entry_valid;
  logic [1:0]         entry_carrier [ENTRIES];
  logic [8:0]         entry_prb [ENTRIES];
  logic [7:0]         entry_mask [ENTRIES];
  logic [7:0]         entry_age [ENTRIES];

  // LOOKUP
  // Compares, the matched mask, the lowest free entry and the ducting
  // decision are registered here, so that the update stage has none of them
  // in its path.
  logic [ENTRIES-1:0] match;
  logic [7:0]         match_mask;
  logic [7:0]         duct_mask [3];
  logic [7:0]         duct_old_mask;
  logic               slope_high;
  logic               match_any_q;
  logic [5:0]         match_index_q;
  logic [7:0]         match_mask_q;
  logic               free_any_q;
  logic [5:0]         free_index_q;
  logic [7:0]         duct_mask_q;
  logic [3:0]         duct_count_q;
  logic               ducting_q;
  logic               ducting_end_q;

  always_comb begin
    match_mask = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      match[index] = entry_valid[index]
                   && entry_carrier[index] == event_carrier
                   && entry_prb[index] == event_prb;
      if (match[index]) begin
        match_mask = match_mask | entry_mask[index];
      end
    end
  end

  always_comb begin
    case (event_carrier)
      2'd0:    duct_old_mask = duct_mask[0];
      2'd1:    duct_old_mask = duct_mask[1];
      2'd2:    duct_old_mask = duct_mask[2];
      default: duct_old_mask = 8'd0;
    endcase
  end

  assign slope_high = $signed(event_data[39:24]) >= $signed(duct_slope);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_any_q <= 1'b0;
      free_any_q <= 1'b0;
      ducting_q <= 1'b0;
    end else if (state == LOOKUP) begin
      match_any_q <= |match;
      free_any_q <= !(&entry_valid);
      ducting_q <= event_carrier != 2'd3
                && slope_high
                && (duct_old_mask & cell_bit) == 8'd0
                && count_ones(duct_old_mask | cell_bit) == duct_min_cells;
    end
  end

  // A fall from DUCT_MIN_CELLS ends ducting. The flag is loaded in every
  // cycle, since only the update of a slope event reads it, and that update
  // always follows its look-up directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ducting_end_q <= 1'b0;
    end else begin
      ducting_end_q <= event_carrier != 2'd3
                    && !slope_high
                    && (duct_old_mask & cell_bit) != 8'd0
                    && count_ones(duct_old_mask | cell_bit) == duct_min_cells;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOOKUP) begin
      match_index_q <= encode(match);
      match_mask_q <= match_mask;
      free_index_q <= lowest_set(~entry_valid);
      if (slope_high) begin
        duct_mask_q <= duct_old_mask | cell_bit;
        duct_count_q <= count_ones(duct_old_mask | cell_bit);
      end else begin
        duct_mask_q <= duct_old_mask & ~cell_bit;
        duct_count_q <= count_ones(duct_old_mask & ~cell_bit);
      end
    end
  end

  // OLDEST ENTRY
  // A miss on a full table takes the oldest entry, the lowest index among
  // equal ages. It is found bit by bit from the top bit of the age in eight
  // cycles, while the table holds still, and its index is registered in a
  // ninth.
  logic [ENTRIES-1:0] candidates;
  logic [ENTRIES-1:0] age_slice;
  logic [3:0]         search_step;
  logic [2:0]         search_bit;
  logic [5:0]         victim_index;
  logic               victim_found;
  logic               victim_needed;

  assign search_bit = ~search_step[2:0];

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      age_slice[index] = entry_age[index][search_bit];
    end
  end

  always_ff @(posedge clk) begin
    if (state == UPDATE) begin
      candidates <= '1;
      search_step <= 4'd0;
    end else if (state == SEARCH) begin
      if (search_step[3]) begin
        victim_index <= lowest_set(candidates);
      end else if ((candidates & age_slice) != '0) begin
        candidates <= candidates & age_slice;
      end
      search_step <= search_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_found <= 1'b0;
    end else if (state == SEARCH && search_step[3]) begin
      victim_found <= 1'b1;
    end else if (state != SEARCH && state != UPDATE) begin
      victim_found <= 1'b0;
    end
  end

  // AGEING
  // A tick ages the table one entry a cycle, between events, so that no
  // table change falls between a look-up and its update.
  logic [9:0]  prescale;
  logic [15:0] period_count;
  logic        tick_pending;
  logic        ageing_start;
  logic [5:0]  walk_index;
  logic [7:0]  walk_age;
  logic [7:0]  walk_aged;
  logic        walk_free;

  assign ageing_start = state == IDLE && tick_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
      period_count <= '0;
      tick_pending <= 1'b0;
    end else begin
      prescale <= prescale + 10'd1;
      if (prescale == 10'd1023) begin
        if (age_period == 16'd0) begin
          period_count <= '0;
        end else if (period_count + 16'd1 >= age_period) begin
          period_count <= '0;
          if (merge_enable) begin
            tick_pending <= 1'b1;
          end
        end else begin
          period_count <= period_count + 16'd1;
        end
      end
      if (ageing_start) begin
        tick_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_index <= '0;
    end else if (state == AGEING) begin
      walk_index <= walk_index + 6'd1;
    end
  end

  // An age saturates at 255, and the entry is freed once its age exceeds
  // AGE_LIMIT, which for a limit of 255 is never.
  assign walk_age = entry_age[walk_index];
  assign walk_aged = (walk_age == 8'd255) ? walk_age : walk_age + 8'd1;
  assign walk_free = walk_age >= age_limit && age_limit != 8'd255;

  // UPDATE
  logic        update_done;
  logic        merge_write;
  logic [5:0]  entry_index;
  logic [7:0]  merged_mask;
  logic [53:0] hit_word;
  logic [53:0] slope_word;
  logic [53:0] ducting_word;
  logic [1:0]  push_count;
  logic [53:0] push_first;

  assign victim_needed = event_hit && merge_enable && !match_any_q && !free_any_q;
  assign update_done = state == UPDATE && (!victim_needed || victim_found);
  assign merge_write = update_done && event_hit && merge_enable;

  always_comb begin
    if (match_any_q) begin
      entry_index = match_index_q;
    end else if (free_any_q) begin
      entry_index = free_index_q;
    end else begin
      entry_index = victim_index;
    end
  end

  assign merged_mask = (match_any_q ? match_mask_q : 8'd0) | cell_bit;

  assign hit_word = {KIND_HIT,
                     !match_any_q,
                     entry_index,
                     merged_mask,
                     event_data[20:13],
                     event_data[30:21],
                     event_data[34:31],
                     event_prb,
                     event_carrier,
                     event_cell};

  assign slope_word = {KIND_SLOPE,
                       16'd0,
                       event_data[23:14],
                       event_data[39:24],
                       event_data[43:40],
                       event_carrier,
                       event_cell};

  assign ducting_word = {KIND_DUCTING,
                         36'd0,
                         ducting_end_q,
                         duct_count_q,
                         duct_mask_q,
                         event_carrier};

  always_comb begin
    push_count = 2'd0;
    push_first = hit_word;
    if (merge_write) begin
      push_count = 2'd1;
    end
    if (update_done && event_slope && duct_enable) begin
      push_first = slope_word;
      push_count = (ducting_q || ducting_end_q) ? 2'd2 : 2'd1;
    end
  end

  // TABLE WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (merge_write) begin
      entry_valid[entry_index] <= 1'b1;
    end else if (state == AGEING && walk_free) begin
      entry_valid[walk_index] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_write) begin
      entry_carrier[entry_index] <= event_carrier;
      entry_prb[entry_index] <= event_prb;
      entry_mask[entry_index] <= merged_mask;
      entry_age[entry_index] <= 8'd0;
    end else if (state == AGEING) begin
      entry_age[walk_index] <= walk_aged;
    end
  end

  // DUCTING MASKS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int carrier = 0; carrier < 3; carrier++) begin
        duct_mask[carrier] <= '0;
      end
    end else if (update_done && event_slope && duct_enable) begin
      for (int carrier = 0; carrier < 3; carrier++) begin
        if (event_carrier == 2'(carrier)) begin
          duct_mask[carrier] <= duct_mask_q;
        end
      end
    end
  end

  // CONTROL
  // The word queue must have room for both words of the event in update
  // when an event is accepted, so that an update never waits for the report.
  logic [2:0] fifo_count;

  always_comb begin
    evt_ready = 1'b0;
    if (!tick_pending) begin
      if (state == IDLE) begin
        evt_ready = fifo_count <= 3'd2;
      end else if (update_done) begin
        evt_ready = fifo_count + 3'(push_count) <= 3'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (ageing_start) begin
            state <= merge_enable ? AGEING : IDLE;
          end else if (accept) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          state <= UPDATE;
        end
        UPDATE: begin
          if (accept) begin
            state <= LOOKUP;
          end else if (update_done) begin
            state <= IDLE;
          end else begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (search_step[3]) begin
            state <= UPDATE;
          end
        end
        AGEING: begin
          if (walk_index == 6'd63) begin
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
    if (!rst_n) begin
      ducting_pulse <= 1'b0;
      merged_pulse <= 1'b0;
    end else begin
      ducting_pulse <= update_done && event_slope && duct_enable && ducting_q;
      merged_pulse <= merge_write && match_any_q && (match_mask_q & cell_bit) == 8'd0
                   && single_one(match_mask_q);
    end
  end

  // WORD QUEUE
  logic [53:0] fifo_word [FIFO_DEPTH];
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_write;
  logic        fifo_pop;

  assign word_valid = fifo_count != 3'd0;
  assign {word_kind, word_data} = fifo_word[fifo_read];
  assign fifo_pop = word_valid && word_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_read <= '0;
      fifo_write <= '0;
    end else begin
      fifo_count <= fifo_count + 3'(push_count) - 3'(fifo_pop);
      fifo_write <= fifo_write + push_count;
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_count != 2'd0) begin
      fifo_word[fifo_write] <= push_first;
    end
    if (push_count == 2'd2) begin
      fifo_word[fifo_write + 2'd1] <= ducting_word;
    end
  end

  // MERGE COUNT
  logic [3:0] octet_count [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_count <= '0;
      for (int octet = 0; octet < 8; octet++) begin
        octet_count[octet] <= '0;
      end
    end else begin
      for (int octet = 0; octet < 8; octet++) begin
        octet_count[octet] <= count_ones(entry_valid[8*octet +: 8]);
      end
      merge_count <= 7'(octet_count[0]) + 7'(octet_count[1]) + 7'(octet_count[2])
                   + 7'(octet_count[3]) + 7'(octet_count[4]) + 7'(octet_count[5])
                   + 7'(octet_count[6]) + 7'(octet_count[7]);
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
`include "ise_reset_seen.svh"

  // A check skips the cycles before the first reset, in which its signals
  // are still unknown.
  a_single_match : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || $isunknown(entry_valid)) state == LOOKUP |-> $onehot0(match));
  a_queue_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || $isunknown(fifo_count)) fifo_count <= 3'(FIFO_DEPTH));
  a_slope_update : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || $isunknown(state)) state == UPDATE && event_slope |-> $past(state) == LOOKUP);
`endif

endmodule
