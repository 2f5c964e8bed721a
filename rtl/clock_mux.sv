// AND-OR select between two clocks, with one select input for each.
module clock_mux (
  input  logic clock_a,
  input  logic select_a,
  input  logic clock_b,
  input  logic select_b,
  output logic clock_out
);

  AO22x2_ASAP7_75t_SL u_ao22 (
    .A1 (clock_a),
    .A2 (select_a),
    .B1 (clock_b),
    .B2 (select_b),
    .Y  (clock_out)
  );

endmodule
