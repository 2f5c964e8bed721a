testbench: tone_rings_test_mode, two runs that differ only in the tone words shifted in test mode, left without a reset, must give the same outputs after it
--- a/tb/shrx_tb.sv
+++ b/tb/shrx_tb.sv
@@ -644,6 +644,226 @@
     directing = 1'b0;
   endtask
 
+  // TONE RINGS IN TEST MODE
+  // This case leaves test mode without a reset, outside the tester's rule, because that is the only
+  // way to see what the tone rings hold afterwards. Under the rule the marker fill after the reset
+  // rewrites every slot, and in test mode the dsp side reads nothing from the tone rings. The case
+  // runs twice from a full reset with different tone words in the shift, and the outputs after the
+  // exit must match. The tone side keeps nothing fed by tone_in but its input register, which the
+  // last shift pulses load alike in both runs.
+  localparam string VIEW_CASE = "tone_rings_test_mode";
+  localparam longint VIEW_TONE_PHASE_PS = 800;
+  localparam longint VIEW_CFG_PHASE_PS = 2345;
+  localparam longint VIEW_QUIET_PS = 600;           // every clock is low here in each 5 ns
+  localparam int VIEW_RESET_CYCLES = 40;
+  localparam int VIEW_TRAFFIC_CYCLES = 1300;        // marker fill, then about 780 tone words
+  localparam int VIEW_HANDOVER_CYCLES = 30;
+  localparam int VIEW_SHIFT_PULSES = 1300;          // longer than every scan chain (1,221 flops)
+  localparam int VIEW_COMMON_PULSES = 16;           // last pulses, with the same tone word in both runs
+  localparam int VIEW_WINDOW = 400;                 // dsp cycles compared after the exit
+  localparam int VIEW_LOOKBACK = 200;               // tone lookback, Ld is 2
+  localparam logic [7:0] VIEW_REGISTERS [18] = '{8'd8, 8'd13, 8'd64, 8'd7, 8'd8, 8'd7, 8'd16, 8'd2, 8'd0,
+                                                 8'(VIEW_LOOKBACK), 8'd0, 8'd1, 8'd2, 8'd2, 8'd4, 8'd32, 8'd1, 8'h3F};
+  localparam longint VIEW_ENTRY_PS = longint'(VIEW_RESET_CYCLES + VIEW_TRAFFIC_CYCLES) * 1000 + VIEW_QUIET_PS;
+  localparam longint VIEW_SHIFT_PS = VIEW_ENTRY_PS + 5000 + longint'(VIEW_HANDOVER_CYCLES) * 1000;
+  localparam longint VIEW_EXIT_PS = VIEW_SHIFT_PS + longint'(VIEW_SHIFT_PULSES) * SCAN_PERIOD_PS;
+  localparam int VIEW_FIRST = int'(VIEW_EXIT_PS / 1000) + 1;
+  localparam longint VIEW_RUN_PS = (longint'(VIEW_FIRST + VIEW_WINDOW) * 1000 / SCAN_PERIOD_PS + 2) * SCAN_PERIOD_PS;
+  localparam int VIEW_RUN_CYCLES = int'(VIEW_RUN_PS / 1000);
+
+  logic [112:0] view_outputs [2][VIEW_WINDOW];
+  bit view_shifting = 0;
+  bit view_chains = 0;                              // scan_out moved in the shift
+
+  // QPSK at +-40 on every part, from a fixed hash of the cycle
+  function automatic logic [127:0] view_data(input int cycle);
+    logic [31:0] bits;
+    logic [127:0] word;
+    bits = 32'(cycle) * 32'h9E3779B1;
+    bits = bits ^ (bits >> 16);
+    for (int i = 0; i < 16; i++)
+      word[8 * i +: 8] = bits[i] ? 8'd40 : 8'hD8;
+    return word;
+  endfunction
+
+  // Both tone copies turn by 1/64 of a circle each word, B at half the amplitude of A and 60 degrees ahead
+  function automatic logic [127:0] view_tone(input int step);
+    real angle;
+    logic [15:0] sample_a;
+    logic [15:0] sample_b;
+    angle = 2.0 * 3.141592653589793 * real'(step % 64) / 64.0;
+    sample_a = {8'(int'(60.0 * $sin(angle))), 8'(int'(60.0 * $cos(angle)))};
+    sample_b = {8'(int'(30.0 * $sin(angle + 1.0471975511965976))), 8'(int'(30.0 * $cos(angle + 1.0471975511965976)))};
+    return {{4{sample_b}}, {4{sample_a}}};
+  endfunction
+
+  function automatic logic [127:0] view_shift_tone(input int run, input int pulse);
+    if (pulse >= VIEW_SHIFT_PULSES - VIEW_COMMON_PULSES || run == 0)
+      return view_tone(pulse);
+    return view_tone(pulse + 32);
+  endfunction
+
+  // CLOCKS AND TRAFFIC OF THE CASE
+  // Both runs see the same edges, because a run lasts a whole number of scan periods.
+  task automatic view_dsp_clock(input longint last_ps);
+    int cycle;
+    for (longint c = 1; c * 1000 <= last_ps; c++) begin
+      wait_until(c * 1000);
+      dsp_clk = 1'b1;
+
+      wait_until(c * 1000 + 500);
+      dsp_clk = 1'b0;
+      cycle = int'(c % VIEW_RUN_CYCLES);
+      if (cycle >= VIEW_FIRST && cycle < VIEW_FIRST + VIEW_WINDOW)
+        view_outputs[c / VIEW_RUN_CYCLES][cycle - VIEW_FIRST] = {scan_out, ring_out, fec_valid, fec_data};
+      if (!view_shifting) begin
+        data_in = view_data(cycle);
+        data_valid = 1'b1;
+      end
+    end
+  endtask
+
+  task automatic view_tone_clock(input longint last_ps);
+    for (longint c = 1; c * 1000 + VIEW_TONE_PHASE_PS <= last_ps; c++) begin
+      wait_until(c * 1000 + VIEW_TONE_PHASE_PS);
+      tone_clk = 1'b1;
+
+      wait_until(c * 1000 + VIEW_TONE_PHASE_PS + 500);
+      tone_clk = 1'b0;
+      if (!view_shifting) begin
+        tone_in = view_tone(int'(c % VIEW_RUN_CYCLES));
+        tone_valid = 1'b1;
+      end
+    end
+  endtask
+
+  task automatic view_cfg_clock(input longint last_ps);
+    for (longint k = 1; k * 5000 + VIEW_CFG_PHASE_PS <= last_ps; k++) begin
+      wait_until(k * 5000 + VIEW_CFG_PHASE_PS);
+      cfg_clk = 1'b1;
+
+      wait_until(k * 5000 + VIEW_CFG_PHASE_PS + 2500);
+      cfg_clk = 1'b0;
+    end
+  endtask
+
+  // ONE RUN
+  task automatic view_run(input int run);
+    longint start;
+    start = longint'(run) * VIEW_RUN_PS;
+
+    // Full reset
+    wait_until(start + VIEW_QUIET_PS);
+    dsp_rst_n = 1'b0;
+    tone_rst_n = 1'b0;
+    cfg_rst_n = 1'b0;
+    wait_until(start + longint'(VIEW_RESET_CYCLES) * 1000 + VIEW_QUIET_PS);
+    dsp_rst_n = 1'b1;
+    tone_rst_n = 1'b1;
+    cfg_rst_n = 1'b1;
+
+    // Register ring
+    repeat (4) @(negedge cfg_clk);
+    for (int i = 17; i >= 0; i--) begin
+      ring_in = VIEW_REGISTERS[i];
+      ring_shift = 1'b1;
+      @(negedge cfg_clk);
+    end
+    ring_in = 8'd0;
+    ring_shift = 1'b0;
+    ring_update = 1'b1;
+    @(negedge cfg_clk);
+    ring_update = 1'b0;
+
+    // Test mode without a reset, after the rings have filled with traffic
+    wait_until(start + VIEW_ENTRY_PS);
+    scan_en = 1'b1;
+    wait_until(start + VIEW_ENTRY_PS + 5000);
+    test_mode = 1'b1;
+
+    // Shift. Only the tone words differ between the runs, up to the last few pulses.
+    wait_until(start + VIEW_SHIFT_PS);
+    view_shifting = 1'b1;
+    for (int i = 0; i < VIEW_SHIFT_PULSES; i++) begin
+      wait_until(start + VIEW_SHIFT_PS + longint'(i) * SCAN_PERIOD_PS);
+      data_in = view_data(i);
+      data_valid = 1'b1;
+      tone_in = view_shift_tone(run, i);
+      tone_valid = 1'b1;
+      wait_until(start + VIEW_SHIFT_PS + longint'(i) * SCAN_PERIOD_PS + 3000);
+      if (scan_out != 8'd0)
+        view_chains = 1'b1;
+      scan_clk = 1'b1;
+      wait_until(start + VIEW_SHIFT_PS + longint'(i) * SCAN_PERIOD_PS + 8000);
+      scan_clk = 1'b0;
+    end
+
+    // Back to func, again without a reset
+    wait_until(start + VIEW_EXIT_PS);
+    test_mode = 1'b0;
+    view_shifting = 1'b0;
+    wait_until(start + VIEW_EXIT_PS + 5000);
+    scan_en = 1'b0;
+  endtask
+
+  task automatic run_view_case();
+    int valid_words;
+    int first_difference;
+
+    dsp_cycles = 2 * VIEW_RUN_CYCLES;
+
+    // Watchdog
+    fork
+      begin
+        automatic int watched = case_index;
+        wait_until(2 * VIEW_RUN_PS + WATCHDOG_PS);
+        if (watched == case_index) begin
+          $display("shrx_tb: watchdog, case %s did not end by %.3f ns", test_name, $realtime);
+          $display("BENCH FAIL");
+          $finish;
+        end
+      end
+    join_none
+
+    fork
+      view_dsp_clock(2 * VIEW_RUN_PS);
+      view_tone_clock(2 * VIEW_RUN_PS);
+      view_cfg_clock(2 * VIEW_RUN_PS);
+      begin
+        view_run(0);
+        view_run(1);
+      end
+    join
+
+    // Compare the two runs
+    // In the first VIEW_LOOKBACK cycles after the exit the tone reads reach back into the slots that
+    // the shift would have written, so valid words there are what makes the comparison count. After
+    // scan insertion the shift moves the chains instead, and the zeros shifted in replace the lookback
+    // and every other register, so there the count is not required.
+    valid_words = 0;
+    first_difference = -1;
+    for (int i = 0; i < VIEW_WINDOW; i++) begin
+      dsp_checked++;
+      if (i < VIEW_LOOKBACK && view_outputs[0][i][96])
+        valid_words++;
+      if (view_outputs[0][i] == view_outputs[1][i])
+        continue;
+      fec_mismatches++;
+      if (first_difference < 0)
+        first_difference = i;
+      if (fec_mismatches <= SHOWN)
+        $display("shrx_tb: dsp cycle %0d after the exit from test mode: scan_out, ring_out, fec_valid and fec_data %h in the first run, %h in the second",
+                 i + 1, view_outputs[0][i], view_outputs[1][i]);
+    end
+    $display("shrx_tb: case %s: %0d dsp cycles compared after the exit, %0d differ (first %0d), %0d valid words in the first %0d",
+             test_name, VIEW_WINDOW, fec_mismatches, first_difference + 1, valid_words, VIEW_LOOKBACK);
+    if (view_chains)
+      $display("shrx_tb: case %s: scan_out moved in the shift, so the chains held the state and the valid words are not counted",
+               test_name);
+    else if (valid_words < VIEW_LOOKBACK / 2)
+      case_error($sformatf("only %0d valid words in the first %0d dsp cycles after the exit", valid_words, VIEW_LOOKBACK));
+  endtask
+
   // RUN
   task automatic run_case();
     apply_dsp(0);
@@ -824,11 +1044,15 @@
       test_name = case_names[case_index];
       case_folder = {cases_root, "/", test_name, "/"};
 
-      load_params();
-      if (case_errors == 0)
-        load_lines();
-      if (case_errors == 0)
-        run_case();
+      if (test_name == VIEW_CASE) begin
+        run_view_case();
+      end else begin
+        load_params();
+        if (case_errors == 0)
+          load_lines();
+        if (case_errors == 0)
+          run_case();
+      end
       finish_case();
     end
 
