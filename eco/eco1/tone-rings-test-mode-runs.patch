bench runs: tone_rings_test_mode joins test_mode
--- a/design.json
+++ b/design.json
@@ -54,7 +54,7 @@
       "+test=mimo_start,mimo_wrong_lock_start,level_low,level_high,update_bias +cases=build/eco1/tests/cases",
       "+test=saturation,agc_zero_gain,coefficient_limit,agc_target_max,agc_full_scale +cases=build/eco1/tests/cases",
       "+test=valid_gaps,update_saturation,null_count_stop +cases=build/eco1/tests/cases",
-      "+test=test_mode +cases=build/eco1/tests/cases"
+      "+test=test_mode,tone_rings_test_mode +cases=build/eco1/tests/cases"
     ]
   },
   "spec": "build/eco1/doc/specification.rst",
