bench runs: the rounding edge cases join four runs
--- a/design.json
+++ b/design.json
@@ -46,14 +46,14 @@
       "+test=workload +cases=build/eco1/tests/cases",
       "+test=port_down,collapse_reload,same_payload +cases=build/eco1/tests/cases",
       "+test=reset_each +cases=build/eco1/tests/cases",
-      "+test=reset_together +cases=build/eco1/tests/cases",
+      "+test=reset_together,update_rounding_free +cases=build/eco1/tests/cases",
       "+test=ring_update,phase_boundaries,start_words_change +cases=build/eco1/tests/cases",
-      "+test=span_positive +cases=build/eco1/tests/cases",
-      "+test=span_negative +cases=build/eco1/tests/cases",
+      "+test=span_positive,update_rounding_blind +cases=build/eco1/tests/cases",
+      "+test=span_negative,update_shift_ends +cases=build/eco1/tests/cases",
       "+test=tone_split +cases=build/eco1/tests/cases",
       "+test=mimo_start,mimo_wrong_lock_start,level_low,level_high,update_bias +cases=build/eco1/tests/cases",
       "+test=saturation,agc_zero_gain,coefficient_limit,agc_target_max,agc_full_scale +cases=build/eco1/tests/cases",
-      "+test=valid_gaps +cases=build/eco1/tests/cases",
+      "+test=valid_gaps,update_saturation +cases=build/eco1/tests/cases",
       "+test=test_mode +cases=build/eco1/tests/cases"
     ]
   },
