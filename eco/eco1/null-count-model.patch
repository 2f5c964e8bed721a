reference model: the null guard's count changes on ok words alone
--- a/model/shrx_model.py
+++ b/model/shrx_model.py
@@ -321,8 +321,10 @@
         power_used = self.power_previous
         self.power_previous = self.power_recent
         guard = settings.lo_enable and settings.null_enable and settings.null_words != 0
-        count = self.null_count if guard else 0
+        count = self.null_count
         if late is not None:
+            if not guard:
+                count = 0
             tone_late, start_weights, lo, word_power, null_shift, shift = late
             lo_re, lo_im = lo
             square = (lo_re * lo_re + lo_im * lo_im) >> POWER_SHIFT
