Release 1.1: the tone rings are not written while the synchronized tone reset is asserted, through a registered write enable
--- a/rtl/shrx.sv
+++ b/rtl/shrx.sv
@@ -111,6 +111,7 @@
   logic       tone_accept;
   logic [8:0] tone_pointer_gray;
   logic       tone_fill_done;
+  logic       tone_write_enable;
 
   write_sequencer u_dsp_sequencer (
     .clock         (free_clock),
@@ -120,6 +121,7 @@
     .accept        (data_accept),
     .reset         (dsp_reset),
     .reset_release (dsp_reset_release),
+    .write_enable  (),
     .pointer_gray  (),
     .fill_done     ()
   );
@@ -132,6 +134,7 @@
     .accept        (tone_accept),
     .reset         (),
     .reset_release (),
+    .write_enable  (tone_write_enable),
     .pointer_gray  (tone_pointer_gray),
     .fill_done     (tone_fill_done)
   );
@@ -259,12 +262,6 @@
   logic [127:0] data_word;   // [63:0] X, [127:64] Y
   logic [127:0] tone_word;   // [63:0] A, [127:64] B
 
-  // The tone rings are not written in test mode, because a tone write and a dsp read of one macro
-  // in the same capture would cross between clocks inside the macro.
-  logic tone_write_enable;
-
-  assign tone_write_enable = !test_mode;
-
   ring_buffer #(
     .EARLY_DEPTH (3),
     .BYPASS      (1'b1)
--- a/rtl/write_sequencer.sv
+++ b/rtl/write_sequencer.sv
@@ -7,6 +7,7 @@
   output logic       accept,         // the input register takes the port at the coming edge
   output logic       reset,          // domain reset, held until the fill ends
   output logic       reset_release,  // the coming edge ends the domain reset
+  output logic       write_enable,   // the ring writes at the coming edge
   output logic [8:0] pointer_gray,   // to the other domain's synchronizer
   output logic       fill_done       // to the other domain's synchronizer
 );
@@ -36,6 +37,22 @@
     end
   end
 
+  // RING WRITE ENABLE
+  // No slot is written while the synchronized reset is asserted, so that reads which the other domain
+  // issues before it sees the fill flag fall still find the words written before the reset. The
+  // assertion is asynchronous, so the enable comes from a register, and at the edge where the assertion
+  // arrives the write of the word accepted before it still goes ahead. The release follows an edge, so
+  // the fill's first write (slot 0, at the next edge) is enabled from the release itself.
+  logic writing;
+
+  always_ff @(posedge clock) begin
+    writing <= reset_n;
+  end
+
+  // In test mode nothing is written, because a write of one clock and a read of the other in the same
+  // capture would cross between clocks inside the macro.
+  assign write_enable = (writing || (filling && reset_n)) && !test_mode;
+
   // POINTER AND FILL FLAG FOR THE OTHER DOMAIN
   always_ff @(posedge clock) begin
     if (!reset_n) begin
