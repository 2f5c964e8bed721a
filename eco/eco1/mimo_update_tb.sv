// Unit check of the release 1.1 MIMO update: steps, round bits and accumulate against the specification.
module mimo_update_tb;
  parameter int UPDATE_SAMPLES = 1;
  parameter int CYCLES = 200000;
  parameter int SEED = 1;

  localparam longint LIMIT = 524287;
  localparam longint UNITY = 262144;
  localparam int COMPLEX_X = 0;
  localparam int COMPLEX_Y = 1;
  localparam int FREE = 2;
  localparam int DEPTH = 8;               // words kept, indexed by their cycle modulo DEPTH
  localparam int SEGMENT = 256;
  localparam longint PRODUCT_LIMIT = 127 * 31;

  logic         clock = 1'b0;
  logic         reset;
  logic         filter_ok;
  logic [159:0] filter_y;
  logic [95:0]  filter_word;
  logic [4:0]   slicer_amplitude;
  logic [4:0]   mimo_shift;
  logic [4:0]   blind_shift;
  logic [7:0]   start_words;
  logic [7:0]   collapse_window;
  logic         mimo_enable;
  logic         collapse_enable;
  logic [191:0] coefficients;

  mimo_update #(.UPDATE_SAMPLES(UPDATE_SAMPLES)) dut (.*);

  always #5 clock = !clock;

  // SPECIFICATION
  function automatic longint saturate(input longint value);
    if (value > LIMIT) begin
      return LIMIT;
    end else if (value < -LIMIT) begin
      return -LIMIT;
    end
    return value;
  endfunction

  // D(x) = ((x <<< 8) + r) >>> s, r = 2^(s-1) for s >= 1
  function automatic longint step_of(input longint x, input int shift);
    longint half;
    half = shift > 0 ? longint'(1) <<< (shift - 1) : 0;
    return ((x <<< 8) + half) >>> shift;
  endfunction

  function automatic longint error_of(input int y, input int amplitude, input bit blind);
    int value;
    if (blind) begin
      if (y < amplitude && y > -amplitude) begin
        value = y;
      end else if (y > amplitude || y < -amplitude) begin
        value = -y;
      end else begin
        value = 0;
      end
    end else begin
      value = (y >= 0 ? amplitude : -amplitude) - y;
    end
    if (value > 127) begin
      value = 127;
    end else if (value < -127) begin
      value = -127;
    end
    return value;
  endfunction

  // STIMULUS
  int     y_value [4][4];       // y(i,k)
  int     v_value [4][4];       // v(j,k)
  int     ok_percent;
  int     shift_low;
  int     shift_high;
  int     sign_mode;            // 0 free, 1 XI and XQ agree, 2 YI and YQ agree, 3 extremes
  int     error_count = 0;

  function automatic int uniform(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int biased(input int limit);
    case ($urandom_range(3))
      0: return $urandom_range(1) == 1 ? limit : -limit;
      1: return uniform(-3, 3);
      default: return uniform(-limit, limit);
    endcase
  endfunction

  function automatic int same_sign(input int value, input int reference);
    int magnitude;
    magnitude = value < 0 ? -value : value;
    return reference >= 0 ? magnitude : -magnitude - 1;
  endfunction

  task automatic drive(input int cycle);
    if (cycle % SEGMENT == 0) begin
      ok_percent = $urandom_range(3) == 0 ? 60 : 100;
      case ($urandom_range(5))
        0: begin
          shift_low = 0;
          shift_high = 8;
        end
        1, 2: begin
          shift_low = 9;
          shift_high = 31;
        end
        default: begin
          shift_low = 0;
          shift_high = 31;
        end
      endcase
      sign_mode = $urandom_range(4);
      if (sign_mode == 4) begin
        sign_mode = 0;
      end
      if (cycle == 0 || $urandom_range(7) == 0) begin
        start_words = 8'($urandom_range(2));
        collapse_window = 8'(1 + $urandom_range(1));
      end
    end

    reset = cycle < 3 || (cycle % SEGMENT == 0 && $urandom_range(7) == 0);
    filter_ok = $urandom_range(99) < ok_percent;

    if (sign_mode == 3) begin
      // Every product at its limit, with one sign per output and per input
      for (int i = 0; i < 4; i++) begin
        int y_sign;
        int v_sign;
        y_sign = $urandom_range(1) == 1 ? 1 : -1;
        v_sign = $urandom_range(1) == 1 ? 1 : -1;
        for (int k = 0; k < 4; k++) begin
          y_value[i][k] = 248 * y_sign;
          v_value[i][k] = 31 * v_sign;
        end
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < 4; k++) begin
          y_value[i][k] = biased(248);
          v_value[i][k] = biased(31);
        end
      end
      if (sign_mode == 1) begin
        y_value[1][0] = same_sign(y_value[1][0], y_value[0][0]);
      end else if (sign_mode == 2) begin
        y_value[3][0] = same_sign(y_value[3][0], y_value[2][0]);
      end
    end

    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++) begin
        filter_y[10*(4*k+i) +: 10] = 10'(y_value[i][k]);
        filter_word[24*k+6*i +: 6] = 6'(v_value[i][k]);
      end
    end

    slicer_amplitude = 5'($urandom_range(31));
    mimo_shift = 5'(uniform(shift_low, shift_high));
    blind_shift = 5'(uniform(shift_low, shift_high));
    mimo_enable = $urandom_range(19) != 0;
    collapse_enable = $urandom_range(31) != 0;
  endtask

  // MODEL
  bit     ok_record [DEPTH];
  bit     blind_record [DEPTH];
  int     shift_record [DEPTH];
  longint sum_record [DEPTH][4][4];
  longint model [4][4];

  // Coverage
  int      updates [3];
  int      round_ones [3];
  bit [31:0] shifts_seen [3];
  int      reloads_repair = 0;
  int      reloads_plain = 0;
  int      saturated_rounds = 0;
  longint  largest_sum = 0;
  longint  largest_complex = 0;

  task automatic fail(input string message);
    $display("FAIL eco1 mimo_update: %s", message);
    error_count++;
    if (error_count >= 10) begin
      $fatal(1, "FAIL eco1 mimo_update: stopped after %0d mismatches", error_count);
    end
  endtask

  function automatic longint magnitude(input longint value);
    return value < 0 ? -value : value;
  endfunction

  task automatic step_model(input int cycle);
    int     word;
    int     form;
    int     shift;
    bit     update;
    bit     reload;
    bit     repair;
    longint x [4][4];           // sums in the form of the word
    longint row [4];
    longint y_row [4];

    // Word entering the update
    word = cycle % DEPTH;
    ok_record[word] = filter_ok;
    blind_record[word] = int'(dut.phase) != FREE;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        sum_record[word][i][j] = 0;
        for (int k = 0; k < UPDATE_SAMPLES; k++) begin
          sum_record[word][i][j] += error_of(y_value[i][k], int'(slicer_amplitude), blind_record[word])
            * longint'(v_value[j][k]);
        end
        largest_sum = magnitude(sum_record[word][i][j]) > largest_sum ? magnitude(sum_record[word][i][j])
          : largest_sum;
      end
    end

    // Shift, two cycles later
    if (cycle >= 2) begin
      word = (cycle - 2) % DEPTH;
      shift_record[word] = blind_record[word] ? int'(blind_shift) : int'(mimo_shift);
    end

    // Accumulate, three cycles later
    if (cycle >= 3 || reset) begin
      word = (cycle + DEPTH - 3) % DEPTH;
      form = int'(dut.word_phase);
      shift = shift_record[word];
      update = ok_record[word] && mimo_enable;
      reload = dut.reload;
      repair = dut.repair_x;
      if (cycle >= 3 && update != dut.update) begin
        fail($sformatf("cycle %0d: the testbench's ok pipeline gives update %0d, the unit %0d", cycle, update, dut.update));
      end

      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          x[i][j] = sum_record[word][i][j];
        end
      end
      for (int j = 0; j < 4; j++) begin
        longint sign;
        sign = j % 2 == 0 ? 1 : -1;
        if (form != FREE) begin
          x[0][j] = sum_record[word][0][j] + sign * sum_record[word][1][j ^ 1];
          largest_complex = magnitude(x[0][j]) > largest_complex ? magnitude(x[0][j]) : largest_complex;
        end
        if (form == COMPLEX_Y) begin
          x[2][j] = sum_record[word][2][j] + sign * sum_record[word][3][j ^ 1];
        end
      end

      // Step registers as in release 1.0, and round bits that make up D
      if (cycle >= 8) begin
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 4; j++) begin
            longint truncated;
            longint round_bit;
            truncated = (x[i][j] <<< 8) >>> shift;
            round_bit = step_of(x[i][j], shift) - truncated;
            if (longint'(dut.step[i][j]) != truncated) begin
              fail($sformatf("cycle %0d: step(%0d,%0d) of sum %0d at shift %0d is %0d, not %0d", cycle, i, j,
                x[i][j], shift, longint'(dut.step[i][j]), truncated));
            end
            if (longint'(dut.round_carry[i][j]) != round_bit) begin
              fail($sformatf("cycle %0d: round bit (%0d,%0d) of sum %0d at shift %0d is %0d, not %0d", cycle, i,
                j, x[i][j], shift, dut.round_carry[i][j], round_bit));
            end
          end
        end
      end

      if (reset) begin
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 4; j++) begin
            model[i][j] = i == j ? UNITY : 0;
          end
        end
      end else if (update && reload) begin
        // Reload from the XI row, which keeps its value
        for (int j = 0; j < 4; j++) begin
          row[j] = model[0][j];
        end
        if (repair) begin
          model[1] = '{-row[1], row[0], -row[3], row[2]};
          reloads_repair++;
        end else begin
          reloads_plain++;
        end
        model[2] = '{-row[2], row[3], row[0], -row[1]};
        model[3] = '{-row[3], -row[2], row[1], row[0]};
      end else if (update) begin
        longint next [4][4];
        updates[form]++;
        shifts_seen[form][shift] = 1'b1;
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 4; j++) begin
            longint unsaturated;
            unsaturated = model[i][j] + step_of(x[i][j], shift);
            next[i][j] = saturate(unsaturated);
            if (step_of(x[i][j], shift) != ((x[i][j] <<< 8) >>> shift)) begin
              if (i == 0 || form == FREE || (i == 2 && form == COMPLEX_Y)) begin
                round_ones[form]++;
                if (magnitude(unsaturated) > LIMIT) begin
                  saturated_rounds++;
                end
              end
            end
          end
        end
        for (int j = 0; j < 4; j++) begin
          row[j] = next[0][j];
          y_row[j] = next[2][j];
        end
        case (form)
          FREE: begin
            model = next;
          end
          COMPLEX_X: begin
            model[0] = row;
            model[1] = '{-row[1], row[0], -row[3], row[2]};
            model[2] = '{-row[2], row[3], row[0], -row[1]};
            model[3] = '{-row[3], -row[2], row[1], row[0]};
          end
          default: begin
            model[0] = row;
            model[1] = '{-row[1], row[0], -row[3], row[2]};
            model[2] = y_row;
            model[3] = '{-y_row[1], y_row[0], -y_row[3], y_row[2]};
          end
        endcase
      end
    end

    // A reset drops the words in the ok pipeline
    if (reset) begin
      for (int n = 0; n < 3; n++) begin
        ok_record[(cycle + DEPTH - n) % DEPTH] = 1'b0;
      end
    end
  endtask

  task automatic compare(input int cycle);
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (longint'(dut.accumulator[i][j]) != model[i][j]) begin
          fail($sformatf("cycle %0d: C(%0d,%0d) is %0d, the specification gives %0d", cycle, i, j,
            longint'(dut.accumulator[i][j]), model[i][j]));
        end
        if (longint'($signed(coefficients[12*(4*i+j) +: 12])) != (model[i][j] >>> 8)) begin
          fail($sformatf("cycle %0d: c(%0d,%0d) is not C >>> 8", cycle, i, j));
        end
      end
    end
  endtask

  // RUN
  initial begin
    int seed;
    seed = $urandom(SEED);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      if (cycle > 3) begin
        compare(cycle);
      end
      drive(cycle);
      #1;
      step_model(cycle);
    end

    // Coverage that the check needs before it can pass
    for (int form = 0; form < 3; form++) begin
      $display("form %0d: %0d updates, %0d round bits of 1 in used rows, shifts seen %b", form, updates[form],
        round_ones[form], shifts_seen[form]);
      if (shifts_seen[form] != '1 || round_ones[form] == 0) begin
        fail($sformatf("form %0d was not covered at every shift", form));
      end
    end
    $display("reloads: %0d with the XQ repair, %0d without; round bits of 1 into a saturating sum: %0d",
      reloads_repair, reloads_plain, saturated_rounds);
    $display("largest |S| %0d (limit %0d), largest |complex sum| %0d (limit %0d)", largest_sum,
      PRODUCT_LIMIT * UPDATE_SAMPLES, largest_complex, 2 * PRODUCT_LIMIT * UPDATE_SAMPLES);
    if (reloads_repair == 0 || reloads_plain == 0 || saturated_rounds == 0) begin
      fail("reloads or saturation with a round bit not covered");
    end
    if (largest_sum != PRODUCT_LIMIT * UPDATE_SAMPLES || largest_complex != 2 * PRODUCT_LIMIT * UPDATE_SAMPLES) begin
      fail("sums did not reach their width limits");
    end
    if (error_count == 0) begin
      $display("PASS eco1 mimo_update UPDATE_SAMPLES=%0d: %0d cycles", UPDATE_SAMPLES, CYCLES);
    end else begin
      $fatal(1, "FAIL eco1 mimo_update: %0d mismatches", error_count);
    end
    $finish;
  end

endmodule
