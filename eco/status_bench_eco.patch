# ============================================================================
# status_bench_eco.patch : change order halt sweep with the STATUS fix
# ============================================================================
--- a/tb/innsbruck_me_tb.sv
+++ b/tb/innsbruck_me_tb.sv
@@ -2294,15 +2294,12 @@
       return;
     end
 
-    // The two cycles after EBREAK leaves EX show neither bit, and RUN is
-    // still 1 in both
+    // RUNNING in every cycle that reads RUN as 1, HALTED in every later one
     for (int step = 0; step < HALT_STEPS; step++) begin
       check_word($sformatf("CTRL at step %0d, %0d cycles from the clear of RUN", step, step - boundary),
                  run_seen[step], (step <= boundary) ? 32'h1 : 32'h0);
-      if (step < boundary - 1) begin
+      if (step <= boundary) begin
         expected = STATUS_RUNNING | STATUS_EMPTY;
-      end else if (step <= boundary) begin
-        expected = STATUS_EMPTY;
       end else begin
         expected = STATUS_HALTED | STATUS_EMPTY;
       end
@@ -2331,8 +2328,7 @@
       end
       model.reg_write(REG_RING_DEPTH, expected);
     end
-    $display("accesses across the halt: RUN cleared at step %0d of 0 to %0d, neither RUNNING nor HALTED at %0d and %0d",
-             boundary, HALT_STEPS - 1, boundary - 1, boundary);
+    $display("accesses across the halt: RUN cleared at step %0d of 0 to %0d", boundary, HALT_STEPS - 1);
     $display("RING_DEPTH writes across the halt: %0d ignored, %0d stored", ignored, stored);
   endtask
 
