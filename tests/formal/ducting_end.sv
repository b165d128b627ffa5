// Formal harness showing that the collector's ducting end flag, loaded in every cycle, holds the look-up's value wherever a word reads it.
module ducting_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        duct_enable,
  input  logic        merge_enable,
  input  logic [15:0] duct_slope,
  input  logic [3:0]  duct_min_cells,
  input  logic [7:0]  age_limit,
  input  logic [15:0] age_period,
  input  logic        evt_valid,
  input  logic [47:0] evt_data,
  input  logic [2:0]  evt_cell,
  input  logic        word_ready
);

  // COLLECTOR
  logic        evt_ready;
  logic        word_valid;
  logic [2:0]  word_kind;
  logic [50:0] word_data;

  ise_collector u_collector (
    .clk            (clk),
    .rst_n          (rst_n),
    .duct_enable    (duct_enable),
    .merge_enable   (merge_enable),
    .duct_slope     (duct_slope),
    .duct_min_cells (duct_min_cells),
    .age_limit      (age_limit),
    .age_period     (age_period),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data),
    .evt_cell       (evt_cell),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_kind      (word_kind),
    .word_data      (word_data),
    .ducting_pulse  (),
    .merged_pulse   (),
    .merge_count    ()
  );

  // FLAG AS THE LOOK-UP LEFT IT
  // In the cycle after a look-up the flag holds the condition of that
  // look-up. The claim is that a word reads that same value.
  localparam logic [2:0] LOOKUP = 3'd1;  // state codes of the collector
  localparam logic [2:0] SEARCH = 3'd3;
  localparam logic [2:0] AGEING = 3'd4;

  logic [2:0] state_before;
  logic [2:0] state_two_before;
  logic       flag_after_lookup;
  logic       flag_expected;
  logic       slope_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_before <= '0;
      state_two_before <= '0;
      flag_after_lookup <= 1'b0;
    end else begin
      state_before <= u_collector.state;
      state_two_before <= state_before;
      if (state_before == LOOKUP) begin
        flag_after_lookup <= u_collector.ducting_end_q;
      end
    end
  end

  assign flag_expected = (state_before == LOOKUP) ? u_collector.ducting_end_q : flag_after_lookup;

`ifdef EVERY_CYCLE
  assign slope_read = 1'b1;
`else
  assign slope_read = u_collector.update_done && u_collector.event_slope && duct_enable;
`endif

  // START IN RESET
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // PROPERTIES
  // The claim is checked where the flag can reach a word: the update of a
  // slope event with DUCT_ENABLE set. The invariants keep the state code
  // legal and hold a hit in the event register through the victim search.
  always_comb begin
    if (!first_cycle) begin
      a_flag_read : assert (!slope_read || (u_collector.ducting_end_q == flag_expected));
      a_word_count : assert (!(u_collector.push_count == 2'd2 && !slope_read));
      a_state_legal : assert (u_collector.state <= AGEING);
      a_search_hit : assert (u_collector.state != SEARCH || u_collector.event_hit);
    end
  end

  // REACHED STATES
  always_comb begin
    if (!first_cycle) begin
      c_end_word : cover (slope_read && u_collector.ducting_end_q && u_collector.push_count == 2'd2);
      c_back_to_back : cover (slope_read && u_collector.ducting_end_q && state_before == LOOKUP && state_two_before == 3'd2);
    end
  end

endmodule
