// RE port register slice, drop filter and dispatch of streams to the power lanes in turn.
module ise_ingress
  import ise_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               re_valid,
  output logic               re_ready,
  input  logic [191:0]       re_data,
  input  logic [1:0]         re_carrier,
  input  logic [3:0]         re_symbol,
  input  logic [8:0]         re_prb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]         re_stream,           // beats pair in arrival order, so the stream is not read
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]         re_type,
  input  logic               re_last,

  input  logic               enable,
  input  logic               accept,

  output logic [LANES-1:0]   lane_valid,
  input  logic [LANES-1:0]   lane_ready,
  output logic [191:0]       lane_data,
  output logic               lane_first,
  output logic               lane_single,
  output logic [1:0]         lane_carrier,
  output logic [3:0]         lane_symbol,
  output logic [8:0]         lane_prb,
  output logic               lane_type,
  output logic               lane_last,

  output logic               beat_inc,
  output logic               drop_inc
);

  localparam int BEAT_WIDTH = 192 + 2 + 4 + 9 + 2 + 1;
  localparam int LANE_INDEX_WIDTH = $clog2(LANES);

  // PORT REGISTER SLICE
  // re_ready is a register. The skid entry takes the beat that arrives in the
  // cycle after the head stops, so ready falls one cycle late without a loss.
  logic                      head_valid;
  logic [BEAT_WIDTH-1:0]     head;
  logic                      skid_valid;
  logic [BEAT_WIDTH-1:0]     skid;
  logic [BEAT_WIDTH-1:0]     port_beat;
  logic                      port_fire;
  logic                      head_pop;
  logic                      head_load;
  logic                      skid_valid_next;

  assign port_beat = {re_data, re_carrier, re_symbol, re_prb, re_type, re_last};
  assign port_fire = re_valid & re_ready;
  assign head_load = ~head_valid | head_pop;
  assign skid_valid_next = head_load ? 1'b0 : (skid_valid | port_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      re_ready <= 1'b0;
      beat_inc <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | port_fire;
      end
      skid_valid <= skid_valid_next;
      re_ready <= accept & ~skid_valid_next;
      beat_inc <= port_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= skid_valid ? skid : port_beat;
    end
    if (!head_load && port_fire) begin
      skid <= port_beat;
    end
  end

  // DROP FILTER
  logic [191:0]              head_data;
  logic [1:0]                head_carrier;
  logic [3:0]                head_symbol;
  logic [8:0]                head_prb;
  logic [1:0]                head_type;
  logic                      head_last;
  logic                      head_drop;

  assign {head_data, head_carrier, head_symbol, head_prb, head_type, head_last} = head;
  assign head_drop = ~enable | head_type[1] | (head_carrier == 2'd3) | (head_prb > 9'(PRBS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_inc <= 1'b0;
    end else begin
      drop_inc <= head_valid & head_drop;
    end
  end

  // DISPATCH
  // Kept beats pair into streams within each PRB. Every beat of a PRB carries
  // the tags of its first kept beat, and streams go to the lanes in turn.
  logic                      prb_open;
  logic                      second_half;
  logic [LANE_INDEX_WIDTH-1:0] lane_index;
  logic [15:0]               prb_tags;
  logic                      dispatch;
  logic                      target_ready;

  assign target_ready = lane_ready[lane_index];
  assign dispatch = head_valid & ~head_drop & target_ready;
  assign head_pop = head_valid & (head_drop | target_ready);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_valid
    assign lane_valid[lane] = head_valid & ~head_drop & (lane_index == LANE_INDEX_WIDTH'(lane));
  end

  assign lane_data = head_data;
  assign lane_first = ~second_half;
  assign lane_single = ~second_half & head_last;
  assign lane_last = head_last;
  assign {lane_carrier, lane_symbol, lane_prb, lane_type} = prb_open ? prb_tags : {head_carrier, head_symbol, head_prb, head_type[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_open <= 1'b0;
      second_half <= 1'b0;
      lane_index <= '0;
    end else if (dispatch) begin
      prb_open <= ~head_last;
      second_half <= ~second_half & ~head_last;
      if (second_half || head_last) begin
        lane_index <= (lane_index == LANE_INDEX_WIDTH'(LANES - 1)) ? '0 : lane_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch && !prb_open) begin
      prb_tags <= {head_carrier, head_symbol, head_prb, head_type[0]};
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
`include "ise_reset_seen.svh"

  a_one_lane : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $onehot0(lane_valid));
  a_no_fire_when_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) port_fire |-> !skid_valid);
`endif

endmodule
