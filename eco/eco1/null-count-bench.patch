bench runs: null_count_stop joins valid_gaps
--- a/design.json
+++ b/design.json
@@ -53,7 +53,7 @@
       "+test=tone_split,agc_band_ends,agc_band_recovery +cases=build/eco1/tests/cases",
       "+test=mimo_start,mimo_wrong_lock_start,level_low,level_high,update_bias +cases=build/eco1/tests/cases",
       "+test=saturation,agc_zero_gain,coefficient_limit,agc_target_max,agc_full_scale +cases=build/eco1/tests/cases",
-      "+test=valid_gaps,update_saturation +cases=build/eco1/tests/cases",
+      "+test=valid_gaps,update_saturation,null_count_stop +cases=build/eco1/tests/cases",
       "+test=test_mode +cases=build/eco1/tests/cases"
     ]
   },
