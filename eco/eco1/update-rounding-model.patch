reference model: the MIMO update rounds to nearest, halves up, in every form
--- a/model/shrx_model.py
+++ b/model/shrx_model.py
@@ -598,12 +598,15 @@
         else:
             sums = self._sums(errors, mixed)
             shift = mimo_shift
+            # Round to nearest, halves up, so that the step has no downward bias.
+            rounding = (1 << (shift - 1)) if shift else 0
             if self.phase == FREE:
                 for index in range(16):
-                    c[index] = saturate(c[index] + ((sums[index] << 8) >> shift), 524287)
+                    c[index] = saturate(c[index] + (((sums[index] << 8) + rounding) >> shift), 524287)
             else:
                 x_step = (sums[0] + sums[5], sums[1] - sums[4], sums[2] + sums[7], sums[3] - sums[6])
-                x_row = tuple(saturate(c[j] + ((x_step[j] << 8) >> shift), 524287) for j in range(4))
+                x_row = tuple(saturate(c[j] + (((x_step[j] << 8) + rounding) >> shift), 524287)
+                              for j in range(4))
                 c[0:4] = x_row
                 c[4:8] = rotation(x_row)
                 if self.phase == COMPLEX_X:
@@ -611,7 +614,7 @@
                 else:
                     y_step = (sums[8] + sums[13], sums[9] - sums[12],
                               sums[10] + sums[15], sums[11] - sums[14])
-                    y_row = tuple(saturate(c[8 + j] + ((y_step[j] << 8) >> shift), 524287)
+                    y_row = tuple(saturate(c[8 + j] + (((y_step[j] << 8) + rounding) >> shift), 524287)
                                   for j in range(4))
                     yq_row = rotation(y_row)
                 c[8:12] = y_row
