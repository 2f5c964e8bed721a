// Mixing of both data tributaries with the conjugate LO, rounded to 6 bits.
module mixer (
  input  logic               clock,
  input  logic               reset,
  input  logic               word_ok,
  input  logic [127:0]       data_word,
  input  logic               lo_ok,
  input  logic signed [7:0]  lo_i,
  input  logic signed [7:0]  lo_q,
  input  logic [4:0]         mix_shift,
  output logic               mix_ok,
  output logic [95:0]        mix_word
);

  // Samples 0 to 3 are X and 4 to 7 are Y.
  localparam int SAMPLES = 8;
  localparam int DELAY = 8;

  // DATA DELAY
  logic [127:0] data_delay [DELAY];  // a+1 to a+8
  logic [DELAY-1:0] data_ok_delay;

  always_ff @(posedge clock) begin
    data_delay[0] <= data_word;
    for (int n = 1; n < DELAY; n++) begin
      data_delay[n] <= data_delay[n - 1];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      data_ok_delay <= '0;
    end else begin
      data_ok_delay <= {data_ok_delay[DELAY-2:0], word_ok};
    end
  end

  // OK FLAG PIPELINE
  logic [11:9] ok_delay;  // ok_delay[n] holds the word of cycle a+n

  always_ff @(posedge clock) begin
    if (reset) begin
      ok_delay <= '0;
    end else begin
      ok_delay <= {ok_delay[10:9], lo_ok && data_ok_delay[DELAY-1]};
    end
  end

  assign mix_ok = ok_delay[11];

  // SCALE
  // Any shift of 16 or more gives zero for every product, so the shift is limited to 16
  // and the rounded sum fits 17 bits.
  logic [4:0]         shift;
  logic signed [16:0] round;

  assign shift = (mix_shift > 5'd16) ? 5'd16 : mix_shift;
  assign round = (shift == 5'd0) ? 17'sd0 : (17'sd1 <<< (shift - 5'd1));

  // The shift travels with the word that took its rounding term, so a change of mix_shift never
  // meets a product rounded for the other value.
  logic [4:0] shift_delay [2];  // a+9 and a+10

  always_ff @(posedge clock) begin
    shift_delay[0] <= shift;
    shift_delay[1] <= shift_delay[0];
  end

  for (genvar s = 0; s < SAMPLES; s++) begin : sample
    localparam int BASE = 64 * (s / 4) + 16 * (s % 4);
    localparam int OUT = 24 * (s % 4) + 12 * (s / 4);

    logic signed [7:0] data_real;
    logic signed [7:0] data_imag;

    assign data_real = data_delay[DELAY-1][BASE +: 8];
    assign data_imag = data_delay[DELAY-1][BASE + 8 +: 8];

    // PRODUCT ROWS
    // x * conj(LO) gives real = xi * LO.i + xq * LO.q and imag = xq * LO.i - xi * LO.q.
    logic [4:0][16:0]  real_first;
    logic [4:0][16:0]  real_second;
    logic [4:0][16:0]  imag_first;
    logic [4:0][16:0]  imag_second;
    logic [10:0][16:0] real_rows;
    logic [10:0][16:0] imag_rows;

    booth_rows #(.MULTIPLICAND_WIDTH(8), .MULTIPLIER_WIDTH(8), .WIDTH(17)) u_real_first (
      .multiplicand(lo_i), .multiplier(data_real), .rows(real_first));
    booth_rows #(.MULTIPLICAND_WIDTH(8), .MULTIPLIER_WIDTH(8), .WIDTH(17)) u_real_second (
      .multiplicand(lo_q), .multiplier(data_imag), .rows(real_second));
    booth_rows #(.MULTIPLICAND_WIDTH(8), .MULTIPLIER_WIDTH(8), .WIDTH(17)) u_imag_first (
      .multiplicand(lo_i), .multiplier(data_imag), .rows(imag_first));
    booth_rows #(.MULTIPLICAND_WIDTH(8), .MULTIPLIER_WIDTH(8), .WIDTH(17), .NEGATE(1'b1)) u_imag_second (
      .multiplicand(lo_q), .multiplier(data_real), .rows(imag_second));

    assign real_rows = {real_first, real_second, round};
    assign imag_rows = {imag_first, imag_second, round};

    // PRODUCT TREES
    logic [16:0] real_sum;
    logic [16:0] real_carry;
    logic [16:0] imag_sum;
    logic [16:0] imag_carry;
    logic [16:0] real_sum_reg;  // a+9
    logic [16:0] real_carry_reg;
    logic [16:0] imag_sum_reg;
    logic [16:0] imag_carry_reg;

    carry_save_tree #(.ROWS(11), .WIDTH(17)) u_real_tree (.rows(real_rows), .sum(real_sum), .carry(real_carry));
    carry_save_tree #(.ROWS(11), .WIDTH(17)) u_imag_tree (.rows(imag_rows), .sum(imag_sum), .carry(imag_carry));

    always_ff @(posedge clock) begin
      real_sum_reg <= real_sum;
      real_carry_reg <= real_carry;
      imag_sum_reg <= imag_sum;
      imag_carry_reg <= imag_carry;
    end

    // PRODUCT SUM
    logic signed [16:0] real_value;  // a+10, with the rounding term
    logic signed [16:0] imag_value;

    always_ff @(posedge clock) begin
      real_value <= real_sum_reg + real_carry_reg;
      imag_value <= imag_sum_reg + imag_carry_reg;
    end

    // SHIFT AND SATURATE
    logic signed [16:0] real_scaled;
    logic signed [16:0] imag_scaled;

    assign real_scaled = real_value >>> shift_delay[1];
    assign imag_scaled = imag_value >>> shift_delay[1];

    always_ff @(posedge clock) begin
      if (real_scaled > 17'sd31) begin
        mix_word[OUT +: 6] <= 6'sd31;
      end else if (real_scaled < -17'sd31) begin
        mix_word[OUT +: 6] <= -6'sd31;
      end else begin
        mix_word[OUT +: 6] <= real_scaled[5:0];
      end

      if (imag_scaled > 17'sd31) begin
        mix_word[OUT + 6 +: 6] <= 6'sd31;
      end else if (imag_scaled < -17'sd31) begin
        mix_word[OUT + 6 +: 6] <= -6'sd31;
      end else begin
        mix_word[OUT + 6 +: 6] <= imag_scaled[5:0];
      end
    end
  end

endmodule
