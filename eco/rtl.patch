diff --git a/rtl/grind_arbiter.sv b/rtl/grind_arbiter.sv
index 56c256a..150b590 100644
--- a/rtl/grind_arbiter.sv
+++ b/rtl/grind_arbiter.sv
@@ -17,6 +17,8 @@ module grind_arbiter
   input  logic                  grinding,
   input  logic                  feeder_idle,
   input  logic                  bad_command,
+  input  logic [NONCE_BITS-1:0] start_nonce,
+  input  logic                  grind_abort,
   output logic                  stop,
   output logic                  result_taken,
 
@@ -29,6 +31,8 @@ module grind_arbiter
   output logic                  grind_done          // one cycle per accepted result
 );
 
+  localparam logic [1:0] GRIND_ABORTED = 2'd3;
+
   logic [TILE_COLUMNS-1:0] slot_valid;
   logic [TILE_COLUMNS-1:0] slot_hit;
   logic [NONCE_BITS-1:0]   slot0_nonce;
@@ -41,6 +45,10 @@ module grind_arbiter
   logic                    found;
   logic                    exhausted;
   logic                    load;
+  logic                    abort_request;
+  logic [NONCE_BITS-1:0]   resume_nonce_q;       // base of the oldest batch not judged
+  logic [NONCE_BITS-1:0]   resume_nonce;
+  logic                    aborted;
 
   // SLOT REGISTERS
   always_ff @(posedge clk) begin
@@ -73,6 +81,30 @@ module grind_arbiter
     end
   end
 
+  // ABORT REQUEST
+  // The register core sits at the south edge, so its pulse is registered once more here.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      abort_request <= 1'b0;
+    end else begin
+      abort_request <= grind_abort;
+    end
+  end
+
+  // RESUME NONCE
+  // Slots arrive in batch order, so each registered pair closes the oldest batch in flight.
+  // The pair of the last batch would carry the count past 2^64 - 1, but that pair ends the
+  // search as exhausted in the same cycle.
+  assign resume_nonce = slot_valid[0] ? resume_nonce_q + NONCE_BITS'(BATCH_NONCES) : resume_nonce_q;
+
+  always_ff @(posedge clk) begin
+    if (!grinding) begin
+      resume_nonce_q <= start_nonce;
+    end else begin
+      resume_nonce_q <= resume_nonce;
+    end
+  end
+
   // SELECTION
   // Slots arrive in batch order, so the first one with a hit holds the smallest nonce.
   // Slots after the first result, or outside a grind, are dropped.
@@ -81,7 +113,8 @@ module grind_arbiter
   assign hit1 = slot_valid[1] & slot_hit[1];
   assign found = open & (hit0 | hit1);
   assign exhausted = open & slot_valid[0] & ~hit0 & ~hit1 & last_batch_issued & (outstanding == 2'd1);
-  assign load = found | exhausted | bad_command;
+  assign aborted = open & abort_request & ~found & ~exhausted & ~bad_command;
+  assign load = found | exhausted | bad_command | aborted;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -112,6 +145,8 @@ module grind_arbiter
         gr_tdata <= slot0_nonce;
       end else if (found) begin
         gr_tdata <= slot1_nonce;
+      end else if (aborted) begin
+        gr_tdata <= resume_nonce;
       end else begin
         gr_tdata <= '0;
       end
@@ -126,6 +161,8 @@ module grind_arbiter
         gr_tuser <= GRIND_FOUND;
       end else if (exhausted) begin
         gr_tuser <= GRIND_EXHAUSTED;
+      end else if (aborted) begin
+        gr_tuser <= GRIND_ABORTED;
       end else begin
         gr_tuser <= GRIND_BAD_COMMAND;
       end
diff --git a/rtl/grind_feeder.sv b/rtl/grind_feeder.sv
index d0633d7..299d715 100644
--- a/rtl/grind_feeder.sv
+++ b/rtl/grind_feeder.sv
@@ -18,6 +18,7 @@ module grind_feeder
   output logic [DIFFICULTY_BITS-1:0] command_difficulty,
 
   output logic                       grinding,           // batches may be in flight
+  output logic [NONCE_BITS-1:0]      start_nonce,        // next base, the start nonce before the run
   output logic                       last_batch_issued,  // the search space ends with this batch
   output logic                       feeder_idle,
   output logic                       bad_command,        // one cycle
@@ -220,6 +221,8 @@ module grind_feeder
     end
   end
 
+  assign start_nonce = next_base[NONCE_BITS-1:0];
+
   // STATUS
   assign feeder_idle = (state == IDLE);
   assign grinding = (state == RUN);
diff --git a/rtl/madrone_fri.sv b/rtl/madrone_fri.sv
index b9101c1..fcdde7e 100644
--- a/rtl/madrone_fri.sv
+++ b/rtl/madrone_fri.sv
@@ -118,6 +118,8 @@ module madrone_fri
   logic                       arbiter_stop;
   logic                       result_taken;
   logic                       grind_done;
+  logic [NONCE_BITS-1:0]      start_nonce;
+  logic                       grind_abort;
 
   grind_feeder u_feeder (
     .clk(clk),
@@ -133,6 +135,7 @@ module madrone_fri
     .command_digest(command_digest),
     .command_difficulty(command_difficulty),
     .grinding(grinding),
+    .start_nonce(start_nonce),
     .last_batch_issued(last_batch_issued),
     .feeder_idle(feeder_idle),
     .bad_command(grind_bad_command),
@@ -386,6 +389,8 @@ module madrone_fri
     .grinding(grinding),
     .feeder_idle(feeder_idle),
     .bad_command(grind_bad_command),
+    .start_nonce(start_nonce),
+    .grind_abort(grind_abort),
     .stop(arbiter_stop),
     .result_taken(result_taken),
     .gr_tdata(gr_tdata),
@@ -503,6 +508,7 @@ module madrone_fri
     .grind_bad_command(grind_bad_command),
     .frame_done(frame_done),
     .grind_done(grind_done),
+    .grind_abort(grind_abort),
     .access_request(access_request),
     .access_write(access_write),
     .access_index(access_index),
diff --git a/rtl/reg_core.sv b/rtl/reg_core.sv
index ef2426a..e8ef2db 100644
--- a/rtl/reg_core.sv
+++ b/rtl/reg_core.sv
@@ -18,6 +18,7 @@ module reg_core
   input  logic         grind_bad_command,
   input  logic         frame_done,
   input  logic         grind_done,
+  output logic         grind_abort,
   output logic         access_request,
   output logic         access_write,
   output logic [8:0]   access_index,
@@ -36,6 +37,8 @@ module reg_core
     ACKNOWLEDGE = 3'd4
   } state_t;
 
+  localparam logic [11:0] REG_GRIND_ABORT = 12'h005;
+
   state_t state;
   state_t state_next;
   logic request_sync;
@@ -147,6 +150,17 @@ module reg_core
     end
   end
 
+  // GRIND ABORT
+  // A pulse one cycle long, performed in the decode cycle of the write. The core reset
+  // clears it, so a write decoded during a reset aborts nothing.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      grind_abort <= 1'b0;
+    end else begin
+      grind_abort <= register_write & (address_q == REG_GRIND_ABORT) & wdata_q[0];
+    end
+  end
+
   always_comb begin
     case (address_q)
       REG_ID: read_value = BLOCK_ID;
