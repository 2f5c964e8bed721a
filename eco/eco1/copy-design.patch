design.json of the copy: every source, the bench and its case folder under build/eco1
--- a/design.json
+++ b/design.json
@@ -1,29 +1,29 @@
 {
   "top": "shrx",
   "files": [
-    "rtl/sync_bit.sv",
-    "rtl/reset_sync.sv",
-    "rtl/clock_gate.sv",
-    "rtl/clock_mux.sv",
-    "rtl/clock_control.sv",
-    "rtl/ring_ram.sv",
-    "rtl/write_sequencer.sv",
-    "rtl/ring_buffer.sv",
-    "rtl/data_read_control.sv",
-    "rtl/tone_read_control.sv",
-    "rtl/input_stage.sv",
-    "rtl/config_ring.sv",
-    "rtl/config_copy.sv",
-    "rtl/booth_rows.sv",
-    "rtl/carry_save_tree.sv",
-    "rtl/tone_condition.sv",
-    "rtl/lo_loop.sv",
-    "rtl/mixer.sv",
-    "rtl/paired_product_rows.sv",
-    "rtl/mimo_lane.sv",
-    "rtl/mimo_filter.sv",
-    "rtl/mimo_update.sv",
-    "rtl/shrx.sv"
+    "build/eco1/rtl/sync_bit.sv",
+    "build/eco1/rtl/reset_sync.sv",
+    "build/eco1/rtl/clock_gate.sv",
+    "build/eco1/rtl/clock_mux.sv",
+    "build/eco1/rtl/clock_control.sv",
+    "build/eco1/rtl/ring_ram.sv",
+    "build/eco1/rtl/write_sequencer.sv",
+    "build/eco1/rtl/ring_buffer.sv",
+    "build/eco1/rtl/data_read_control.sv",
+    "build/eco1/rtl/tone_read_control.sv",
+    "build/eco1/rtl/input_stage.sv",
+    "build/eco1/rtl/config_ring.sv",
+    "build/eco1/rtl/config_copy.sv",
+    "build/eco1/rtl/booth_rows.sv",
+    "build/eco1/rtl/carry_save_tree.sv",
+    "build/eco1/rtl/tone_condition.sv",
+    "build/eco1/rtl/lo_loop.sv",
+    "build/eco1/rtl/mixer.sv",
+    "build/eco1/rtl/paired_product_rows.sv",
+    "build/eco1/rtl/mimo_lane.sv",
+    "build/eco1/rtl/mimo_filter.sv",
+    "build/eco1/rtl/mimo_update.sv",
+    "build/eco1/rtl/shrx.sv"
   ],
   "inc": [],
   "clocks": [
@@ -39,26 +39,26 @@
   ],
   "bench": {
     "top": "shrx_tb",
-    "files": ["tb/shrx_tb.sv"],
+    "files": ["build/eco1/tb/shrx_tb.sv"],
     "inc": [],
-    "data": ["tests/cases"],
+    "data": ["build/eco1/tests/cases"],
     "plusargs": [
-      "+test=workload",
-      "+test=port_down,collapse_reload,same_payload",
-      "+test=reset_each",
-      "+test=reset_together",
-      "+test=ring_update,phase_boundaries,start_words_change",
-      "+test=span_positive",
-      "+test=span_negative",
-      "+test=tone_split",
-      "+test=mimo_start,mimo_wrong_lock_start,level_low,level_high",
-      "+test=saturation,agc_zero_gain,coefficient_limit,agc_target_max",
-      "+test=valid_gaps",
-      "+test=test_mode"
+      "+test=workload +cases=build/eco1/tests/cases",
+      "+test=port_down,collapse_reload,same_payload +cases=build/eco1/tests/cases",
+      "+test=reset_each +cases=build/eco1/tests/cases",
+      "+test=reset_together +cases=build/eco1/tests/cases",
+      "+test=ring_update,phase_boundaries,start_words_change +cases=build/eco1/tests/cases",
+      "+test=span_positive +cases=build/eco1/tests/cases",
+      "+test=span_negative +cases=build/eco1/tests/cases",
+      "+test=tone_split +cases=build/eco1/tests/cases",
+      "+test=mimo_start,mimo_wrong_lock_start,level_low,level_high +cases=build/eco1/tests/cases",
+      "+test=saturation,agc_zero_gain,coefficient_limit,agc_target_max +cases=build/eco1/tests/cases",
+      "+test=valid_gaps +cases=build/eco1/tests/cases",
+      "+test=test_mode +cases=build/eco1/tests/cases"
     ]
   },
-  "spec": "doc/specification.rst",
-  "model": "model/shrx_model.py",
+  "spec": "build/eco1/doc/specification.rst",
+  "model": "build/eco1/model/shrx_model.py",
   "macros": ["fakeregfile_128x64"],
   "platform": "asap7",
   "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
