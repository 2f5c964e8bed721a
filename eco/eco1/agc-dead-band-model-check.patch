model check S3: a link seed whose X pair still collapses with the dead band
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -71,7 +71,7 @@
 S3_CONVERGED_WORDS = 3000
 S3_DOWN_CYCLES = 500
 S3_REPAIR_WORDS = 1000
-S3_SEED = 14                # a link seed with which both X outputs settle on XI when unguarded
+S3_SEED = 25                # a link seed with which both X outputs settle on XI when unguarded
 
 # S5: the complex phases run longer than in the cases, so that the X rows have settled before the Y rows
 # take their complement. From S5_SETTLE_WORDS after the complex Y phase, over the next
