Release 1.1: the MIMO update rounds to nearest through a round bit per step entry, and the gain loop holds its step at 0 in a dead band about the AGC target.
--- a/rtl/mimo_update.sv
+++ b/rtl/mimo_update.sv
@@ -46,6 +46,12 @@
     return $signed({value, 8'b0}) >>> shift;
   endfunction
 
+  // Last bit that the step's shift drops. It is forced to 0 below a shift of 9, which also keeps
+  // shift - 1 from wrapping at a shift of 0.
+  function automatic logic rounding(input logic signed [SUM_WIDTH:0] value, input logic [4:0] shift);
+    return shift >= 5'd9 && 1'(scale(value, shift - 5'd1));
+  endfunction
+
   // SLICER AND ERROR
 
   // The blind error is y inside the slicer amplitude, -y outside it and 0 on it. It is found
@@ -361,12 +367,28 @@
   logic [4:0]                   shift;
   logic signed [STEP_WIDTH-1:0] step [4][4];
 
+  // The round bits are packed, so that synthesis does not take them as a memory. One more memory in
+  // this module changed how the step and accumulator words were grouped, and with it their flop names.
+  // Each bit has a process of its own and is read through an unpacked copy, since a simulator may not
+  // index a packed array of two dimensions by a loop variable.
+  logic [3:0][3:0]              round_bit;  // bit shift-1 of sum <<< 8, 0 below a shift of 9
+  logic                         round_carry [4][4];
+
+  for (genvar i = 0; i < 4; i++) begin : g_round_row
+    for (genvar j = 0; j < 4; j++) begin : g_round_column
+      always_ff @(posedge clock) round_bit[i][j] <= rounding(sum[i][j], shift);
+      assign round_carry[i][j] = round_bit[i][j];
+    end
+  end
+
   assign shift = blind_sum ? blind_shift : mimo_shift;
 
+  // The round bit is kept in its own register and enters the accumulate as its carry, because
+  // adding it to the step would put a carry chain after the shifter, which this cycle cannot take.
   always_ff @(posedge clock) begin
     for (int i = 0; i < 4; i++) begin
       for (int j = 0; j < 4; j++) begin
         step[i][j] <= scale(sum[i][j], shift);
       end
     end
   end
@@ -394,7 +416,9 @@
   always_comb begin
     for (int i = 0; i < 4; i++) begin
       for (int j = 0; j < 4; j++) begin
-        unsaturated[i][j] = 25'(accumulator[i][j]) + 25'(step[i][j]);
+        // The round bit enters as the carry out of an extra low bit, which is set in the accumulator.
+        // As a third addend it gave synthesis a three-input sum with one more carry-save level.
+        unsaturated[i][j] = 25'(({25'(accumulator[i][j]), 1'b1} + {25'(step[i][j]), round_carry[i][j]}) >> 1);
         updated[i][j] = saturate(unsaturated[i][j]);
         negated[i][j] = saturate(-unsaturated[i][j]);
       end
--- a/rtl/tone_condition.sv
+++ b/rtl/tone_condition.sv
@@ -195,6 +195,42 @@
 
   assign power_error = error_sum + error_carry;
 
+  // DEAD BAND
+  // Both ends are compared on the carry-save pair in trees of their own, in parallel with the error
+  // and its shifter. The band is open at both ends, so it holds while 56 * agc_target - P_T is below 0
+  // and 72 * agc_target - P_T - 1 is at least 0.
+  logic [3:0][17:0]   low_rows;
+  logic [17:0]        low_sum;
+  logic [17:0]        low_carry;
+  logic signed [17:0] low_difference;
+  logic [3:0][17:0]   high_rows;
+  logic [17:0]        high_sum;
+  logic [17:0]        high_carry;
+  logic signed [17:0] high_difference;
+  logic               dead_band;
+
+  assign low_rows[0] = ~square_sum_reg;
+  assign low_rows[1] = ~square_carry_reg;
+  assign low_rows[2] = {4'b0, agc_target, 6'd3};
+  assign low_rows[3] = ~{7'b0, agc_target, 3'b0};
+
+  carry_save_tree #(.ROWS(4), .WIDTH(18)) u_low_tree (
+    .rows(low_rows), .sum(low_sum), .carry(low_carry));
+
+  assign low_difference = low_sum + low_carry;
+
+  assign high_rows[0] = ~square_sum_reg;
+  assign high_rows[1] = ~square_carry_reg;
+  assign high_rows[2] = {4'b0, agc_target, 6'b0};
+  assign high_rows[3] = {7'b0, agc_target, 3'd1};
+
+  carry_save_tree #(.ROWS(4), .WIDTH(18)) u_high_tree (
+    .rows(high_rows), .sum(high_sum), .carry(high_carry));
+
+  assign high_difference = high_sum + high_carry;
+
+  assign dead_band = low_difference < 0 && high_difference >= 0;
+
   // LEAST STEP
   // A positive error that shifts to zero steps the gain by one, so that a gain of 0 can recover at any
   // agc_shift. The case is found from the error bits at and above the shift, beside the shifter, and
@@ -213,8 +249,10 @@
 
   assign least_step = !power_error[17] && |power_error[16:0] && !(|kept_bits);
 
+  // The band clears the step with a mask rather than a reset of the register, so that synthesis keeps
+  // the step register as the plain flops of release 1.0, under their names.
   always_ff @(posedge clock) begin
-    gain_step <= {shifted_error[17:1], shifted_error[0] || least_step};
+    gain_step <= {shifted_error[17:1], shifted_error[0] || least_step} & {18{!dead_band}};
   end
 
   // GAIN UPDATE
