// Static clock select built from kit cells.
module ise_clock_mux (
  input  logic a,
  input  logic b,
  input  logic select,
  output logic y
);

  logic select_n;

  // The kit has no mux cell, so the select is an AND-OR with its own inverter.
  INVx2_ASAP7_75t_R u_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_ao (
    .A1 (a),
    .A2 (select_n),
    .B1 (b),
    .B2 (select),
    .Y  (y)
  );

endmodule
