bench runs: the tone reset cases join reset_each
--- a/design.json
+++ b/design.json
@@ -45,7 +45,7 @@
     "plusargs": [
       "+test=workload +cases=build/eco1/tests/cases",
       "+test=port_down,collapse_reload,same_payload +cases=build/eco1/tests/cases",
-      "+test=reset_each +cases=build/eco1/tests/cases",
+      "+test=reset_each,tone_reset_slot,tone_reset_collision +cases=build/eco1/tests/cases",
       "+test=reset_together,update_rounding_free +cases=build/eco1/tests/cases",
       "+test=ring_update,phase_boundaries,start_words_change +cases=build/eco1/tests/cases",
       "+test=span_positive,update_rounding_blind +cases=build/eco1/tests/cases",
