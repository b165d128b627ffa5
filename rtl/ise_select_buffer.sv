// Kit buffer on a static select, so that constraints can name its output.
module ise_select_buffer (
  input  logic a,
  output logic y
);

  BUFx2_ASAP7_75t_R u_buf (
    .A (a),
    .Y (y)
  );

endmodule
