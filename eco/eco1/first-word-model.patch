reference model: the tone read counter is seeded in the cycle that ends the dsp reset
--- a/model/shrx_model.py
+++ b/model/shrx_model.py
@@ -887,7 +887,12 @@
         self.tone_early = early
 
         # tone read counter
-        if reset or not self.fill_sync[1]:
+        # It is seeded in the cycle that ends the dsp reset, so that the first cycle out of reset issues a
+        # read. At Ld = 0 that read belongs to the first data word accepted.
+        accept = not in_sync_reset and (not self.filling or self.pointer == ADDRESS_MASK)
+        ends_reset = accept and self.filling
+        seed = (ends_reset or not reset) and self.fill_sync[1]
+        if not seed:
             self.tone_loaded = 0
             self.tone_counter = (self.tone_counter + 1) & ADDRESS_MASK
         elif not self.tone_loaded:
@@ -897,8 +902,6 @@
             self.tone_counter = (self.tone_counter + 1) & ADDRESS_MASK
 
         # input register, write pointer and marker fill
-        accept = not in_sync_reset and (not self.filling or self.pointer == ADDRESS_MASK)
-        ends_reset = accept and self.filling
         self.input_word = clamp_word(word) if accept and valid else MARKER
         if in_sync_reset:
             self.pointer = 0
