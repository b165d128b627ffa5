// Formal models of the kit cells and macros that the slice's banks and BIST instantiate.

module BUFx2_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = A;

endmodule

// The gated registers hold record data only, which no property here reads, so
// the gate passes the clock while enabled without the kit cell's latch.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule

// Read data is left free in every cycle, which covers any content.
module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  assign rd_out = $anyseq;

endmodule

module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);

  assign rd_out = $anyseq;

endmodule
