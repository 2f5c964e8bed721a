Release 1.1: the tone read counter is seeded in the cycle that ends the dsp reset, so the first word after it is paired at Ld = 0
--- a/rtl/shrx.sv
+++ b/rtl/shrx.sv
@@ -248,6 +248,7 @@
   tone_read_control u_tone_read_control (
     .clock         (free_clock),
     .reset         (dsp_reset),
+    .reset_release (dsp_reset_release),
     .pointer_gray  (tone_pointer_gray),
     .fill_done     (tone_fill_done),
     .lookback_low  (tone_lookback_low),
--- a/rtl/tone_read_control.sv
+++ b/rtl/tone_read_control.sv
@@ -2,6 +2,7 @@
 module tone_read_control (
   input  logic       clock,
   input  logic       reset,          // dsp domain
+  input  logic       reset_release,  // the coming edge ends the dsp reset
   input  logic [8:0] pointer_gray,   // tone domain
   input  logic       fill_done,      // tone domain
   input  logic [7:0] lookback_low,
@@ -44,8 +45,14 @@
     assign pointer_sync[i] = ^gray_sync[8:i];
   end
 
+  // The counter is seeded in the cycle that ends the dsp reset, so that the first cycle out of reset
+  // already issues a read.
+  logic seed;
+
+  assign seed = (!reset || reset_release) && fill_sync;
+
   always_ff @(posedge clock) begin
-    if (!reset && fill_sync && !loaded) begin
+    if (seed && !loaded) begin
       counter <= pointer_sync + POINTER_OFFSET;
     end else begin
       counter <= counter + 9'd1;
@@ -53,7 +60,7 @@
   end
 
   always_ff @(posedge clock) begin
-    loaded <= !reset && fill_sync;
+    loaded <= seed;
   end
 
   // READ ISSUE
