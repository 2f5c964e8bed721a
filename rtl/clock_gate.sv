// Integrated clock gate for one clock branch.
module clock_gate (
  input  logic clock,
  input  logic enable,
  output logic gated_clock
);

  ICGx2_ASAP7_75t_SL u_icg (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gated_clock)
  );

endmodule
