// One sample lane of the MIMO filter, with its own copy of the coefficients.
module mimo_lane (
  input  logic         clock,
  input  logic [191:0] coefficients,  // c(i,j) at [12*(4i+j)+11 : 12*(4i+j)]
  input  logic [103:0] pair_sums,     // c(i,2p) + c(i,2p+1) at [13*(2i+p)+12 : 13*(2i+p)]
  input  logic [23:0]  vector,        // v(j) at [6j+5 : 6j]
  output logic [39:0]  outputs        // y(i) at [10i+9 : 10i]
);

  // COEFFICIENT REPLICA

  // Keep each lane's copy so that synthesis does not merge the four replicas
  // back into one register set and rebuild the long broadcast.
  logic [191:0] replica;
  logic [103:0] replica_sums;

  (* keep *) always_ff @(posedge clock) begin
    replica <= coefficients;
    replica_sums <= pair_sums;
  end

  // PRODUCT ROWS AND REDUCTION

  // The four products of an output and its rounding term are reduced together in
  // the first cycle. Only the carry out of the ten bits below the result is kept,
  // so that the first register holds the upper half in carry-save form.
  logic [9:0] upper_sum [4];
  logic [9:0] upper_carry [4];
  logic       low_carry [4];

  for (genvar i = 0; i < 4; i++) begin : row
    logic [1:0][6:0][19:0] pair_rows;
    logic [12:0][19:0]     rows;
    logic [19:0]           sum;
    logic [19:0]           carry;
    logic [10:0]           low;

    for (genvar p = 0; p < 2; p++) begin : pair
      paired_product_rows #(
        .MULTIPLICAND_WIDTH (12),
        .MULTIPLIER_WIDTH   (6),
        .WIDTH              (20)
      ) u_rows (
        .first             (replica[12*(4*i+2*p) +: 12]),
        .second            (replica[12*(4*i+2*p+1) +: 12]),
        .both              (replica_sums[13*(2*i+p) +: 13]),
        .first_multiplier  (vector[12*p +: 6]),
        .second_multiplier (vector[12*p+6 +: 6]),
        .rows              (pair_rows[p])
      );
    end

    // Both sign constants and the rounding term fold into one constant row
    assign rows = {pair_rows[1][5:0], pair_rows[0][5:0], pair_rows[0][6] + pair_rows[1][6] + 20'd512};

    carry_save_tree #(
      .ROWS  (13),
      .WIDTH (20)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    assign low = 11'(sum[9:0]) + 11'(carry[9:0]);

    always_ff @(posedge clock) begin
      upper_sum[i] <= sum[19:10];
      upper_carry[i] <= carry[19:10];
      low_carry[i] <= low[10];
    end
  end

  // UPPER SUM

  // The result is complete after the second cycle, and the third only holds it
  logic [9:0] total [4];

  always_ff @(posedge clock) begin
    for (int i = 0; i < 4; i++) begin
      total[i] <= upper_sum[i] + upper_carry[i] + 10'(low_carry[i]);
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < 4; i++) begin
      outputs[10*i +: 10] <= total[i];
    end
  end

endmodule
