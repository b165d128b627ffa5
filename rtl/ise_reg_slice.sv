// Two-entry register slice with registered valid, ready and data.
module ise_reg_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // STATE
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             out_load;
  logic             skid_load;
  logic             skid_next;

  assign take      = in_valid && in_ready;
  assign out_load  = out_ready || !out_valid;
  assign skid_load = take && !out_load;

  always_comb begin
    skid_next = skid_valid;
    if (skid_valid && out_ready) begin
      skid_next = 1'b0;
    end else if (skid_load) begin
      skid_next = 1'b1;
    end
  end

  // CONTROL
  // in_ready stays low in reset and in the first cycle after it, so that
  // no transfer is taken while the logic behind the slice is held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid || take;
      end
      skid_valid <= skid_next;
      in_ready   <= !skid_next;
    end
  end

  // DATA
  // The skid register follows the input while it is empty, so that
  // out_ready reaches only the output register's enable.
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
