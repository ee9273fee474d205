Bench and reference model of the hand-off ECO, in which the doublet flag also drives the waste output.
Apply with patch -p1 at the repository root, to a copy of the frozen tree.

--- a/model/sdu_model_pkg.sv
+++ b/model/sdu_model_pkg.sv
@@ -964,6 +964,12 @@
       entry_fire_ns.push_back(fire_ns);
       return 0;
     endfunction
+
+    // Outputs driven when an entry fires. After the hand-off ECO a doublet flag in the entry also drives the waste
+    // output, beside the outputs of its classes.
+    function int fired_outputs(int mask, bit doublet);
+      return doublet ? (mask | 8) : mask;
+    endfunction
   endclass
 
 endpackage
--- a/model/sdu_model_selftest.sv
+++ b/model/sdu_model_selftest.sv
@@ -408,6 +408,9 @@
     expect_value("after fires", scheduler.add(41, 9000.0, 5100.0, 5150.0, 0), 0);
     expect_value("late", scheduler.add(42, 9100.0, 5200.0, 5250.0, 1), 2);
     expect_value("scheduler ambiguity", scheduler.ambiguities, 0);
+    expect_value("plain entry outputs", scheduler.fired_outputs(4'b0110, 1'b0), 4'b0110);
+    expect_value("doublet adds waste", scheduler.fired_outputs(4'b0110, 1'b1), 4'b1110);
+    expect_value("doublet on waste", scheduler.fired_outputs(4'b1000, 1'b1), 4'b1000);
     expect_value("wrap distance", counter_distance(5, 24'hfffff0), 21);
     expect_value("wrap distance negative", counter_distance(24'hfffff0, 5), -21);
   endtask
--- a/tb/sdu_tb.sv
+++ b/tb/sdu_tb.sv
@@ -188,6 +188,7 @@
   bit pulse_level[4];
   bit pulse_long_reported[4];
   real early_rise[4][$];
+  int pulse_rises[4];
   real max_pulse_error = 0.0;
   int pulses_checked = 0;
   int fired_mask[$];
@@ -806,6 +807,7 @@
         end
       end
     end
+    mask = scheduler.fired_outputs(mask, doublet);
     if (mask != 0) begin
       for (int k = 0; k < 4; k++)
         if (mask[k])
@@ -991,6 +993,7 @@
     real programmed;
     int known;
     int result;
+    int mask;
     int length;
     int latency;
     int crop_errors;
@@ -1035,8 +1038,11 @@
       if (scheduler.ambiguities != known)
         fail($sformatf("stimulus depends on timing: %0s", scheduler.ambiguity));
       if (result == 0) begin
-        expect_fire(decision.klass, programmed - period_ns, programmed, programmed, 1'b1);
-        fired_mask.push_back(1 << decision.klass);
+        mask = scheduler.fired_outputs(1 << decision.klass, decision.doublet);
+        for (int k = 0; k < 4; k++)
+          if (mask[k])
+            expect_fire(k, programmed - period_ns, programmed, programmed, 1'b1);
+        fired_mask.push_back(mask);
         fired_doublet.push_back(decision.doublet);
         fired_ns.push_back(programmed);
         fired_line.push_back(decision.closing_line);
@@ -1121,6 +1127,7 @@
       void'(fire_regular[k].pop_front());
     end
     if (value && !pulse_level[k]) begin
+      pulse_rises[k]++;
       if (fire_low[k].size() > 0 && edge_ns > fire_low[k][0] + EPS && edge_ns <= fire_high[k][0] + EPS) begin
         if (fire_regular[k][0])
           note_pulse_error(fire_programmed[k][0], edge_ns);
@@ -1737,6 +1744,8 @@
     int extra;
     int tracked;
     int line_number;
+    int rises_before[4];
+    logic [31:0] fired;
     standard_setup(600, 1'b0, 800.0);
     nodes.push_back(split(20, 40, 1, 2));
     nodes.push_back(leaf(0));
@@ -1825,6 +1834,38 @@
 
     slot_reused_before_export();
 
+    // a doublet of class 1 and a plain cell of class 2 close on one line: outputs 1, 2 and waste fire together
+    nodes.delete();
+    nodes.push_back(split(20, 40, 1, 2));
+    nodes.push_back(leaf(2));
+    nodes.push_back(leaf(1));
+    load_tree(nodes);
+    plan = new();
+    for (int y = 0; y < 4; y++) begin
+      plan.add_run(y, 10, 3, y, 21);
+      plan.add_run(y, 20, 3, y, 22);
+    end
+    plan.add_run(4, 9, 5, 4, 21);
+    plan.add_run(4, 19, 5, 4, 22);
+    plan.add_run(5, 10, 13, 5, 21);
+    plan.add_run(6, 12, 9, 6, 21);
+    plan.add_run(7, 12, 9, 7, 21);
+    plan.add_column(2, 6, 40, 3, 23);
+    void'(plan.at(8));
+    rises_before = pulse_rises;
+    send_and_drain(plan, 64, 30000.0);
+    for (int k = 0; k < 4; k++)
+      if (pulse_rises[k] - rises_before[k] != (k == 0 ? 0 : 1))
+        fail($sformatf("doublet of class 1 beside a cell of class 2: sort_out[%0d] rose %0d times", k,
+                       pulse_rises[k] - rises_before[k]));
+    if (matched_class.size() < 2 || matched_class[$] + matched_class[$ - 1] != 3 || matched_class[$] == 0 ||
+        matched_class[$ - 1] == 0)
+      fail("doublet of class 1 beside a cell of class 2: records do not hold classes 1 and 2");
+    expect_last_fired("doublet beside a plain cell");
+    spi_read1(ADDRESS_LAST_FIRED, fired);
+    if (fired[4:0] !== 5'b11110)
+      fail($sformatf("doublet beside a plain cell: LAST_FIRED bits 4:0 read %b, expected 11110", fired[4:0]));
+
     check_counters(12'hfff);
     check_irq_status(7'h00, 7'h7f);
     feature_probes();
