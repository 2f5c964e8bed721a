Release 1.1: the null guard's count changes on ok words alone, so that idle gating changes no state
--- a/rtl/lo_loop.sv
+++ b/rtl/lo_loop.sv
@@ -275,11 +275,12 @@
   assign null_reached = null_count_next >= {1'b0, null_words, 4'b0};
   assign swap = ok_delay[10] && guard_on && null_word && null_reached;
 
+  // The count changes on ok words alone, so that a gated branch and a free one count alike.
   always_ff @(posedge clock) begin
-    if (reset || !guard_on) begin
+    if (reset) begin
       null_count <= '0;
     end else if (ok_delay[10]) begin
-      if (null_word && !null_reached) begin
+      if (guard_on && null_word && !null_reached) begin
         null_count <= null_count_next[11:0];
       end else begin
         null_count <= '0;
