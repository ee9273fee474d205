Bench and reference model of the hand-off ECO, in which the doublet flag also drives the waste output.
Apply with patch -p1 at the repository root, to a copy of the frozen tree.

--- a/model/sdu_model_pkg.sv
+++ b/model/sdu_model_pkg.sv
@@ -1014,7 +1014,8 @@
     bit doublet_waste;
 
     function new();
-      doublet_waste = 1'b0;
+      // The hand-off ECO ORs the doublet flag into the waste output
+      doublet_waste = 1'b1;
       late_decisions = 0;
       queue_overflows = 0;
       ambiguities = 0;
