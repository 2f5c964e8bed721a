`timescale 1ns / 1ps

module shrx_tb;

  // The cases are generated for one value of UPDATE_SAMPLES, so keep this equal to the design's default.
  localparam int UPDATE_SAMPLES = 2;

  localparam int MAX_LINES = 1 << 16;      // longest stimulus file, in lines
  localparam int SHOWN = 10;               // mismatches printed of each kind
  localparam int RESET_ACTED = 1;          // edges with the reset pin low before outputs are judged
  localparam int DSP_RESET_CYCLES = 514;   // synchronizer and marker fill after the pin rises
  localparam longint WATCHDOG_PS = 100000;

  // PORTS
  logic dsp_clk;
  logic dsp_rst_n;
  logic data_valid;
  logic [127:0] data_in;
  logic tone_clk;
  logic tone_rst_n;
  logic tone_valid;
  logic [127:0] tone_in;
  wire fec_valid;
  wire [95:0] fec_data;
  logic cfg_clk;
  logic cfg_rst_n;
  logic [7:0] ring_in;
  wire [7:0] ring_out;
  logic ring_shift;
  logic ring_update;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  shrx dut (
    .dsp_clk     (dsp_clk),
    .dsp_rst_n   (dsp_rst_n),
    .data_valid  (data_valid),
    .data_in     (data_in),
    .tone_clk    (tone_clk),
    .tone_rst_n  (tone_rst_n),
    .tone_valid  (tone_valid),
    .tone_in     (tone_in),
    .fec_valid   (fec_valid),
    .fec_data    (fec_data),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CASE FILES
  // Each memory is one bit wider than its file and has one spare line. The top bit is set before
  // loading, so a file that is shorter or longer than params.hex says shows up after $readmemh.
  logic [32:0] params [0:8];
  logic [136:0] dsp_lines [0:MAX_LINES];
  logic [136:0] tone_lines [0:MAX_LINES];
  logic [20:0] cfg_lines [0:MAX_LINES];
  logic [100:0] expect_lines [0:MAX_LINES];

  string test_name;
  string case_folder;
  real period_ns;
  longint tone_phase_ps;
  longint cfg_phase_ps;
  int dsp_cycles;
  int tone_cycles;
  int cfg_cycles;
  int window_first;
  int window_last;
  longint end_ps;

  // RESULTS
  // These start at their declarations. Verilator can carry a constant that the main process assigns
  // before its fork past the join, so the main process must never clear them itself.
  int case_errors = 0;
  int dsp_checked = 0;
  int cfg_checked = 0;
  int fec_mismatches = 0;
  int ring_mismatches = 0;
  int invariant_failures = 0;
  int window_valid = 0;
  int dsp_reset_edges = 0;
  int cfg_reset_edges = 0;
  int dsp_since_reset = 0;

  // TIME
  function automatic realtime at(input longint ps);
    return ps * period_ns / 1000.0;
  endfunction

  task automatic wait_until(input longint ps);
    realtime target;
    target = at(ps);
    if (target > $realtime)
      #(target - $realtime);
  endtask

  // MESSAGES
  task automatic case_error(input string text);
    case_errors++;
    $display("shrx_tb: case error in %s: %s", test_name, text);
  endtask

  function automatic string soft_name(input int index);
    string tributaries [4];
    tributaries = '{"XI", "XQ", "YI", "YQ"};
    return $sformatf("%s%0d", tributaries[index / 4], index % 4);
  endfunction

  function automatic int soft_value(input logic [95:0] word, input int index);
    return int'($signed(word[6 * index +: 6]));
  endfunction

  task automatic invariant_failed(input int cycle, input string text);
    invariant_failures++;
    if (invariant_failures <= SHOWN)
      $display("shrx_tb: dsp cycle %0d: %s (fec_valid %0d, fec_data %h)", cycle, text, fec_valid, fec_data);
  endtask

  // LOADING
  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic length_check(input string name, input int lines, input bit last_spare, input bit next_spare);
    if (last_spare)
      case_error($sformatf("%s has fewer than %0d lines", name, lines));
    else if (!next_spare)
      case_error($sformatf("%s has more than %0d lines", name, lines));
  endtask

  task automatic count_check(input string name, input int lines);
    if (lines < 1 || lines > MAX_LINES)
      case_error($sformatf("params.hex gives %0d lines for %s, outside 1 to %0d", lines, name, MAX_LINES));
  endtask

  task automatic load_params();
    string path;
    path = {case_folder, "params.hex"};
    for (int i = 0; i <= 8; i++)
      params[i] = {1'b1, 32'd0};
    if (!readable(path)) begin
      case_error({"cannot open ", path});
      return;
    end
    $readmemh(path, params);
    length_check("params.hex", 8, params[7][32], params[8][32]);
    if (case_errors != 0)
      return;

    tone_phase_ps = longint'(params[0][31:0]);
    cfg_phase_ps = longint'(params[1][31:0]);
    dsp_cycles = int'(params[2][31:0]);
    tone_cycles = int'(params[3][31:0]);
    cfg_cycles = int'(params[4][31:0]);
    window_first = int'(params[5][31:0]);
    window_last = int'(params[6][31:0]);

    if (tone_phase_ps <= 0 || tone_phase_ps >= 1000)
      case_error($sformatf("tone_phase_ps %0d is outside 1 to 999", tone_phase_ps));
    if (cfg_phase_ps <= 0 || cfg_phase_ps >= 5000)
      case_error($sformatf("cfg_phase_ps %0d is outside 1 to 4999", cfg_phase_ps));
    count_check("dsp.hex", dsp_cycles);
    count_check("tone.hex", tone_cycles);
    count_check("cfg.hex", cfg_cycles);
    if (window_first != 0 && (window_last < window_first || window_last >= dsp_cycles))
      case_error($sformatf("throughput window %0d to %0d does not lie within the %0d dsp cycles", window_first, window_last, dsp_cycles));
    if (params[7][31:0] != UPDATE_SAMPLES)
      case_error($sformatf("generated for UPDATE_SAMPLES = %0d, but the design is built with %0d", params[7][31:0], UPDATE_SAMPLES));
  endtask

  task automatic load_lines();
    string path;

    for (int i = 0; i <= MAX_LINES; i++) begin
      dsp_lines[i] = {1'b1, 136'd0};
      tone_lines[i] = {1'b1, 136'd0};
      cfg_lines[i] = {1'b1, 20'd0};
      expect_lines[i] = {1'b1, 100'd0};
    end

    path = {case_folder, "dsp.hex"};
    if (readable(path)) begin
      $readmemh(path, dsp_lines);
      length_check("dsp.hex", dsp_cycles, dsp_lines[dsp_cycles - 1][136], dsp_lines[dsp_cycles][136]);
    end else begin
      case_error({"cannot open ", path});
    end

    path = {case_folder, "tone.hex"};
    if (readable(path)) begin
      $readmemh(path, tone_lines);
      length_check("tone.hex", tone_cycles, tone_lines[tone_cycles - 1][136], tone_lines[tone_cycles][136]);
    end else begin
      case_error({"cannot open ", path});
    end

    path = {case_folder, "cfg.hex"};
    if (readable(path)) begin
      $readmemh(path, cfg_lines);
      length_check("cfg.hex", cfg_cycles, cfg_lines[cfg_cycles - 1][20], cfg_lines[cfg_cycles][20]);
    end else begin
      case_error({"cannot open ", path});
    end

    path = {case_folder, "expect.hex"};
    if (readable(path)) begin
      $readmemh(path, expect_lines);
      length_check("expect.hex", dsp_cycles, expect_lines[dsp_cycles - 1][100], expect_lines[dsp_cycles][100]);
    end else begin
      case_error({"cannot open ", path});
    end

    // Unused bits must be zero
    for (int c = 0; c < dsp_cycles; c++) begin
      if (dsp_lines[c][135:130] != 0 || expect_lines[c][99:98] != 0) begin
        case_error($sformatf("unused bits are set in line %0d of dsp.hex or expect.hex", c));
        break;
      end
    end
    for (int c = 0; c < tone_cycles; c++) begin
      if (tone_lines[c][135:130] != 0) begin
        case_error($sformatf("unused bits are set in line %0d of tone.hex", c));
        break;
      end
    end
  endtask

  // STIMULUS
  task automatic apply_dsp(input int line);
    data_in = dsp_lines[line][127:0];
    data_valid = dsp_lines[line][128];
    dsp_rst_n = dsp_lines[line][129];
  endtask

  task automatic apply_tone(input int line);
    tone_in = tone_lines[line][127:0];
    tone_valid = tone_lines[line][128];
    tone_rst_n = tone_lines[line][129];
  endtask

  task automatic apply_cfg(input int line);
    ring_in = cfg_lines[line][7:0];
    ring_shift = cfg_lines[line][8];
    ring_update = cfg_lines[line][9];
    cfg_rst_n = cfg_lines[line][10];
  endtask

  // DSP CHECKS
  task automatic judge_dsp(input int cycle);
    logic [96:0] expected;
    logic checked;
    string differences;

    expected = expect_lines[cycle][96:0];
    checked = expect_lines[cycle][97];

    // Outputs of a gate-level run start from random values, so nothing is judged before the reset.
    if (dsp_reset_edges >= RESET_ACTED) begin
      assert (fec_valid || fec_data == '0)
        else invariant_failed(cycle, "fec_data is not zero while fec_valid is low");
      for (int i = 0; i < 16; i++)
        assert (soft_value(fec_data, i) >= -31)
          else invariant_failed(cycle, $sformatf("soft value %s is -32, outside -31 to +31", soft_name(i)));
      assert (!fec_valid || dsp_since_reset > DSP_RESET_CYCLES)
        else invariant_failed(cycle, $sformatf("fec_valid is high %0d edges after the dsp reset pin, inside reset and marker fill", dsp_since_reset));
    end

    if (window_first != 0 && cycle >= window_first && cycle <= window_last && fec_valid)
      window_valid++;

    if (!checked)
      return;
    if (dsp_reset_edges < RESET_ACTED) begin
      case_error($sformatf("expect.hex checks dsp cycle %0d, before the dsp reset has acted", cycle));
      return;
    end

    dsp_checked++;
    if ({fec_valid, fec_data} == expected)
      return;
    fec_mismatches++;
    if (fec_mismatches > SHOWN)
      return;
    differences = "";
    if (fec_valid != expected[96])
      differences = $sformatf(" fec_valid %0d/%0d", expected[96], fec_valid);
    for (int i = 0; i < 16; i++) begin
      if (fec_data[6 * i +: 6] != expected[6 * i +: 6])
        differences = {differences, $sformatf(" %s %0d/%0d", soft_name(i), soft_value(expected[95:0], i), soft_value(fec_data, i))};
    end
    $display("shrx_tb: mismatch in dsp cycle %0d: expected %0d %h, got %0d %h; expected/got:%s",
             cycle, expected[96], expected[95:0], fec_valid, fec_data, differences);
  endtask

  // CFG CHECKS
  task automatic judge_cfg(input int cycle);
    if (!cfg_lines[cycle][11])
      return;
    if (cfg_reset_edges < RESET_ACTED) begin
      case_error($sformatf("cfg.hex checks cfg cycle %0d, before the cfg reset has acted", cycle));
      return;
    end

    cfg_checked++;
    if (ring_out == cfg_lines[cycle][19:12])
      return;
    ring_mismatches++;
    if (ring_mismatches <= SHOWN)
      $display("shrx_tb: mismatch in cfg cycle %0d: expected ring_out %h, got %h", cycle, cfg_lines[cycle][19:12], ring_out);
  endtask

  // CLOCKS
  // Each clock rises at its edge c and falls half a period later. Line c of its file is applied at
  // that fall, after the outputs of cycle c have been compared, so line c is sampled at edge c + 1.
  task automatic run_dsp();
    for (longint c = 1; c * 1000 <= end_ps; c++) begin
      wait_until(c * 1000);
      if (!dsp_rst_n) begin
        dsp_since_reset = 0;
        if (dsp_reset_edges < RESET_ACTED)
          dsp_reset_edges++;
      end else if (dsp_since_reset <= DSP_RESET_CYCLES) begin
        dsp_since_reset++;
      end
      dsp_clk = 1'b1;

      wait_until(c * 1000 + 500);
      dsp_clk = 1'b0;
      if (c < longint'(dsp_cycles)) begin
        judge_dsp(int'(c));
        apply_dsp(int'(c));
      end
    end
  endtask

  task automatic run_tone();
    for (longint c = 1; c * 1000 + tone_phase_ps <= end_ps; c++) begin
      wait_until(c * 1000 + tone_phase_ps);
      tone_clk = 1'b1;

      wait_until(c * 1000 + tone_phase_ps + 500);
      tone_clk = 1'b0;
      if (c < longint'(tone_cycles))
        apply_tone(int'(c));
    end
  endtask

  task automatic run_cfg();
    for (longint k = 1; k * 5000 + cfg_phase_ps <= end_ps; k++) begin
      wait_until(k * 5000 + cfg_phase_ps);
      if (!cfg_rst_n && cfg_reset_edges < RESET_ACTED)
        cfg_reset_edges++;
      cfg_clk = 1'b1;

      wait_until(k * 5000 + cfg_phase_ps + 2500);
      cfg_clk = 1'b0;
      if (k < longint'(cfg_cycles)) begin
        judge_cfg(int'(k));
        apply_cfg(int'(k));
      end
    end
  endtask

  // RUN
  task automatic run_case();
    apply_dsp(0);
    apply_tone(0);
    apply_cfg(0);
    end_ps = longint'(dsp_cycles) * 1000;
    if (longint'(tone_cycles) * 1000 + tone_phase_ps > end_ps)
      end_ps = longint'(tone_cycles) * 1000 + tone_phase_ps;
    if (longint'(cfg_cycles) * 5000 + cfg_phase_ps > end_ps)
      end_ps = longint'(cfg_cycles) * 5000 + cfg_phase_ps;

    // Watchdog
    fork
      begin
        wait_until(end_ps + WATCHDOG_PS);
        $display("shrx_tb: watchdog, the case did not end by %.3f ns", $realtime);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    fork
      run_dsp();
      run_tone();
      run_cfg();
    join
  endtask

  // VERDICT
  task automatic finish_case();
    real words_per_cycle;

    if (case_errors == 0 && dsp_checked == 0)
      case_error("no dsp cycle is checked");

    $display("shrx_tb: case %s: %0d dsp cycles with %0d checked, %0d cfg cycles with %0d checked",
             test_name, dsp_cycles, dsp_checked, cfg_cycles, cfg_checked);
    $display("shrx_tb: %0d fec mismatches, %0d ring_out mismatches, %0d assertion failures, %0d case errors",
             fec_mismatches, ring_mismatches, invariant_failures, case_errors);

    if (case_errors == 0 && window_first != 0) begin
      words_per_cycle = real'(window_valid) / real'(window_last - window_first + 1);
      $display("FIGURE words_per_cycle %.6f", words_per_cycle);
    end

    if (case_errors == 0 && fec_mismatches == 0 && ring_mismatches == 0 && invariant_failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // MAIN
  initial begin
    dsp_clk = 1'b0;
    tone_clk = 1'b0;
    cfg_clk = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    dsp_rst_n = 1'b0;
    data_valid = 1'b0;
    data_in = '0;
    tone_rst_n = 1'b0;
    tone_valid = 1'b0;
    tone_in = '0;
    cfg_rst_n = 1'b0;
    ring_in = 8'd0;
    ring_shift = 1'b0;
    ring_update = 1'b0;

    dsp_cycles = 0;
    tone_cycles = 0;
    cfg_cycles = 0;
    window_first = 0;
    window_last = 0;

    // Plusargs
    test_name = "";
    if (!$value$plusargs("test=%s", test_name))
      case_error("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (period_ns <= 0.0)
      case_error($sformatf("+period_ns=%f is not a period", period_ns));
    case_folder = {"tests/cases/", test_name, "/"};

    // Case
    if (case_errors == 0)
      load_params();
    if (case_errors == 0)
      load_lines();
    if (case_errors == 0)
      run_case();
    finish_case();
  end

endmodule
