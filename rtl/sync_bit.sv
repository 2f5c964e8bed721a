// Two-flop synchronizer for one bit from another clock domain.
module sync_bit (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  logic first;

  always_ff @(posedge clock) begin
    first <= data_in;
    data_out <= first;
  end

endmodule
