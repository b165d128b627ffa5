// First-reset flag that holds back a module's assertions until its first reset.

// It is included inside each module's `ifndef SYNTHESIS block with the
// assertions, so that synthesis never reads it. The state before the first
// reset is arbitrary, and the reset synchronizer that drives rst_n may start
// released. Only a reset that is low counts: in four-state simulation rst_n
// is unknown until the synchronizer has filled, and that must not arm the
// checks over registers that no reset has set yet.
logic reset_seen = 1'b0;

always @(posedge clk) begin
  if (rst_n === 1'b0) begin
    reset_seen <= 1'b1;
  end
end
