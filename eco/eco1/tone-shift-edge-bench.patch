testbench: tone_rings_test_mode changes its shift inputs just after each scan_clk rise, and the tone word after the last rise differs between its two runs
--- a/tb/shrx_tb.sv
+++ b/tb/shrx_tb.sv
@@ -660,6 +660,7 @@
   localparam int VIEW_HANDOVER_CYCLES = 30;
   localparam int VIEW_SHIFT_PULSES = 1300;          // longer than every scan chain (1,221 flops)
   localparam int VIEW_COMMON_PULSES = 16;           // last pulses, with the same tone word in both runs
+  localparam longint VIEW_INPUT_PS = 400;           // after each scan_clk rise, inside the shift budgets
   localparam int VIEW_WINDOW = 400;                 // dsp cycles compared after the exit
   localparam int VIEW_LOOKBACK = 200;               // tone lookback, Ld is 2
   localparam logic [7:0] VIEW_REGISTERS [18] = '{8'd8, 8'd13, 8'd64, 8'd7, 8'd8, 8'd7, 8'd16, 8'd2, 8'd0,
@@ -697,8 +698,9 @@
     return {{4{sample_b}}, {4{sample_a}}};
   endfunction
 
+  // The word after the last pulse differs again, because it is on tone_in at the last falling edge.
   function automatic logic [127:0] view_shift_tone(input int run, input int pulse);
-    if (pulse >= VIEW_SHIFT_PULSES - VIEW_COMMON_PULSES || run == 0)
+    if (run == 0 || (pulse >= VIEW_SHIFT_PULSES - VIEW_COMMON_PULSES && pulse < VIEW_SHIFT_PULSES))
       return view_tone(pulse);
     return view_tone(pulse + 32);
   endfunction
@@ -781,19 +783,26 @@
     wait_until(start + VIEW_ENTRY_PS + 5000);
     test_mode = 1'b1;
 
-    // Shift. Only the tone words differ between the runs, up to the last few pulses.
+    // Shift. Only the tone words differ between the runs, except at the last few pulses.
+    // Every input changes VIEW_INPUT_PS after a rise of scan_clk. A tone branch that shifts on the falling
+    // edge therefore takes the word after the last rise, which differs between the runs, and the first
+    // tone edge after the exit writes it to the tone rings.
     wait_until(start + VIEW_SHIFT_PS);
     view_shifting = 1'b1;
+    data_in = view_data(0);
+    data_valid = 1'b1;
+    tone_in = view_shift_tone(run, 0);
+    tone_valid = 1'b1;
     for (int i = 0; i < VIEW_SHIFT_PULSES; i++) begin
-      wait_until(start + VIEW_SHIFT_PS + longint'(i) * SCAN_PERIOD_PS);
-      data_in = view_data(i);
-      data_valid = 1'b1;
-      tone_in = view_shift_tone(run, i);
-      tone_valid = 1'b1;
       wait_until(start + VIEW_SHIFT_PS + longint'(i) * SCAN_PERIOD_PS + 3000);
       if (scan_out != 8'd0)
         view_chains = 1'b1;
       scan_clk = 1'b1;
+
+      wait_until(start + VIEW_SHIFT_PS + longint'(i) * SCAN_PERIOD_PS + 3000 + VIEW_INPUT_PS);
+      data_in = view_data(i + 1);
+      tone_in = view_shift_tone(run, i + 1);
+
       wait_until(start + VIEW_SHIFT_PS + longint'(i) * SCAN_PERIOD_PS + 8000);
       scan_clk = 1'b0;
     end
