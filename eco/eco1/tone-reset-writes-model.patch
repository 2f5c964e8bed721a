reference model: the tone rings are not written while the synchronized tone reset is asserted, except at the edge where it arrives
--- a/model/shrx_model.py
+++ b/model/shrx_model.py
@@ -695,6 +695,7 @@
         self.gray = 0
         self.fill_flag = 0
         self.last_write = -1
+        self.was_in_reset = True
         self.determined = False
         self.reset_edges = 0
 
@@ -706,8 +707,15 @@
         in_reset = not self.synchronizer[1]
 
         # ring write
-        self.ring[self.pointer] = self.input_word
-        self.last_write = self.pointer
+        # Nothing is written while the synchronized reset is asserted, so that the dsp side's reads before
+        # it sees the fill flag fall find the words of before the reset. The enable is registered, so the
+        # write at the edge where the assertion arrives still goes ahead.
+        if in_reset and self.was_in_reset:
+            self.last_write = -1
+        else:
+            self.ring[self.pointer] = self.input_word
+            self.last_write = self.pointer
+        self.was_in_reset = in_reset
 
         # input register
         accept = not in_reset and (not self.filling or self.pointer == ADDRESS_MASK)
