diff --git a/rtl/grind_arbiter.sv b/rtl/grind_arbiter.sv
index 9f889a3..8804b56 100644
--- a/rtl/grind_arbiter.sv
+++ b/rtl/grind_arbiter.sv
@@ -116,7 +116,7 @@ module grind_arbiter
   assign exhausted = open & slot_valid[0] & ~hit0 & ~hit1 & last_batch_issued & (outstanding == 2'd1);
   assign aborted = open & abort_request & ~found & ~exhausted & ~bad_command;
   assign load = found | exhausted | bad_command | aborted;
-  assign search_open = open;
+  assign search_open = ~result_loaded;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
