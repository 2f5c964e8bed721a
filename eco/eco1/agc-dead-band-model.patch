reference model: no gain step while 8|E| is below the target
--- a/model/shrx_model.py
+++ b/model/shrx_model.py
@@ -234,12 +234,17 @@
         # The target and the step are taken in cycle a+6, where the RTL shifts the power error.
         power = self.power[0]
         if power is not None:
-            difference = (settings.agc_target << TARGET_SHIFT) - power
+            target = settings.agc_target << TARGET_SHIFT
+            difference = target - power
             step = difference >> settings.agc_shift
             # A positive difference that shifts to 0 still gives +1, so that a gain at 0 recovers at
             # every agc_shift. A negative one never shifts to 0, because the shift rounds down.
             if step == 0 and difference > 0:
                 step = 1
+            # Dead band of 1/8 of the target on either side, against the cycle of unit steps about the
+            # target. A gain of 0 lies outside it at every target above 0, so the least step still acts.
+            if 8 * abs(difference) < target:
+                step = 0
             self.gain_step = step
 
         # power, cycle a+5
