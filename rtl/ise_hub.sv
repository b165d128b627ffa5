// Column hub that merges two slices onto the spine buses and passes the control bus west.
module ise_hub #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // DUMP BUS FROM THE WEST
  input  logic         west_dump_valid,
  output logic         west_dump_ready,
  input  logic [127:0] west_dump_data,
  input  logic         west_dump_end,

  // EVENT BUS FROM THE WEST
  input  logic         west_evt_valid,
  output logic         west_evt_ready,
  input  logic [47:0]  west_evt_data,
  input  logic [2:0]   west_evt_cell,

  // SLICE STREAMS
  input  logic         south_dump_valid,
  output logic         south_dump_ready,
  input  logic [127:0] south_dump_data,
  input  logic         north_dump_valid,
  output logic         north_dump_ready,
  input  logic [127:0] north_dump_data,
  input  logic         south_evt_valid,
  output logic         south_evt_ready,
  input  logic [47:0]  south_evt_data,
  input  logic         north_evt_valid,
  output logic         north_evt_ready,
  input  logic [47:0]  north_evt_data,

  // BUSES TO THE EAST
  output logic         east_dump_valid,
  input  logic         east_dump_ready,
  output logic [127:0] east_dump_data,
  output logic         east_dump_end,
  output logic         east_evt_valid,
  input  logic         east_evt_ready,
  output logic [47:0]  east_evt_data,
  output logic [2:0]   east_evt_cell,

  // CONTROL REQUEST FROM THE EAST
  input  logic         east_ctl_valid,
  input  logic         east_ctl_write,
  input  logic [2:0]   east_ctl_cell,
  input  logic [5:0]   east_ctl_addr,
  input  logic [31:0]  east_ctl_wdata,

  // CONTROL REQUEST TO THE WEST AND THE SLICES
  output logic         west_ctl_valid,
  output logic         south_ctl_valid,
  output logic         north_ctl_valid,
  output logic         ctl_write,
  output logic [2:0]   ctl_cell,
  output logic [5:0]   ctl_addr,
  output logic [31:0]  ctl_wdata,

  // CONTROL ANSWERS
  input  logic         west_ctl_rvalid,
  input  logic [31:0]  west_ctl_rdata,
  input  logic         south_ctl_rvalid,
  input  logic [31:0]  south_ctl_rdata,
  input  logic         north_ctl_rvalid,
  input  logic [31:0]  north_ctl_rdata,
  output logic         east_ctl_rvalid,
  output logic [31:0]  east_ctl_rdata
);

  localparam logic [1:0] COLUMN_BITS = 2'(COLUMN);
  localparam logic [2:0] SOUTH_CELL = {1'b0, COLUMN_BITS};
  localparam logic [2:0] NORTH_CELL = {1'b1, COLUMN_BITS};

  localparam int WEST = 0;         // turn order west, south, north
  localparam int SOUTH = 1;
  localparam int NORTH = 2;

  function automatic logic [2:0] pick(input logic [2:0] valid, input logic [1:0] turn);
    logic [2:0] rotated;
    logic [2:0] first;
    // Rotate so that bit 0 is the input whose turn it is, take the first
    // valid one and rotate back.
    case (turn)
      2'd1:    rotated = {valid[WEST], valid[NORTH], valid[SOUTH]};
      2'd2:    rotated = {valid[SOUTH], valid[WEST], valid[NORTH]};
      default: rotated = valid;
    endcase
    first = rotated[0] ? 3'b001 : rotated[1] ? 3'b010 : rotated[2] ? 3'b100 : 3'b000;
    case (turn)
      2'd1:    pick = {first[1], first[0], first[2]};
      2'd2:    pick = {first[0], first[2], first[1]};
      default: pick = first;
    endcase
  endfunction

  function automatic logic [1:0] next_turn(input logic [2:0] chosen);
    next_turn = chosen[WEST] ? 2'd1 : chosen[SOUTH] ? 2'd2 : 2'd0;
  endfunction

  // DUMP ARBITER
  // The choice is registered, so that a slice's valid reaches only the next
  // choice. It holds from word 0 to word 1 of a record, and since slice words
  // carry no word flag, a parity flop per slice tells the two apart.
  logic [2:0]   dump_valid;
  logic [2:0]   dump_end;
  logic [2:0]   dump_grant;
  logic         dump_locked;
  logic [1:0]   dump_turn;
  logic         south_word1;
  logic         north_word1;
  logic         dump_in_valid;
  logic         dump_in_ready;
  logic         dump_take;
  logic         dump_in_end;
  logic [127:0] south_dump_word;
  logic [127:0] north_dump_word;
  logic [127:0] dump_in_data;

  assign dump_valid = {north_dump_valid, south_dump_valid, west_dump_valid};
  assign dump_end = {north_word1, south_word1, west_dump_end};
  assign dump_in_valid = |(dump_grant & dump_valid);
  assign dump_take = dump_in_valid && dump_in_ready;
  assign dump_in_end = |(dump_grant & dump_end);

  assign west_dump_ready = dump_grant[WEST] && dump_in_ready;
  assign south_dump_ready = dump_grant[SOUTH] && dump_in_ready;
  assign north_dump_ready = dump_grant[NORTH] && dump_in_ready;

  // The cell number goes into bits [122:120] of word 0, which the slice sends as 0.
  always_comb begin
    south_dump_word = south_dump_data;
    north_dump_word = north_dump_data;
    if (!south_word1) begin
      south_dump_word[122:120] = SOUTH_CELL;
    end
    if (!north_word1) begin
      north_dump_word[122:120] = NORTH_CELL;
    end
  end

  always_comb begin
    dump_in_data = '0;
    if (dump_grant[WEST]) begin
      dump_in_data = west_dump_data;
    end
    if (dump_grant[SOUTH]) begin
      dump_in_data = south_dump_word;
    end
    if (dump_grant[NORTH]) begin
      dump_in_data = north_dump_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_grant <= 3'b000;
      dump_locked <= 1'b0;
      dump_turn <= 2'd0;
      south_word1 <= 1'b0;
      north_word1 <= 1'b0;
    end else begin
      if (dump_take && dump_in_end) begin
        dump_locked <= 1'b0;
        dump_turn <= next_turn(dump_grant);
        dump_grant <= pick(dump_valid, next_turn(dump_grant));
      end else if (dump_take) begin
        dump_locked <= 1'b1;
      end else if (!dump_locked) begin
        dump_grant <= pick(dump_valid, dump_turn);
      end
      if (south_dump_valid && south_dump_ready) begin
        south_word1 <= !south_word1;
      end
      if (north_dump_valid && north_dump_ready) begin
        north_word1 <= !north_word1;
      end
    end
  end

  ise_reg_slice #(
    .WIDTH (129)
  ) u_dump_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (dump_in_valid),
    .in_ready  (dump_in_ready),
    .in_data   ({dump_in_end, dump_in_data}),
    .out_valid (east_dump_valid),
    .out_ready (east_dump_ready),
    .out_data  ({east_dump_end, east_dump_data})
  );

  // EVENT ARBITER
  logic [2:0]  evt_valid;
  logic [2:0]  evt_grant;
  logic [1:0]  evt_turn;
  logic        evt_in_valid;
  logic        evt_in_ready;
  logic        evt_take;
  logic [50:0] evt_in_word;

  assign evt_valid = {north_evt_valid, south_evt_valid, west_evt_valid};
  assign evt_in_valid = |(evt_grant & evt_valid);
  assign evt_take = evt_in_valid && evt_in_ready;

  assign west_evt_ready = evt_grant[WEST] && evt_in_ready;
  assign south_evt_ready = evt_grant[SOUTH] && evt_in_ready;
  assign north_evt_ready = evt_grant[NORTH] && evt_in_ready;

  always_comb begin
    evt_in_word = '0;
    if (evt_grant[WEST]) begin
      evt_in_word = {west_evt_cell, west_evt_data};
    end
    if (evt_grant[SOUTH]) begin
      evt_in_word = {SOUTH_CELL, south_evt_data};
    end
    if (evt_grant[NORTH]) begin
      evt_in_word = {NORTH_CELL, north_evt_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_grant <= 3'b000;
      evt_turn <= 2'd0;
    end else if (evt_take) begin
      evt_turn <= next_turn(evt_grant);
      evt_grant <= pick(evt_valid, next_turn(evt_grant));
    end else begin
      evt_grant <= pick(evt_valid, evt_turn);
    end
  end

  ise_reg_slice #(
    .WIDTH (51)
  ) u_evt_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (evt_in_valid),
    .in_ready  (evt_in_ready),
    .in_data   (evt_in_word),
    .out_valid (east_evt_valid),
    .out_ready (east_evt_ready),
    .out_data  ({east_evt_cell, east_evt_data})
  );

  // CONTROL REQUEST
  // The cell compare is made ahead of the register, so that each slice gets
  // its ctl_valid straight from a flop. A hub sees only requests for its own
  // column or one further west, and passes the latter on.
  logic request_here;
  logic request_west;

  assign request_here = east_ctl_cell[1:0] == COLUMN_BITS;
  assign request_west = !request_here;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_ctl_valid <= 1'b0;
      south_ctl_valid <= 1'b0;
      north_ctl_valid <= 1'b0;
    end else begin
      west_ctl_valid <= east_ctl_valid && request_west;
      south_ctl_valid <= east_ctl_valid && request_here && !east_ctl_cell[2];
      north_ctl_valid <= east_ctl_valid && request_here && east_ctl_cell[2];
    end
  end

  always_ff @(posedge clk) begin
    if (east_ctl_valid) begin
      ctl_write <= east_ctl_write;
      ctl_cell <= east_ctl_cell;
      ctl_addr <= east_ctl_addr;
      ctl_wdata <= east_ctl_wdata;
    end
  end

  // CONTROL ANSWERS
  // Only one request is in flight, so the answers are ORed. Each is gated by
  // its own valid, so that read data outside the answer cycle cannot leak.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_ctl_rvalid <= 1'b0;
      east_ctl_rdata <= '0;
    end else begin
      east_ctl_rvalid <= west_ctl_rvalid || south_ctl_rvalid || north_ctl_rvalid;
      east_ctl_rdata <= ({32{west_ctl_rvalid}} & west_ctl_rdata)
                      | ({32{south_ctl_rvalid}} & south_ctl_rdata)
                      | ({32{north_ctl_rvalid}} & north_ctl_rdata);
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
`include "ise_reset_seen.svh"

  // A check skips the cycles before the first reset, in which its signals
  // are still unknown.
  a_dump_grant : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || $isunknown(dump_grant)) $onehot0(dump_grant));
  a_evt_grant : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || $isunknown(evt_grant)) $onehot0(evt_grant));
`endif

endmodule
