bench runs: update_bias after the MIMO start cases
--- a/design.json
+++ b/design.json
@@ -51,7 +51,7 @@
       "+test=span_positive +cases=build/eco1/tests/cases",
       "+test=span_negative +cases=build/eco1/tests/cases",
       "+test=tone_split +cases=build/eco1/tests/cases",
-      "+test=mimo_start,mimo_wrong_lock_start,level_low,level_high +cases=build/eco1/tests/cases",
+      "+test=mimo_start,mimo_wrong_lock_start,level_low,level_high,update_bias +cases=build/eco1/tests/cases",
       "+test=saturation,agc_zero_gain,coefficient_limit,agc_target_max +cases=build/eco1/tests/cases",
       "+test=valid_gaps +cases=build/eco1/tests/cases",
       "+test=test_mode +cases=build/eco1/tests/cases"
