// Adaptive combination of the two tone copies into one LO estimate per word.
module lo_loop (
  input  logic               clock,
  input  logic               reset,
  input  logic               tone_ok,
  input  logic signed [7:0]  tone_a_i,
  input  logic signed [7:0]  tone_a_q,
  input  logic signed [7:0]  tone_b_i,
  input  logic signed [7:0]  tone_b_q,
  input  logic [15:0]        tone_power,
  input  logic [4:0]         lo_shift,
  input  logic [3:0]         null_shift,
  input  logic [7:0]         null_words,
  input  logic               lo_enable,
  input  logic               null_enable,
  output logic               lo_ok,
  output logic signed [7:0]  lo_i,
  output logic signed [7:0]  lo_q
);

  // Weights and tone parts are ordered A.I, A.Q, B.I, B.Q throughout.
  localparam int PARTS = 4;
  localparam int COPIES = 2;

  logic [10:6]        ok_delay;              // ok_delay[n] holds the word of cycle a+n
  logic signed [7:0]  tone [PARTS];          // a+5
  logic signed [7:0]  tone_delay [3][PARTS]; // a+6 to a+8
  logic signed [11:0] weight [PARTS];        // 1024 = 1.0
  logic signed [11:0] weight_delay [3][PARTS];

  // OK FLAG PIPELINE
  always_ff @(posedge clock) begin
    if (reset) begin
      ok_delay <= '0;
    end else begin
      ok_delay <= {ok_delay[9:6], tone_ok};
    end
  end

  assign lo_ok = ok_delay[8];

  // OPERAND DELAY
  assign tone[0] = tone_a_i;
  assign tone[1] = tone_a_q;
  assign tone[2] = tone_b_i;
  assign tone[3] = tone_b_q;

  always_ff @(posedge clock) begin
    for (int q = 0; q < PARTS; q++) begin
      tone_delay[0][q] <= tone[q];
      tone_delay[1][q] <= tone_delay[0][q];
      tone_delay[2][q] <= tone_delay[1][q];
      weight_delay[0][q] <= weight[q];
      weight_delay[1][q] <= weight_delay[0][q];
      weight_delay[2][q] <= weight_delay[1][q];
    end
  end

  // COMBINING PRODUCTS
  // LO.i = sum of wr * tr - wi * ti and LO.q = sum of wr * ti + wi * tr over both copies.
  logic [20:0][21:0] combine_rows [2];
  logic [21:0]       combine_sum [2];
  logic [21:0]       combine_carry [2];
  logic [21:0]       combine_sum_reg [2];  // a+6
  logic [21:0]       combine_carry_reg [2];

  for (genvar c = 0; c < COPIES; c++) begin : copy
    logic [4:0][21:0] real_first;
    logic [4:0][21:0] real_second;
    logic [4:0][21:0] imag_first;
    logic [4:0][21:0] imag_second;

    booth_rows #(.MULTIPLICAND_WIDTH(12), .MULTIPLIER_WIDTH(8), .WIDTH(22)) u_real_first (
      .multiplicand(weight[2 * c]), .multiplier(tone[2 * c]), .rows(real_first));
    booth_rows #(.MULTIPLICAND_WIDTH(12), .MULTIPLIER_WIDTH(8), .WIDTH(22), .NEGATE(1'b1)) u_real_second (
      .multiplicand(weight[2 * c + 1]), .multiplier(tone[2 * c + 1]), .rows(real_second));
    booth_rows #(.MULTIPLICAND_WIDTH(12), .MULTIPLIER_WIDTH(8), .WIDTH(22)) u_imag_first (
      .multiplicand(weight[2 * c]), .multiplier(tone[2 * c + 1]), .rows(imag_first));
    booth_rows #(.MULTIPLICAND_WIDTH(12), .MULTIPLIER_WIDTH(8), .WIDTH(22)) u_imag_second (
      .multiplicand(weight[2 * c + 1]), .multiplier(tone[2 * c]), .rows(imag_second));

    for (genvar r = 0; r < 5; r++) begin : row
      assign combine_rows[0][10 * c + r] = real_first[r];
      assign combine_rows[0][10 * c + 5 + r] = real_second[r];
      assign combine_rows[1][10 * c + r] = imag_first[r];
      assign combine_rows[1][10 * c + 5 + r] = imag_second[r];
    end
  end

  for (genvar part = 0; part < 2; part++) begin : combine_part
    assign combine_rows[part][20] = 22'd512;

    carry_save_tree #(.ROWS(21), .WIDTH(22)) u_tree (
      .rows(combine_rows[part]), .sum(combine_sum[part]), .carry(combine_carry[part]));
  end

  always_ff @(posedge clock) begin
    for (int part = 0; part < 2; part++) begin
      combine_sum_reg[part] <= combine_sum[part];
      combine_carry_reg[part] <= combine_carry[part];
    end
  end

  // COMBINING SUM
  logic signed [11:0] scaled_real;  // a+7
  logic signed [11:0] scaled_imag;

  always_ff @(posedge clock) begin
    scaled_real <= 12'((combine_sum_reg[0] + combine_carry_reg[0]) >> 10);
    scaled_imag <= 12'((combine_sum_reg[1] + combine_carry_reg[1]) >> 10);
  end

  // LO SATURATE
  always_ff @(posedge clock) begin
    if (scaled_real > 12'sd127) begin
      lo_i <= 8'sd127;
    end else if (scaled_real < -12'sd127) begin
      lo_i <= -8'sd127;
    end else begin
      lo_i <= scaled_real[7:0];
    end

    if (scaled_imag > 12'sd127) begin
      lo_q <= 8'sd127;
    end else if (scaled_imag < -12'sd127) begin
      lo_q <= -8'sd127;
    end else begin
      lo_q <= scaled_imag[7:0];
    end
  end

  // NULL THRESHOLD
  // The test (|LO|^2 >>> 6) <<< null_shift < (P_T >>> 6) is made as a compare against
  // the rounded-up quotient, which is exact for integers and keeps the shift off a+10.
  // The quotient is largest at a zero shift, where it is the 10-bit scaled power.
  logic [9:0]  power_scaled;
  logic [15:0] threshold_sum;
  logic [9:0]  threshold_delay [3];  // a+8 to a+10

  assign power_scaled = 10'(tone_power >> 6);
  assign threshold_sum = {6'b0, power_scaled} + ((16'd1 << null_shift) - 16'd1);

  always_ff @(posedge clock) begin
    threshold_delay[0] <= 10'(threshold_sum >> null_shift);
    threshold_delay[1] <= threshold_delay[0];
    threshold_delay[2] <= threshold_delay[1];
  end

  // GRADIENT PRODUCTS
  // The step is formed as (16 * LO * conj(T) - p * w + 15) >>> (4 + lo_shift), which equals
  // (LO * conj(T) - ((p * w) >>> 4)) >>> lo_shift with a single carry-propagate add.
  logic [8:0]         power;            // p, from the last ok word two or more words back
  logic signed [9:0]  power_signed;
  logic [16:0][22:0]  gradient_rows [PARTS];
  logic [22:0]        gradient_sum [PARTS];
  logic [22:0]        gradient_carry [PARTS];
  logic [22:0]        gradient_sum_reg [PARTS];  // a+9
  logic [22:0]        gradient_carry_reg [PARTS];

  assign power_signed = $signed({1'b0, power});

  for (genvar c = 0; c < COPIES; c++) begin : gradient_copy
    logic [4:0][22:0] real_first;
    logic [4:0][22:0] real_second;
    logic [4:0][22:0] imag_first;
    logic [4:0][22:0] imag_second;

    booth_rows #(.MULTIPLICAND_WIDTH(8), .MULTIPLIER_WIDTH(8), .WIDTH(23)) u_real_first (
      .multiplicand(lo_i), .multiplier(tone_delay[2][2 * c]), .rows(real_first));
    booth_rows #(.MULTIPLICAND_WIDTH(8), .MULTIPLIER_WIDTH(8), .WIDTH(23)) u_real_second (
      .multiplicand(lo_q), .multiplier(tone_delay[2][2 * c + 1]), .rows(real_second));
    booth_rows #(.MULTIPLICAND_WIDTH(8), .MULTIPLIER_WIDTH(8), .WIDTH(23)) u_imag_first (
      .multiplicand(lo_q), .multiplier(tone_delay[2][2 * c]), .rows(imag_first));
    booth_rows #(.MULTIPLICAND_WIDTH(8), .MULTIPLIER_WIDTH(8), .WIDTH(23), .NEGATE(1'b1)) u_imag_second (
      .multiplicand(lo_i), .multiplier(tone_delay[2][2 * c + 1]), .rows(imag_second));

    for (genvar r = 0; r < 5; r++) begin : row
      assign gradient_rows[2 * c][r] = real_first[r] << 4;
      assign gradient_rows[2 * c][5 + r] = real_second[r] << 4;
      assign gradient_rows[2 * c + 1][r] = imag_first[r] << 4;
      assign gradient_rows[2 * c + 1][5 + r] = imag_second[r] << 4;
    end
  end

  for (genvar q = 0; q < PARTS; q++) begin : gradient_part
    logic [5:0][22:0] decay;

    booth_rows #(.MULTIPLICAND_WIDTH(12), .MULTIPLIER_WIDTH(10), .WIDTH(23), .NEGATE(1'b1)) u_decay (
      .multiplicand(weight_delay[2][q]), .multiplier(power_signed), .rows(decay));

    for (genvar r = 0; r < 6; r++) begin : row
      assign gradient_rows[q][10 + r] = decay[r];
    end

    assign gradient_rows[q][16] = 23'd15;

    carry_save_tree #(.ROWS(17), .WIDTH(23)) u_tree (
      .rows(gradient_rows[q]), .sum(gradient_sum[q]), .carry(gradient_carry[q]));
  end

  always_ff @(posedge clock) begin
    for (int q = 0; q < PARTS; q++) begin
      gradient_sum_reg[q] <= gradient_sum[q];
      gradient_carry_reg[q] <= gradient_carry[q];
    end
  end

  // LO POWER PRODUCTS
  logic [9:0][15:0] square_rows;
  logic [15:0]      square_sum;
  logic [15:0]      square_carry;
  logic [15:0]      square_sum_reg;  // a+9
  logic [15:0]      square_carry_reg;

  booth_rows #(.MULTIPLICAND_WIDTH(8), .MULTIPLIER_WIDTH(8), .WIDTH(16)) u_square_real (
    .multiplicand(lo_i), .multiplier(lo_i), .rows(square_rows[4:0]));
  booth_rows #(.MULTIPLICAND_WIDTH(8), .MULTIPLIER_WIDTH(8), .WIDTH(16)) u_square_imag (
    .multiplicand(lo_q), .multiplier(lo_q), .rows(square_rows[9:5]));

  carry_save_tree #(.ROWS(10), .WIDTH(16)) u_square_tree (
    .rows(square_rows), .sum(square_sum), .carry(square_carry));

  always_ff @(posedge clock) begin
    square_sum_reg <= square_sum;
    square_carry_reg <= square_carry;
  end

  // GRADIENT SUM AND SHIFT
  // The step is rounded by the last bit shifted out, which enters the accumulate as a carry.
  logic signed [18:0] step [PARTS];  // a+10
  logic [PARTS-1:0]   step_round;

  for (genvar q = 0; q < PARTS; q++) begin : shift_part
    logic signed [18:0] gradient;
    logic signed [31:0] gradient_extended;

    assign gradient = 19'((gradient_sum_reg[q] + gradient_carry_reg[q]) >> 4);
    assign gradient_extended = 32'(gradient) <<< 1;

    always_ff @(posedge clock) begin
      step[q] <= gradient >>> lo_shift;
      step_round[q] <= gradient_extended[lo_shift];
    end
  end

  // LO POWER SUM
  logic [8:0] square;
  logic [8:0] lo_power;  // a+10, |LO|^2 >>> 6 of the word itself

  assign square = 9'((square_sum_reg + square_carry_reg) >> 6);

  always_ff @(posedge clock) begin
    lo_power <= square;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      power <= '0;
    end else if (ok_delay[9]) begin
      power <= square;
    end
  end

  // NULL GUARD
  logic        guard_on;
  logic        null_word;
  logic [11:0] null_count;
  logic [12:0] null_count_next;
  logic        null_reached;
  logic        swap;

  assign guard_on = lo_enable && null_enable && (null_words != 8'd0);
  assign null_word = {1'b0, lo_power} < threshold_delay[2];
  assign null_count_next = {1'b0, null_count} + 13'd1;
  assign null_reached = null_count_next >= {1'b0, null_words, 4'b0};
  assign swap = ok_delay[10] && guard_on && null_word && null_reached;

  always_ff @(posedge clock) begin
    if (reset || !guard_on) begin
      null_count <= '0;
    end else if (ok_delay[10]) begin
      if (null_word && !null_reached) begin
        null_count <= null_count_next[11:0];
      end else begin
        null_count <= '0;
      end
    end
  end

  // WEIGHT ACCUMULATE
  // A step beyond 13 bits always saturates the sum, so its range check runs beside the adder.
  logic signed [11:0] weight_next [PARTS];

  for (genvar q = 0; q < PARTS; q++) begin : accumulate_part
    logic               step_in_range;
    logic signed [13:0] sum;

    assign step_in_range = (step[q][18:12] == '0) || (step[q][18:12] == '1);
    assign sum = 14'(weight[q]) + 14'($signed(step[q][12:0])) + 14'(step_round[q]);

    always_comb begin
      if (!step_in_range) begin
        weight_next[q] = step[q][18] ? -12'sd2047 : 12'sd2047;
      end else if (sum > 14'sd2047) begin
        weight_next[q] = 12'sd2047;
      end else if (sum < -14'sd2047) begin
        weight_next[q] = -12'sd2047;
      end else begin
        weight_next[q] = sum[11:0];
      end
    end
  end

  // Swapping to the orthogonal pair replaces the update of the word that fires the guard.
  always_ff @(posedge clock) begin
    if (reset) begin
      weight[0] <= 12'sd1024;
      weight[1] <= '0;
      weight[2] <= '0;
      weight[3] <= '0;
    end else if (swap) begin
      weight[0] <= -weight[2];
      weight[1] <= weight[3];
      weight[2] <= weight[0];
      weight[3] <= -weight[1];
    end else if (ok_delay[10] && lo_enable) begin
      for (int q = 0; q < PARTS; q++) begin
        weight[q] <= weight_next[q];
      end
    end
  end

endmodule
