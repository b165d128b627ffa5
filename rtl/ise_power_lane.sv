// Power lane: sums I squared plus Q squared over the 12 REs of a stream and converts the sum to a log code.
module ise_power_lane
  import ise_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [191:0] in_data,
  input  logic         in_first,
  input  logic         in_single,
  input  logic [1:0]   in_carrier,
  input  logic [3:0]   in_symbol,
  input  logic [8:0]   in_prb,
  input  logic         in_type,
  input  logic         in_last,

  output logic         code_valid,
  output logic [9:0]   code,
  output logic [1:0]   code_carrier,
  output logic [3:0]   code_symbol,
  output logic [8:0]   code_prb,
  output logic         code_type,
  output logic         code_last
);

  // BEAT BUFFER
  logic [1:0]         slot_valid;
  logic [191:0]       slot_data [2];
  logic [1:0]         slot_first;
  logic [1:0]         slot_single;
  logic [1:0]         slot_last;
  logic [15:0]        slot_tags [2];               // carrier, symbol, PRB, type
  logic               write_slot;
  logic               read_slot;
  logic               push;
  logic               pop;

  // Beats enter only in cycles that advance, so that lanes which wait during
  // a stop cannot all find a first beat and start in the same cycle.
  assign in_ready = ~slot_valid[write_slot] & advance;
  assign push = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      if (push) begin
        slot_valid[write_slot] <= 1'b1;
        write_slot <= ~write_slot;
      end
      if (pop) begin
        slot_valid[read_slot] <= 1'b0;
        read_slot <= ~read_slot;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (push && write_slot == slot) begin
        slot_data[slot] <= in_data;
        slot_first[slot] <= in_first;
        slot_single[slot] <= in_single;
        slot_last[slot] <= in_last;
        slot_tags[slot] <= {in_carrier, in_symbol, in_prb, in_type};
      end
    end
  end

  // RE SEQUENCE
  // A stream is 12 steps, six from each beat. A stream without a second beat
  // runs six steps of zero power, so that every stream takes the same time and
  // codes leave the lanes in stream order.
  logic               active;
  logic               second_half;
  logic [2:0]         re_index;
  logic               stream_single;
  logic [15:0]        stream_tags;
  logic               head_valid;
  logic               head_first;
  logic               padding;
  logic               step;
  logic               stream_start;
  logic               stream_end;
  logic [191:0]       head_data;
  logic [31:0]        head_re;

  assign head_valid = slot_valid[read_slot];
  assign head_first = slot_first[read_slot];
  assign padding = active & second_half & stream_single;
  assign step = advance & (padding | (head_valid & (active | head_first)));
  assign stream_start = ~active;
  assign stream_end = second_half & (re_index == 3'd5);
  assign pop = step & ~padding & (re_index == 3'd5);
  assign head_data = slot_data[read_slot];

  always_comb begin
    head_re = 32'd0;
    for (int re = 0; re < 6; re++) begin
      if (re_index == 3'(re)) begin
        head_re = head_data[32*re +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      second_half <= 1'b0;
      re_index <= 3'd0;
    end else if (step) begin
      if (stream_end) begin
        active <= 1'b0;
        second_half <= 1'b0;
        re_index <= 3'd0;
      end else if (re_index == 3'd5) begin
        active <= 1'b1;
        second_half <= 1'b1;
        re_index <= 3'd0;
      end else begin
        active <= 1'b1;
        re_index <= re_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && stream_start) begin
      stream_single <= slot_single[read_slot];
      stream_tags <= slot_tags[read_slot];
    end
  end

  // The code of a stream leaves six steps after its last RE, and the next
  // stream ends 12 steps later at the earliest, so one tag register is enough.
  always_ff @(posedge clk) begin
    if (step && stream_end) begin
      {code_carrier, code_symbol, code_prb, code_type} <= stream_tags;
      code_last <= stream_single | slot_last[read_slot];
    end
  end

  // SQUARE AND SUM
  logic               s1_step;
  logic               s1_start;
  logic               s1_end;
  logic signed [15:0] s1_i;
  logic signed [15:0] s1_q;
  logic               s2_step;
  logic               s2_start;
  logic               s2_end;
  logic [30:0]        s2_i_square;
  logic [30:0]        s2_q_square;
  logic               s3_end;
  logic [34:0]        power_sum;
  // The sign bit of a square is always 0.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] i_square;
  logic signed [31:0] q_square;
  /* verilator lint_on UNUSEDSIGNAL */

  assign i_square = s1_i * s1_i;
  assign q_square = s1_q * s1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_step <= 1'b0;
      s2_step <= 1'b0;
      s3_end <= 1'b0;
    end else if (advance) begin
      s1_step <= step;
      s2_step <= s1_step;
      s3_end <= s2_step & s2_end;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_start <= stream_start;
      s1_end <= stream_end;
      s1_i <= padding ? 16'sd0 : head_re[15:0];
      s1_q <= padding ? 16'sd0 : head_re[31:16];
      s2_start <= s1_start;
      s2_end <= s1_end;
      s2_i_square <= i_square[30:0];
      s2_q_square <= q_square[30:0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s2_step) begin
      power_sum <= (s2_start ? 35'd0 : power_sum) + {4'd0, s2_i_square} + {4'd0, s2_q_square};
    end
  end

  // LEADING ONE
  logic [34:0]        smear [7];                   // smear[6][p] is the OR of bits 34 down to p
  logic [34:0]        leading;
  logic [5:0]         exponent_d;
  logic [5:0]         mantissa_d;
  logic [40:0]        sum_extended;

  assign sum_extended = {power_sum, 6'd0};
  assign smear[0] = power_sum;

  for (genvar level = 0; level < 6; level++) begin : g_smear
    assign smear[level+1] = smear[level] | (smear[level] >> (1 << level));
  end

  assign leading = smear[6] & ~(smear[6] >> 1);

  always_comb begin
    exponent_d = 6'd0;
    mantissa_d = 6'd0;
    for (int position = 0; position < 35; position++) begin
      exponent_d = exponent_d | ({6{leading[position]}} & 6'(position));
      mantissa_d = mantissa_d | ({6{leading[position]}} & sum_extended[position +: 6]);
    end
  end

  logic               s4_valid;
  logic               s4_zero;
  logic [5:0]         s4_exponent;
  logic [5:0]         s4_mantissa;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_end;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s3_end) begin
      s4_zero <= power_sum == 35'd0;
      s4_exponent <= exponent_d;
      s4_mantissa <= mantissa_d;
    end
  end

  // LOG TABLE AND CODE
  logic               s5_valid;
  logic               s5_zero;
  logic [15:0]        s5_octaves;
  logic [10:0]        s5_fraction;
  logic [9:0]         code_rounded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      code_valid <= 1'b0;
    end else if (advance) begin
      s5_valid <= s4_valid;
      code_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s4_valid) begin
      s5_zero <= s4_zero;
      s5_octaves <= 16'(s4_exponent) * 16'(LOG_STEP);
      s5_fraction <= log_fraction(s4_mantissa);
    end
  end

  assign code_rounded = 10'((s5_octaves + {5'd0, s5_fraction} + 16'd32) >> 6);

  always_ff @(posedge clk) begin
    if (advance && s5_valid) begin
      code <= s5_zero ? 10'd0 : code_rounded;
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
`include "ise_reset_seen.svh"

  a_second_beat : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (step && active && second_half && !padding) |-> !head_first);
  a_single_is_last : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) push && in_single |-> in_first && in_last);
`endif

endmodule
