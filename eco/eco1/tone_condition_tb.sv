// Unit check of the release 1.1 gain loop: dead band ends and gain steps against the specification.
module tone_condition_tb;
  parameter int CYCLES = 200000;
  parameter int SEED = 1;

  localparam int DEPTH = 16;    // words kept, indexed by their cycle modulo DEPTH
  localparam int SEGMENT = 512;

  logic               clock = 1'b0;
  logic               reset;
  logic               word_ok;
  logic [127:0]       tone_word;
  logic [3:0]         dc_shift;
  logic [4:0]         agc_shift;
  logic [7:0]         agc_target;
  logic               dc_enable;
  logic               agc_enable;
  logic               tone_ok;
  logic signed [7:0]  tone_a_i;
  logic signed [7:0]  tone_a_q;
  logic signed [7:0]  tone_b_i;
  logic signed [7:0]  tone_b_q;
  logic [15:0]        tone_power;

  tone_condition dut (.*);

  always #5 clock = !clock;

  // SPECIFICATION
  // Without DC removal C = S, and the gain step is K.
  function automatic int tone_of(input int sum, input int gain);
    int value;
    value = (sum * gain + 128) >>> 8;
    if (value > 127) begin
      return 127;
    end else if (value < -127) begin
      return -127;
    end
    return value;
  endfunction

  function automatic int gain_step_of(input int power, input int target, input int shift);
    int error;
    int magnitude;
    error = (target <<< 6) - power;
    magnitude = error < 0 ? -error : error;
    if (8 * magnitude < (target <<< 6)) begin
      return 0;
    end else if (error > 0 && (error >>> shift) == 0) begin
      return 1;
    end
    return error >>> shift;
  endfunction

  // STIMULUS
  int edge_targets [4] = '{0, 1, 64, 255};
  int edge_shifts [4] = '{0, 5, 12, 31};
  int sample [4][4];            // part p (A.I, A.Q, B.I, B.Q), sample k
  int target_next;              // settings of the next cycle
  int shift_next;
  bit enable_next;
  int error_count = 0;
  int band_words = 0;
  int edge_cases = 0;

  task automatic fail(input string message);
    $display("FAIL eco1 tone_condition: %s", message);
    error_count++;
    if (error_count >= 10) begin
      $fatal(1, "FAIL eco1 tone_condition: stopped after %0d mismatches", error_count);
    end
  endtask

  task automatic set_word(input bit ok);
    word_ok = ok;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        tone_word[64 * (p / 2) + 16 * k + 8 * (p % 2) +: 8] = 8'(sample[p][k]);
      end
    end
  endtask

  // Four parts whose squares add up to the power, found by search
  function automatic bit parts_of(input int power, output int part [4]);
    for (int a = 127; a >= 0; a--) begin
      if (a * a <= power) begin
        for (int b = a; b >= 0; b--) begin
          if (a * a + b * b <= power) begin
            for (int c = b; c >= 0; c--) begin
              int rest;
              int d;
              rest = power - a * a - b * b - c * c;
              if (rest >= 0) begin
                d = 0;
                while (d * d < rest) begin
                  d++;
                end
                if (d * d == rest && d <= c) begin
                  part = '{a, -b, c, -d};
                  return 1'b1;
                end
              end
            end
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // MODEL
  function automatic int slot(input int cycle, input int cycles);
    return (cycle + DEPTH - cycles) % DEPTH;
  endfunction

  bit gain_model_valid = 1'b0;
  int gain_model;
  bit ok_record [DEPTH];
  int sum_record [DEPTH][4];
  int gain_record [DEPTH];
  int tone_record [DEPTH][4];
  int power_record [DEPTH];
  int step_record [DEPTH];

  task automatic step_model(input int cycle);
    int word;
    int gain_next;

    // Checks of this cycle
    if (gain_model_valid) begin
      if (int'(dut.gain) != gain_model) begin
        fail($sformatf("cycle %0d: gain is %0d, the specification gives %0d", cycle, dut.gain, gain_model));
      end
      word = slot(cycle, 5);
      if (tone_ok != ok_record[word]) begin
        fail($sformatf("cycle %0d: tone_ok is %0d, not %0d", cycle, tone_ok, ok_record[word]));
      end else if (tone_ok && (int'(tone_a_i) != tone_record[word][0] || int'(tone_a_q) != tone_record[word][1] ||
          int'(tone_b_i) != tone_record[word][2] || int'(tone_b_q) != tone_record[word][3])) begin
        fail($sformatf("cycle %0d: T is (%0d %0d %0d %0d), not (%0d %0d %0d %0d)", cycle, tone_a_i, tone_a_q,
          tone_b_i, tone_b_q, tone_record[word][0], tone_record[word][1], tone_record[word][2],
          tone_record[word][3]));
      end
      word = slot(cycle, 7);
      if (int'(tone_power) != (ok_record[word] ? power_record[word] : 0)) begin
        fail($sformatf("cycle %0d: P_T is %0d, not %0d", cycle, tone_power, ok_record[word] ? power_record[word] : 0));
      end
    end

    // Word entering
    word = cycle % DEPTH;
    ok_record[word] = word_ok;
    for (int p = 0; p < 4; p++) begin
      sum_record[word][p] = sample[p][0] + sample[p][1] + sample[p][2] + sample[p][3];
    end

    // Gain of cycle a + 2
    word = slot(cycle, 2);
    gain_record[word] = gain_model;
    for (int p = 0; p < 4; p++) begin
      tone_record[word][p] = tone_of(sum_record[word][p], gain_model);
    end

    // Power and step of cycle a + 6
    word = slot(cycle, 6);
    power_record[word] = 0;
    for (int p = 0; p < 4; p++) begin
      power_record[word] += tone_record[word][p] * tone_record[word][p];
    end
    step_record[word] = gain_step_of(power_record[word], int'(agc_target), int'(agc_shift));
    if (ok_record[word] && power_record[word] > 56 * int'(agc_target) && power_record[word] < 72 * int'(agc_target)) begin
      band_words++;
    end

    // Gain update at the end of cycle a + 7
    word = slot(cycle, 7);
    gain_next = gain_model;
    if (reset) begin
      gain_next = 64;
    end else if (ok_record[word] && agc_enable) begin
      gain_next = gain_model + step_record[word];
      gain_next = gain_next < 0 ? 0 : gain_next > 1023 ? 1023 : gain_next;
    end
    gain_model = gain_next;

    // A reset drops the words in the ok pipeline
    if (reset) begin
      gain_model_valid = 1'b1;
      for (int n = 0; n < 7; n++) begin
        ok_record[slot(cycle, n)] = 1'b0;
      end
    end
  endtask

  // One cycle: drive, then model the edge that ends it
  task automatic cycle_with(input int cycle, input bit reset_now, input bit ok);
    @(negedge clock);
    reset = reset_now;
    agc_target = 8'(target_next);
    agc_shift = 5'(shift_next);
    agc_enable = enable_next;
    set_word(ok);
    #1;
    step_model(cycle);
  endtask

  // RUN
  initial begin
    int seed;
    int cycle;
    int mode;
    int tone_part [4];
    seed = $urandom(SEED);
    cycle = 0;
    dc_shift = 4'd4;
    dc_enable = 1'b0;
    enable_next = 1'b1;
    shift_next = 10;
    target_next = 64;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        sample[p][k] = 0;
      end
    end
    repeat (3) begin
      cycle_with(cycle, 1'b1, 1'b0);
      cycle++;
    end

    // BAND ENDS
    // A word alone after a reset meets the gain of 64, so that T = S / 4 exactly.
    foreach (edge_targets[t]) begin
      for (int end_index = 0; end_index < 2; end_index++) begin
        for (int offset = -1; offset <= 1; offset++) begin
          foreach (edge_shifts[s]) begin
            int target;
            int power;
            int error;
            int gain_before;
            bit in_band;
            target = edge_targets[t];
            power = (end_index == 0 ? 56 : 72) * target + offset;
            if (power < 0) begin
              continue;
            end
            if (!parts_of(power, tone_part)) begin
              fail($sformatf("no four squares for %0d", power));
              continue;
            end
            target_next = target;
            shift_next = edge_shifts[s];
            cycle_with(cycle, 1'b1, 1'b0);
            cycle++;
            gain_before = gain_model;
            for (int p = 0; p < 4; p++) begin
              for (int k = 0; k < 4; k++) begin
                sample[p][k] = tone_part[p];
              end
            end
            cycle_with(cycle, 1'b0, 1'b1);
            cycle++;
            for (int p = 0; p < 4; p++) begin
              for (int k = 0; k < 4; k++) begin
                sample[p][k] = 0;
              end
            end
            repeat (10) begin
              cycle_with(cycle, 1'b0, 1'b0);
              cycle++;
            end

            // Band by the compares on P_T, step by the sign of E alone
            error = 64 * target - power;
            in_band = power > 56 * target && power < 72 * target;
            if (power_record[slot(cycle, 11)] != power) begin
              fail($sformatf("target %0d: the word's power is %0d, not %0d", target, power_record[slot(cycle, 11)],
                power));
            end
            if (in_band ? int'(dut.gain) != gain_before : (error > 0 ? int'(dut.gain) <= gain_before :
                error < 0 ? int'(dut.gain) >= gain_before : int'(dut.gain) != gain_before)) begin
              fail($sformatf("target %0d, P_T %0d (E %0d), agc_shift %0d: gain %0d after %0d", target, power,
                error, agc_shift, dut.gain, gain_before));
            end
            edge_cases++;
          end
        end
      end
      $display("band ends at target %0d: P_T = %0d and %0d, each -1, 0, +1, at agc_shift 0, 5, 12, 31",
        edge_targets[t], 56 * edge_targets[t], 72 * edge_targets[t]);
    end

    // TRAFFIC
    // Noise words, and steady tones on which the gain settles into the band, back to back and with gaps.
    while (cycle < CYCLES) begin
      if (cycle % SEGMENT == 0) begin
        mode = $urandom_range(2);
        target_next = $urandom_range(3) == 0 ? edge_targets[$urandom_range(3)] : int'($urandom_range(255));
        shift_next = 6 + int'($urandom_range(8));
        for (int p = 0; p < 4; p++) begin
          tone_part[p] = int'($urandom_range(254)) - 127;
        end
      end
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 4; k++) begin
          if (mode == 0) begin
            sample[p][k] = int'($urandom_range(254)) - 127;
          end else begin
            sample[p][k] = tone_part[p] + int'($urandom_range(2)) - 1;
            sample[p][k] = sample[p][k] > 127 ? 127 : sample[p][k] < -127 ? -127 : sample[p][k];
          end
        end
      end
      enable_next = $urandom_range(31) != 0;
      cycle_with(cycle, cycle % SEGMENT == 0 && $urandom_range(3) == 0, mode == 2 ? $urandom_range(2) == 0 : 1'b1);
      cycle++;
    end

    $display("%0d band end cases, %0d ok words in the band in %0d cycles", edge_cases, band_words, cycle);
    if (band_words == 0) begin
      fail("no word in the band");
    end
    if (error_count == 0) begin
      $display("PASS eco1 tone_condition: %0d cycles", cycle);
    end else begin
      $fatal(1, "FAIL eco1 tone_condition: %0d mismatches", error_count);
    end
    $finish;
  end

endmodule
