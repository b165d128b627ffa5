// Stream pooling: sums the stream codes of each PRB and issues one record update to its bank.
module ise_pool
  import ise_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [LANES-1:0]      code_valid,
  input  logic [LANES-1:0][9:0] code,
  input  logic [LANES-1:0][1:0] code_carrier,
  input  logic [LANES-1:0][3:0] code_symbol,
  input  logic [LANES-1:0][8:0] code_prb,
  input  logic [LANES-1:0]      code_type,
  input  logic [LANES-1:0]      code_last,
  output logic                  advance,

  input  logic [2:0]            streams_log2,

  output logic [3:0]            upd_valid,
  input  logic [3:0]            upd_ready,
  output logic [7:0]            upd_addr,
  output logic                  upd_type,
  output logic [9:0]            upd_code,
  output logic [1:0]            upd_carrier,
  output logic [8:0]            upd_prb,
  output logic [3:0]            upd_symbol,

  output logic                  prof_valid,
  input  logic                  prof_ready,
  output logic [1:0]            prof_carrier,
  output logic [3:0]            prof_symbol,
  output logic [9:0]            prof_code,

  output logic                  record_inc
);

  // LANE SELECT
  logic                         arrival;
  logic                         arrival_last;
  logic [9:0]                   arrival_code;
  logic [1:0]                   arrival_carrier;
  logic [3:0]                   arrival_symbol;
  logic [8:0]                   arrival_prb;
  logic                         arrival_type;

  always_comb begin
    arrival_code = 10'd0;
    arrival_carrier = 2'd0;
    arrival_symbol = 4'd0;
    arrival_prb = 9'd0;
    arrival_type = 1'b0;
    arrival_last = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      arrival_code = arrival_code | ({10{code_valid[lane]}} & code[lane]);
      arrival_carrier = arrival_carrier | ({2{code_valid[lane]}} & code_carrier[lane]);
      arrival_symbol = arrival_symbol | ({4{code_valid[lane]}} & code_symbol[lane]);
      arrival_prb = arrival_prb | ({9{code_valid[lane]}} & code_prb[lane]);
      arrival_type = arrival_type | (code_valid[lane] & code_type[lane]);
      arrival_last = arrival_last | (code_valid[lane] & code_last[lane]);
    end
  end

  assign arrival = |code_valid;

  // OUTPUT QUEUE
  // Updates wait in two entries until their bank and, for type 0, the
  // profiler have each taken them. advance is a register that falls when both
  // entries are full, so the lanes and their beat buffers stop together and
  // one more update always has room in the cycle after.
  logic                         bank_taken;
  logic                         prof_taken;
  logic                         head_free;
  logic                         issue;
  logic                         spare_valid;
  logic                         spare_valid_next;
  logic [3:0]                   spare_bank;
  logic                         spare_prof;
  logic [33:0]                  spare_fields;      // address, type, code, carrier, PRB, symbol
  logic [3:0]                   issue_bank;
  logic [33:0]                  issue_fields;

  assign bank_taken = ~|(upd_valid & ~upd_ready);
  assign prof_taken = ~prof_valid | prof_ready;
  assign head_free = bank_taken & prof_taken;
  assign issue = advance & arrival & arrival_last;
  assign spare_valid_next = head_free ? (spare_valid & issue) : (spare_valid | issue);

  // STREAM SUM
  logic                         prb_start;
  logic [13:0]                  stream_sum;
  logic [14:0]                  sum_wide;
  logic [13:0]                  sum_next;

  assign sum_wide = (prb_start ? 15'd0 : {1'b0, stream_sum}) + {5'd0, arrival_code};
  assign sum_next = sum_wide[14] ? 14'h3fff : sum_wide[13:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_start <= 1'b1;
    end else if (arrival && advance) begin
      prb_start <= arrival_last;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival && advance && !arrival_last) begin
      stream_sum <= sum_next;
    end
  end

  // RECORD UPDATE
  logic [13:0]                  pooled_wide;
  logic [9:0]                   pooled_code;
  logic [9:0]                   record;

  assign pooled_wide = sum_next >> streams_log2;
  assign pooled_code = (pooled_wide > 14'd1023) ? 10'd1023 : pooled_wide[9:0];

  always_comb begin
    case (arrival_carrier)
      2'd1: record = 10'(PRBS) + {1'b0, arrival_prb};
      2'd2: record = 10'(2 * PRBS) + {1'b0, arrival_prb};
      default: record = {1'b0, arrival_prb};
    endcase
  end

  assign issue_bank = 4'd1 << record[1:0];
  assign issue_fields = {record[9:2], arrival_type, pooled_code, arrival_carrier, arrival_prb, arrival_symbol};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 4'd0;
      prof_valid <= 1'b0;
      spare_valid <= 1'b0;
      advance <= 1'b1;
      record_inc <= 1'b0;
    end else begin
      record_inc <= |(upd_valid & upd_ready);
      spare_valid <= spare_valid_next;
      advance <= ~spare_valid_next;
      if (head_free && spare_valid) begin
        upd_valid <= spare_bank;
        prof_valid <= spare_prof;
      end else if (head_free) begin
        upd_valid <= issue ? issue_bank : 4'd0;
        prof_valid <= issue & ~arrival_type;
      end else begin
        upd_valid <= upd_valid & ~upd_ready;
        prof_valid <= prof_valid & ~prof_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && spare_valid) begin
      {upd_addr, upd_type, upd_code, upd_carrier, upd_prb, upd_symbol} <= spare_fields;
    end else if (head_free && issue) begin
      {upd_addr, upd_type, upd_code, upd_carrier, upd_prb, upd_symbol} <= issue_fields;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && (spare_valid || !head_free)) begin
      spare_bank <= issue_bank;
      spare_prof <= ~arrival_type;
      spare_fields <= issue_fields;
    end
  end

  assign prof_carrier = upd_carrier;
  assign prof_symbol = upd_symbol;
  assign prof_code = upd_code;

  // ASSERTIONS
`ifndef SYNTHESIS
`include "ise_reset_seen.svh"

  a_one_code : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $onehot0(code_valid));
  a_one_bank : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $onehot0(upd_valid));
  a_record_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) issue |-> record < 10'(RECORDS));
  a_room_for_issue : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) issue |-> !(spare_valid && !head_free));
`endif

endmodule
