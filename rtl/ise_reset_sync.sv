// Reset synchronizers of the core and configuration domains and the slice reset distribution.
module ise_reset_sync (
  input  logic       core_clk,
  input  logic       cfg_clk,
  input  logic       core_rst_pin_n,
  input  logic       axil_rst_pin_n,
  output logic       core_rst_n,
  output logic [7:0] slice_rst_n,
  output logic       divider_cfg_rst_n,
  output logic       cfg_rst_n
);

  // CORE DOMAIN
  ise_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_core_sync (
    .clk (core_clk),
    .d   (core_rst_pin_n),
    .q   (core_rst_n)
  );

  // One register a slice, placed towards its slice, so that the reset reaches
  // each slice in a full cycle.
  always_ff @(posedge core_clk) begin
    slice_rst_n <= {8{core_rst_n}};
  end

  // The divider is clocked by the core clock and must see the configuration
  // reset even while the divided clock has no known phase.
  ise_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_divider_sync (
    .clk (core_clk),
    .d   (axil_rst_pin_n),
    .q   (divider_cfg_rst_n)
  );

  // CONFIGURATION DOMAIN
  ise_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_cfg_sync (
    .clk (cfg_clk),
    .d   (axil_rst_pin_n),
    .q   (cfg_rst_n)
  );

endmodule
