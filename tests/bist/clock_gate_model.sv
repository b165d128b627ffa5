// Behaviour of the kit's integrated clock gates, which Liberty gives no model of.
module clock_gate_model (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  logic enable_latched;

  always_latch begin
    if (!clock) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clock = clock & enable_latched;

endmodule
