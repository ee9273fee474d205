The doublet flag also fires the waste output (sort_out[3]) and is kept in last_fired_mask[3].

--- a/rtl/sdu_scheduler.sv
+++ b/rtl/sdu_scheduler.sv
@@ -74,6 +74,7 @@
   logic        fire_valid;
   logic [3:0]  fire_mask;
   logic        fire_doublet;
+  logic [3:0]  fire_outputs;
   logic [23:0] fire_time;
   logic [23:0] pulse_cycles;
   logic [3:0]  periods_held;
@@ -192,13 +193,16 @@
     fire_time <= head_due ? entry_time[head] : arrival_time;
   end
 
+  // A doublet also fires the waste output
+  assign fire_outputs = {fire_mask[3] | fire_doublet, fire_mask[2:0]};
+
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       last_fired_mask <= 4'd0;
       last_fired_doublet <= 1'b0;
       last_fired_time <= 24'd0;
     end else if (fire_valid) begin
-      last_fired_mask <= fire_mask;
+      last_fired_mask <= fire_outputs;
       last_fired_doublet <= fire_doublet;
       last_fired_time <= fire_time;
     end
@@ -277,7 +281,7 @@
         if (!sort_enable) begin
           sort_out[k] <= 1'b0;
           remaining[k] <= 24'd0;
-        end else if (fire_mask[k]) begin
+        end else if (fire_outputs[k]) begin
           sort_out[k] <= 1'b1;
           remaining[k] <= pulse_cycles - 24'd1;
         end else if (remaining[k] != 24'd0) begin
