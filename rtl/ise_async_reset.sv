// Reset synchronizer that asserts at once from its pin and releases on the second clock edge after the pin rises.
module ise_async_reset (
  input  logic clk,
  input  logic pin_n,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge pin_n) begin
    if (!pin_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_n = stage[1];

endmodule
