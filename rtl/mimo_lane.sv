// One sample lane of the MIMO filter, with its own copy of the coefficients.
module mimo_lane (
  input  logic         clock,
  input  logic [191:0] coefficients,  // c(i,j) at [12*(4i+j)+11 : 12*(4i+j)]
  input  logic [23:0]  vector,        // v(j) at [6j+5 : 6j]
  output logic [39:0]  outputs        // y(i) at [10i+9 : 10i]
);

  // COEFFICIENT REPLICA

  // Keep each lane's copy so that synthesis does not merge the four replicas
  // back into one register set and rebuild the long broadcast.
  logic [191:0] replica;

  (* keep *) always_ff @(posedge clock) begin
    replica <= coefficients;
  end

  // PRODUCTS

  logic signed [17:0] product [4][4];

  always_ff @(posedge clock) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        product[i][j] <= $signed(replica[12*(4*i+j) +: 12]) * $signed(vector[6*j +: 6]);
      end
    end
  end

  // PAIR SUMS

  logic signed [18:0] pair [4][2];

  always_ff @(posedge clock) begin
    for (int i = 0; i < 4; i++) begin
      pair[i][0] <= 19'(product[i][0]) + 19'(product[i][1]);
      pair[i][1] <= 19'(product[i][2]) + 19'(product[i][3]);
    end
  end

  // FINAL SUM AND ROUNDING

  logic signed [19:0] total [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      total[i] = 20'(pair[i][0]) + 20'(pair[i][1]) + 20'sd512;
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < 4; i++) begin
      outputs[10*i +: 10] <= total[i][19:10];
    end
  end

endmodule
