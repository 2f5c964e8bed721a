bench runs: the dead band cases join tone_split
--- a/design.json
+++ b/design.json
@@ -50,7 +50,7 @@
       "+test=ring_update,phase_boundaries,start_words_change +cases=build/eco1/tests/cases",
       "+test=span_positive,update_rounding_blind +cases=build/eco1/tests/cases",
       "+test=span_negative,update_shift_ends +cases=build/eco1/tests/cases",
-      "+test=tone_split +cases=build/eco1/tests/cases",
+      "+test=tone_split,agc_band_ends,agc_band_recovery +cases=build/eco1/tests/cases",
       "+test=mimo_start,mimo_wrong_lock_start,level_low,level_high,update_bias +cases=build/eco1/tests/cases",
       "+test=saturation,agc_zero_gain,coefficient_limit,agc_target_max,agc_full_scale +cases=build/eco1/tests/cases",
       "+test=valid_gaps,update_saturation +cases=build/eco1/tests/cases",
