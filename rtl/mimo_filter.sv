// Adaptive 4x4 real MIMO filter on the four samples of a word, with the FEC output registers.
module mimo_filter (
  input  logic         clock,
  input  logic         reset,
  input  logic         mix_ok,
  input  logic [95:0]  mix_word,      // v(j,k) at [24k+6j+5 : 24k+6j]
  input  logic [191:0] coefficients,  // c(i,j) at [12*(4i+j)+11 : 12*(4i+j)]
  output logic         fec_valid,
  output logic [95:0]  fec_data,      // tributary t, sample k at [24t+6k+5 : 24t+6k]
  output logic         filter_ok,
  output logic [159:0] filter_y,      // y(i,k) at [10*(4k+i)+9 : 10*(4k+i)]
  output logic [95:0]  filter_word
);

  // COEFFICIENT PAIR SUMS

  // A lane selects from two coefficients and their sum for each pair of products,
  // so the four lanes share these adders ahead of their replicas.
  logic [103:0] pair_sums;  // c(i,2p) + c(i,2p+1) at [13*(2i+p)+12 : 13*(2i+p)]

  for (genvar i = 0; i < 4; i++) begin : row
    for (genvar p = 0; p < 2; p++) begin : pair
      logic signed [11:0] first;
      logic signed [11:0] second;

      assign first = coefficients[12*(4*i+2*p) +: 12];
      assign second = coefficients[12*(4*i+2*p+1) +: 12];
      assign pair_sums[13*(2*i+p) +: 13] = 13'(first) + 13'(second);
    end
  end

  // SAMPLE LANES

  for (genvar k = 0; k < 4; k++) begin : lane
    mimo_lane u_lane (
      .clock        (clock),
      .coefficients (coefficients),
      .pair_sums    (pair_sums),
      .vector       (mix_word[24*k +: 24]),
      .outputs      (filter_y[40*k +: 40])
    );
  end

  // WORD AND FLAG DELAY

  logic [1:0]  ok_delay;
  logic [95:0] word_delay [2];

  always_ff @(posedge clock) begin
    if (reset) begin
      ok_delay <= '0;
      filter_ok <= 1'b0;
    end else begin
      ok_delay <= {ok_delay[0], mix_ok};
      filter_ok <= ok_delay[1];
    end
  end

  always_ff @(posedge clock) begin
    word_delay[0] <= mix_word;
    word_delay[1] <= word_delay[0];
    filter_word <= word_delay[1];
  end

  // OUTPUT SATURATION

  logic [95:0] saturated;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < 4; k++) begin
        logic signed [9:0] value;
        value = $signed(filter_y[10*(4*k+t) +: 10]);
        if (value > 10'sd31) begin
          saturated[24*t+6*k +: 6] = 6'sd31;
        end else if (value < -10'sd31) begin
          saturated[24*t+6*k +: 6] = -6'sd31;
        end else begin
          saturated[24*t+6*k +: 6] = value[5:0];
        end
      end
    end
  end

  // OUTPUT REGISTERS

  always_ff @(posedge clock) begin
    if (reset || !filter_ok) begin
      fec_valid <= 1'b0;
      fec_data <= '0;
    end else begin
      fec_valid <= 1'b1;
      fec_data <= saturated;
    end
  end

endmodule
