// Queue of narrowband hits and slot slopes on their way to the event port.
module ise_events #(
  parameter int DEPTH = 6 // with the two entries of the port register slice, eight events
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // HITS FROM THE BANKS
  input  logic [3:0]      hit_valid,
  input  logic [3:0][1:0] hit_carrier,
  input  logic [3:0][8:0] hit_prb,
  input  logic [3:0][3:0] hit_symbol,
  input  logic [3:0][9:0] hit_power,
  input  logic [3:0][7:0] hit_persist,

  // SLOPES FROM THE PROFILER
  input  logic            slope_valid,
  output logic            slope_ready,
  input  logic [1:0]      slope_carrier,
  input  logic [3:0]      slope_count,
  input  logic [15:0]     slope_value,
  input  logic [9:0]      slope_mean,

  // EVENT OUTPUT
  output logic            evt_valid,
  input  logic            evt_ready,
  output logic [47:0]     evt_data,

  // COUNTER EVENTS
  output logic            hit_inc,
  output logic            lost_inc
);

  localparam int ENTRY_WIDTH = 34; // kind and event bits [45:13]
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  // HIT SELECT
  // The banks see one update a cycle and answer with a fixed latency, so at
  // most one hit arrives in any cycle.
  logic                   hit_any;
  logic [ENTRY_WIDTH-1:0] hit_entry;
  logic [ENTRY_WIDTH-1:0] slope_entry;

  assign hit_any = |hit_valid;

  always_comb begin
    hit_entry = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (hit_valid[bank]) begin
        hit_entry = hit_entry | {1'b0, hit_carrier[bank], hit_prb[bank], hit_symbol[bank], hit_power[bank], hit_persist[bank]};
      end
    end
  end

  assign slope_entry = {1'b1, slope_carrier, slope_count, slope_value, slope_mean, 1'b0};

  // PUSH AND POP
  // A slope waits one cycle behind a hit, so that the hit goes first.
  logic                     pop;
  logic                     room;
  logic                     slope_take;
  logic                     push_request;
  logic                     push;
  logic [ENTRY_WIDTH-1:0]   push_entry;
  logic [POINTER_WIDTH:0]   count;
  logic [POINTER_WIDTH-1:0] head;
  logic [POINTER_WIDTH-1:0] tail;

  assign slope_ready  = !hit_any;
  assign slope_take   = slope_valid && !hit_any;
  assign push_request = hit_any || slope_take;
  assign pop          = evt_valid && evt_ready;
  assign room         = (count != (POINTER_WIDTH+1)'(DEPTH)) || pop;
  assign push         = push_request && room;
  assign push_entry   = hit_any ? hit_entry : slope_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head  <= '0;
      tail  <= '0;
    end else begin
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
      if (push) begin
        tail <= (tail == POINTER_WIDTH'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == POINTER_WIDTH'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
    end
  end

  // ENTRIES
  logic [ENTRY_WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0]       entry_clk;

  for (genvar index = 0; index < DEPTH; index++) begin : u_entry
    ise_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (tail == POINTER_WIDTH'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [ENTRY_WIDTH-1:0] held;

    always_ff @(posedge entry_clk[index]) begin
      held <= push_entry;
    end

    assign entry[index] = held;
  end

  // OUTPUT
  logic [ENTRY_WIDTH-1:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (head == POINTER_WIDTH'(index)) begin
        head_entry = entry[index];
      end
    end
  end

  assign evt_valid  = (count != '0);
  assign evt_data   = {1'b0, head_entry, 13'd0};

  // COUNTER EVENTS
  assign hit_inc  = hit_any;
  assign lost_inc = push_request && !room;

  // CHECKS
`ifndef SYNTHESIS
`include "ise_reset_seen.svh"

  hit_single: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $onehot0(hit_valid));
`endif

endmodule
