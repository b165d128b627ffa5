// Divide-by-two of the core clock for the configuration domain.
module ise_clock_div (
  input  logic clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  output logic divided_clk
);

  logic both_reset;
  logic both_reset_q;
  logic clear;
  logic divide_q;

  // PHASE CLEAR
  // The toggle flop has no reset, so the divided clock runs in every reset
  // state. It is cleared for one cycle when both resets become asserted
  // together, which fixes its phase without stopping it.
  assign both_reset = !core_rst_n && !cfg_rst_n;
  assign clear = both_reset && !both_reset_q;

  always_ff @(posedge clk) begin
    both_reset_q <= both_reset;
  end

  // TOGGLE
  always_ff @(posedge clk) begin
    if (clear) begin
      divide_q <= 1'b0;
    end else begin
      divide_q <= !divide_q;
    end
  end

  // The generated clock is defined on this buffer's output.
  BUFx4_ASAP7_75t_R u_clock_buf (
    .A (divide_q),
    .Y (divided_clk)
  );

endmodule
