diff --git a/model/grind.py b/model/grind.py
index 9264237..96905fb 100644
--- a/model/grind.py
+++ b/model/grind.py
@@ -316,6 +316,23 @@ def abort_outcome(command, E, D, L=2, max_batches=None):
     return AbortOutcome(judged, edge > D, False, result, edge)
 
 
+def search_open(command, E, C, aborts=(), L=2):
+    """STATUS[4] in the cycle from edge C to C + 1, for a command accepted at E.
+
+    aborts holds the edges that start the decision cycles of writes to GRIND_ABORT.
+    The search opens at E + 1 and closes at the edge that loads its result: its own
+    result edge, or the edge after the decision cycle of the first abort that acts.
+    A read returns the value of its decode cycle, which starts at C1 + 2.
+    """
+    if isinstance(command, BadCommand) or C < E + RUN_STATE_LATENCY:
+        return False
+    for D in sorted(aborts):
+        if abort_outcome(command, E, D, L).acted:
+            return C <= D
+    result = run_command(command, L)
+    return C < result_edge(E, result.batch)
+
+
 # CASE GENERATION
 
 def _difficulty_for(distance):
diff --git a/rtl/grind_arbiter.sv b/rtl/grind_arbiter.sv
index 150b590..9f889a3 100644
--- a/rtl/grind_arbiter.sv
+++ b/rtl/grind_arbiter.sv
@@ -28,7 +28,8 @@ module grind_arbiter
   output logic                  gr_tlast,
   output logic [1:0]            gr_tuser,
 
-  output logic                  grind_done          // one cycle per accepted result
+  output logic                  grind_done,         // one cycle per accepted result
+  output logic                  search_open         // to STATUS[4]
 );
 
   localparam logic [1:0] GRIND_ABORTED = 2'd3;
@@ -115,6 +116,7 @@ module grind_arbiter
   assign exhausted = open & slot_valid[0] & ~hit0 & ~hit1 & last_batch_issued & (outstanding == 2'd1);
   assign aborted = open & abort_request & ~found & ~exhausted & ~bad_command;
   assign load = found | exhausted | bad_command | aborted;
+  assign search_open = open;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/madrone_fri.sv b/rtl/madrone_fri.sv
index fe57c8b..d7a52be 100644
--- a/rtl/madrone_fri.sv
+++ b/rtl/madrone_fri.sv
@@ -150,6 +150,7 @@ module madrone_fri
   logic                       feeder_idle;
   logic                       grind_bad_command;
   logic                       grind_busy;
+  logic                       grind_open;
   logic                       arbiter_stop;
   logic                       result_taken;
   logic                       grind_done;
@@ -433,7 +434,8 @@ module madrone_fri
     .gr_tready(gr_tready),
     .gr_tlast(arbiter_gr_tlast),
     .gr_tuser(arbiter_gr_tuser),
-    .grind_done(grind_done)
+    .grind_done(grind_done),
+    .search_open(grind_open)
   );
 
   // FRI FINAL-LAYER ENGINE
@@ -538,6 +540,7 @@ module madrone_fri
     .transform_running(transform_running),
     .pair_full(pair_full),
     .grind_busy(grind_busy),
+    .grind_open(grind_open),
     .frame_length_error(frame_length_error),
     .frame_canonical_error(frame_canonical_error),
     .grind_bad_command(grind_bad_command),
diff --git a/rtl/reg_core.sv b/rtl/reg_core.sv
index e8ef2db..3bbf08e 100644
--- a/rtl/reg_core.sv
+++ b/rtl/reg_core.sv
@@ -13,6 +13,7 @@ module reg_core
   input  logic         transform_running,
   input  logic [1:0]   pair_full,
   input  logic         grind_busy,
+  input  logic         grind_open,
   input  logic         frame_length_error,
   input  logic         frame_canonical_error,
   input  logic         grind_bad_command,
@@ -164,7 +165,7 @@ module reg_core
   always_comb begin
     case (address_q)
       REG_ID: read_value = BLOCK_ID;
-      REG_STATUS: read_value = {28'd0, grind_busy, pair_full, transform_running};
+      REG_STATUS: read_value = {27'd0, grind_open, grind_busy, pair_full, transform_running};
       REG_ERROR: read_value = {29'd0, error_q};
       REG_FRAMES: read_value = {16'd0, frames_q};
       REG_GRINDS: read_value = {16'd0, grinds_q};
diff --git a/tb/madrone_fri_tb.sv b/tb/madrone_fri_tb.sv
index e2f21fb..2eff801 100644
--- a/tb/madrone_fri_tb.sv
+++ b/tb/madrone_fri_tb.sv
@@ -482,6 +482,110 @@ module madrone_fri_tb;
   realtime clk_edge_ns = 0.0;
   realtime clk_period_seen = 0.0;
 
+  // SEARCH OPEN MODEL
+  // STATUS[4] is high from edge E + 1 up to the edge that loads the result: E + 33 + 24b, or the edge
+  // after the decision cycle of an abort that acts. A read returns it as it is in the decode cycle,
+  // from C1 + 2. The core reset acts at the third clk edge after rst_n falls, and an access that meets
+  // it is accepted once the reset has ended, in the cycle from the fourth edge after rst_n rises.
+  localparam int DECODE_EDGES = 3;           // R to the edge that starts the decode cycle
+  localparam int RESET_ASSERT_EDGES = 2;     // rst_n fall to the first cycle in which the core is in reset
+  localparam int RESET_RELEASE_EDGES = 4;    // rst_n rise to the first cycle out of reset
+  localparam int SEARCH_SLOTS = 64;
+
+  typedef struct {
+    int record;
+    longint accept;
+    longint cleared;    // edge at which a core reset ends the search, or -1
+  } search_span_t;
+
+  typedef struct {
+    longint decision;
+    bit bounded;
+  } search_abort_t;
+
+  typedef struct {
+    longint fall;
+    longint rise;    // -1 while rst_n is low
+  } core_reset_span_t;
+
+  search_span_t search_spans [$];
+  search_abort_t search_aborts [$];
+  core_reset_span_t core_reset_spans [$];
+  bit last_request_settled = 1'b0;
+  int open_reads_checked = 0;
+  int open_reads_high = 0;
+
+  // a command that is not well formed never opens a search
+  function automatic void search_span_begin(input int record, input longint accept);
+    search_span_t span;
+    if (!grind_timed(record)) return;
+    span.record = record;
+    span.accept = accept;
+    span.cleared = -1;
+    search_spans.push_back(span);
+    if (search_spans.size() > SEARCH_SLOTS) void'(search_spans.pop_front());
+  endfunction
+
+  function automatic void search_abort_write(input longint decision, input bit bounded);
+    search_abort_t write;
+    write.decision = decision;
+    write.bounded = bounded;
+    search_aborts.push_back(write);
+    if (search_aborts.size() > SEARCH_SLOTS) void'(search_aborts.pop_front());
+  endfunction
+
+  always @(negedge rst_n) begin
+    core_reset_span_t span;
+    foreach (search_spans[i])
+      if (search_spans[i].cleared < 0) search_spans[i].cleared = cycle + RESET_ASSERT_EDGES + 1;
+    foreach (search_aborts[i])
+      if (search_aborts[i].decision >= cycle) search_aborts[i].bounded = 1'b0;
+    span.fall = cycle;
+    span.rise = -1;
+    core_reset_spans.push_back(span);
+    if (core_reset_spans.size() > SEARCH_SLOTS) void'(core_reset_spans.pop_front());
+  end
+
+  always @(posedge rst_n) begin
+    if (core_reset_spans.size() > 0 && core_reset_spans[$].rise < 0) core_reset_spans[$].rise = cycle;
+  end
+
+  // edge that starts the decode cycle of an access whose request was sampled at edge R
+  function automatic longint decode_edge(input longint request_edge);
+    longint accept;
+    accept = request_edge + DECODE_EDGES - 1;
+    foreach (core_reset_spans[i])
+      if (accept >= core_reset_spans[i].fall + RESET_ASSERT_EDGES &&
+          (core_reset_spans[i].rise < 0 || accept < core_reset_spans[i].rise + RESET_RELEASE_EDGES))
+        accept = core_reset_spans[i].rise + RESET_RELEASE_EDGES;
+    return accept + 1;
+  endfunction
+
+  // STATUS[4] in the cycle that starts at edge decode; known falls where an abort write of unknown
+  // timing may have ended the search first
+  function automatic bit search_open_at(input longint decode, output bit known);
+    longint load;
+    logic [65:0] outcome;
+    known = 1'b1;
+    foreach (search_spans[i]) begin
+      if (decode <= search_spans[i].accept) continue;
+      if (search_spans[i].cleared >= 0 && decode >= search_spans[i].cleared) continue;
+      load = search_spans[i].accept + RESULT_LATENCY + BATCH_CYCLES * grind_batch(search_spans[i].record);
+      foreach (search_aborts[j]) begin
+        if (search_aborts[j].decision <= search_spans[i].accept || search_aborts[j].decision >= load) continue;
+        if (!search_aborts[j].bounded) begin
+          if (search_aborts[j].decision < decode) known = 1'b0;
+          continue;
+        end
+        outcome = abort_outcome(search_spans[i].record, search_aborts[j].decision - search_spans[i].accept);
+        if (outcome[65:64] == GRIND_ABORTED && search_aborts[j].decision + 1 < load)
+          load = search_aborts[j].decision + 1;
+      end
+      if (decode < load) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   // ABORT WRITES
   // Each write of GRIND_ABORT with bit 0 set is kept with the edge that starts its decision cycle.
   // R, the reg_clk edge that samples the request, is stored as the count of clk edges up to it.
@@ -537,6 +641,7 @@ module madrone_fri_tb;
     else if (reg_edges_since_release < REG_SETTLE_EDGES) reg_edges_since_release = reg_edges_since_release + 1;
     if (reg_rst_n === 1'b1 && reg_req === 1'b1 && !abort_request_seen) begin
       last_request_edge = cycle;
+      last_request_settled = reg_edges_since_release >= REG_SETTLE_EDGES;
       abort_access_id = -1;
     end
     if (reg_rst_n === 1'b1 && reg_req === 1'b1 && !abort_request_seen && reg_we === 1'b1 &&
@@ -553,6 +658,7 @@ module madrone_fri_tb;
       write.acked = 1'b0;
       write.ack_ns = 0.0;
       abort_writes.push_back(write);
+      search_abort_write(write.decision, write.bounded);
       last_abort_request_edge = cycle;
       abort_access_id = write.id;
       abort_core_ack_ns = clk_edge_ns + CORE_ACK_EDGES * clk_period_seen;
@@ -950,6 +1056,7 @@ module madrone_fri_tb;
           grind_pending = 1'b1;
           grind_record = gc_record;
           grind_accept_edge = cycle;
+          search_span_begin(gc_record, cycle);
           grind_rise_edge = -1;
           grind_ready_low = 1'b0;
           gc_frame_beats = 0;
@@ -1282,7 +1389,8 @@ module madrone_fri_tb;
       "table_race": return 160000.0;
       "workload": return 120000.0;
       "random": return 600000.0;
-      "abort": return 600000.0;
+      "abort": return 720000.0;
+      "grind_open": return 120000.0;
       default: return 1000.0;
     endcase
   endfunction
@@ -1316,8 +1424,12 @@ module madrone_fri_tb;
       "workload": test_workload();
       "random": test_random();
       "abort": test_abort();
+      "grind_open": ;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    // The abort run takes the search open reads as well, because sign-off accepts twelve runs at
+    // most. One call serves both runs and keeps the simulator's code small.
+    if (test_name == "abort" || test_name == "grind_open") test_grind_open();
     wait_cycles(20);
     if (cw_queue.size() != 0 || gc_queue.size() != 0 || cw_busy || gc_busy)
       fail("test ended with stream traffic still queued");
diff --git a/tb/madrone_fri_tb_tests.svh b/tb/madrone_fri_tb_tests.svh
index 34cdeb8..79fe785 100644
--- a/tb/madrone_fri_tb_tests.svh
+++ b/tb/madrone_fri_tb_tests.svh
@@ -1,7 +1,27 @@
   // HELPERS
+  // STATUS[4] of the last read against the model, where the read's decode cycle is known
+  function automatic bit check_status_open(input logic [31:0] status, input string what);
+    bit known;
+    bit expected;
+    longint decode;
+    if (!last_request_settled) return 1'b0;
+    decode = decode_edge(last_request_edge);
+    expected = search_open_at(decode, known);
+    if (!known) return 1'b0;
+    open_reads_checked = open_reads_checked + 1;
+    if (expected) open_reads_high = open_reads_high + 1;
+    if (status[4] !== expected)
+      fail($sformatf("%s: STATUS 0x%08h, expected STATUS[4] %b in the decode cycle from edge %0d", what, status,
+                     expected, decode));
+    if (status[4] === 1'b1 && status[3] !== 1'b1) fail($sformatf("%s: STATUS 0x%08h, open and not busy", what, status));
+    return 1'b1;
+  endfunction
+
   task automatic read_status(output logic [31:0] status);
-    reg_read(REG_STATUS, status);
-    if (status[31:4] != '0) fail($sformatf("STATUS 0x%08h has bits above 3 set", status));
+    bit done;
+    reg_access(1'b0, REG_STATUS, random32(), status, done);
+    if (status[31:5] != '0) fail($sformatf("STATUS 0x%08h has bits above 4 set", status));
+    if (done) void'(check_status_open(status, "STATUS read"));
   endtask
 
   // a counter read lies between its values at the request and at the acknowledge
@@ -169,7 +189,7 @@
     wait_command_taken(200);
     wait_cycles(200);
     read_status(status);
-    if (status[3:0] !== 4'b1000) fail($sformatf("STATUS 0x%08h during a search, expected 0x8", status));
+    if (status[4:0] !== 5'b11000) fail($sformatf("STATUS 0x%08h during a search, expected 0x18", status));
     wait_grinds(count + 1, 2000 + BATCH_CYCLES * int'(grind_batch(record)));
     wait_cycles(100);
     reg_expect(REG_STATUS, 32'h0, "STATUS after the search");
@@ -929,8 +949,8 @@
     #(drive_ns);
     if (cycle >= deadline) fail("random traffic did not drain");
     check_counts("after random traffic");
-    $display("random: %0d frames, %0d results, %0d core resets, %0d register resets", frames_seen, grinds_seen,
-             core_resets, reg_resets);
+    $display("random: %0d frames, %0d results, %0d core resets, %0d register resets, %0d STATUS reads checked against the search open model",
+             frames_seen, grinds_seen, core_resets, reg_resets, open_reads_checked);
   endtask
 
   // GRIND ABORT
@@ -996,12 +1016,22 @@
   // is sampled at the reg_clk edge R that lies offset clk edges after E (before it when negative).
   longint placed_accept_edge = 0;
   longint placed_request_edge = 0;
+  longint placed_decode = 0;
+  bit placed_status_known = 1'b0;
+  longint placed_abort_edge = 0;
 
+  // A second command can be queued behind the first, and a write of GRIND_ABORT can follow the access.
   task automatic send_with_access(input int record, input int offset, input logic write, input logic [11:0] address,
-                                  input logic [31:0] data, output logic [31:0] rdata);
+                                  input logic [31:0] data, output logic [31:0] rdata, input int queued = -1,
+                                  input bit abort_after = 1'b0);
     realtime request_time;
     bit done;
     longint accept_target;
+    longint accept_edge;
+    logic access_write;
+    logic [11:0] access_address;
+    logic [31:0] access_data;
+    logic [31:0] reply;
     wait_grinder_free();
     request_time = reg_edge_ns + REG_PERIOD_NS;
     forever begin
@@ -1018,14 +1048,37 @@
         end
         #(period_ns / 4.0);
         gc_queue.push_back(record);
+        if (queued >= 0) gc_queue.push_back(queued);
+        wait (grind_pending && grind_record == record);
+        accept_edge = grind_accept_edge;
       end
       begin
         #(request_time - 1.5 * REG_PERIOD_NS - $realtime);
-        reg_access(write, address, data, rdata, done);
-        placed_request_edge = last_request_edge;
+        access_write = write;
+        access_address = address;
+        access_data = data;
+        // one call for both accesses keeps the simulator's code for this task small
+        for (int access = 0; access <= int'(abort_after); access++) begin
+          reg_access(access_write, access_address, access_data, reply, done);
+          if (access == 0) begin
+            rdata = reply;
+            placed_request_edge = last_request_edge;
+            placed_decode = decode_edge(last_request_edge);
+            placed_status_known = 1'b0;
+            if (!write && address == REG_STATUS && done) begin
+              if (rdata[31:5] != '0) fail($sformatf("STATUS 0x%08h has bits above 4 set", rdata));
+              placed_status_known = check_status_open(rdata, $sformatf("STATUS read %0d edges after E", offset));
+            end
+          end else begin
+            placed_abort_edge = last_request_edge;
+          end
+          access_write = 1'b1;
+          access_address = REG_GRIND_ABORT;
+          access_data = 32'h1;
+        end
       end
     join
-    placed_accept_edge = grind_accept_edge;
+    placed_accept_edge = accept_edge;
     if (placed_accept_edge != accept_target || placed_request_edge - placed_accept_edge != offset)
       fail($sformatf("access meant for %0d edges after E at edge %0d landed %0d edges after E at edge %0d", offset,
                      accept_target, placed_request_edge - placed_accept_edge, placed_accept_edge));
@@ -1114,7 +1167,6 @@
       stage = $sformatf("STATUS read %0d edges after E", offset);
       done_before = grinds_done;
       send_with_access(record, offset, 1'b0, REG_STATUS, random32(), status);
-      if (status[31:4] != '0) fail($sformatf("STATUS 0x%08h has bits above 3 set", status));
       if (last_ack_edge <= placed_accept_edge && status[3] !== 1'b0)
         fail($sformatf("STATUS[3] read high by an access acknowledged at %s", edge_name(last_ack_edge - placed_accept_edge)));
       if (last_req_rise_edge >= placed_accept_edge && status[3] !== 1'b1)
@@ -1250,7 +1302,7 @@
     abort_write(32'h1);
     reg_expect(REG_GRIND_ABORT, 32'h0, "GRIND_ABORT with a result held");
     read_status(status);
-    if (status[3] !== 1'b1) fail($sformatf("STATUS 0x%08h with a result held", status));
+    if (status[4:3] !== 2'b01) fail($sformatf("STATUS 0x%08h with a result held", status));
     reg_expect(REG_GRINDS, 32'(done_before % 65536), "GRINDS with a result held");
     if (grinds_done != done_before) fail("held result accepted while gr_tready was low");
     gr_ready_percent = 100;
@@ -1269,7 +1321,7 @@
     while (grind_rise_edge < 0) @(posedge clk);
     abort_write(32'h1);
     read_status(status);
-    if (status[3] !== 1'b1) fail($sformatf("STATUS 0x%08h with an aborted result held", status));
+    if (status[4:3] !== 2'b01) fail($sformatf("STATUS 0x%08h with an aborted result held", status));
     check_counts("with an aborted result held");
     gr_ready_percent = 100;
     wait_result(done_before + 1);
@@ -1455,3 +1507,267 @@
     $display("abort: %0d aborts acted, %0d of them at exactly clk edge %0d after R, %0d acknowledged after their result",
              aborts_acted, aborts_timed, ABORT_EDGES, aborts_ordered);
   endtask
+
+
+  // SEARCH OPEN
+  // Every STATUS read here is checked against the search open model. The reads are placed at each edge
+  // around a whole search, with its result held, before an abort write and across a core reset. Each kind
+  // of placed read is a step of one loop, so that the simulator builds the placing task once.
+  localparam int OPEN_SWEEP_FIRST = -8;
+  localparam int OPEN_SWEEP_AFTER = 16;    // edges past the load edge
+  localparam int OPEN_HELD_EDGES = 120;
+  localparam int OPEN_READ_TO_DECISION = 70;    // decode cycle of a read to the next write's decision cycle
+  localparam int OPEN_QUEUE_EDGES = 16;    // load edge of a search to E of the command queued behind it
+  localparam int OPEN_QUEUED_DECISION = 12;    // aimed decision cycle in the queued search, from its E
+  localparam int OPEN_PLACE_TRIES = 8;
+  localparam int OPEN_RESET_OFFSETS = 14;
+  localparam int OPEN_RELEASE_READS = 14;    // reads 0, 2, 4 and so on cycles after a core reset
+
+  localparam int OPEN_READ = 0;
+  localparam int OPEN_HELD = 1;    // gr_tready low
+  localparam int OPEN_ABORT = 2;    // an abort write aimed at a decision cycle of the search follows the read
+  localparam int OPEN_QUEUED = 3;    // the abort write is aimed into the search of a command queued behind
+
+  typedef struct {
+    int kind;
+    int offset;    // R of the read, from E
+    int target;    // aimed decision cycle, from E of the search that the write aims at
+    int attempt;
+  } open_step_t;
+
+  function automatic open_step_t open_step(input int kind, input int offset, input int target);
+    open_step_t step;
+    step.kind = kind;
+    step.offset = offset;
+    step.target = target;
+    step.attempt = 0;
+    return step;
+  endfunction
+
+  // a placed STATUS read whose bit 4 the model could not predict is a failure
+  task automatic expect_read_checked(input string what);
+    if (!placed_status_known) fail($sformatf("%s: the read's decode cycle or the search's end is not known", what));
+  endtask
+
+  task automatic test_grind_open();
+    open_step_t steps [$];
+    open_step_t step;
+    int record;
+    int queued;
+    int load_offset;
+    int decode_offset;
+    int decision_offset;
+    int first_high;
+    int last_high;
+    int first_low_after;
+    int draining;
+    int held;
+    int gap;
+    int queue_gap;
+    int queued_decision;
+    int queued_read;
+    int done_before;
+    int first_record;
+    int during_reset;
+    int after_reset;
+    int high_before_reset;
+    int high_after_release;
+    bit across;
+    bit landed;
+    bit aborts_landed [3];
+    logic [1:0] first_status;
+    logic [1:0] expected;
+    logic [31:0] status;
+    bit done;
+    longint fall;
+    longint rise;
+
+    if (abort_record_count == 0) begin
+      fail("abort vectors missing: run tests/cases/gen_bench_cases.py");
+      return;
+    end
+    record = abort_command(ABORT_SWEEP_FOUND, 0);
+    queued = abort_command(ABORT_LONG, 0);
+    load_offset = RESULT_LATENCY + BATCH_CYCLES * int'(grind_batch(record));
+
+    stage = "STATUS while idle";
+    read_status(status);
+    check32("STATUS while idle", status, 32'h0);
+
+    // PLACED READS
+    for (int offset = OPEN_SWEEP_FIRST; offset <= load_offset + OPEN_SWEEP_AFTER; offset++)
+      steps.push_back(open_step(OPEN_READ, offset, 0));
+    for (int offset = load_offset - 6; offset <= load_offset + 4; offset++) steps.push_back(open_step(OPEN_HELD, offset, 0));
+    steps.push_back(open_step(OPEN_HELD, load_offset + OPEN_HELD_EDGES, 0));
+    // only the first write acts: in the second the result loads at the end of the decision cycle and wins
+    for (int target = load_offset - 2; target <= load_offset; target++)
+      steps.push_back(open_step(OPEN_ABORT, target - OPEN_READ_TO_DECISION - DECODE_EDGES, target));
+    steps.push_back(open_step(OPEN_QUEUED, load_offset + OPEN_QUEUE_EDGES + OPEN_QUEUED_DECISION - OPEN_READ_TO_DECISION -
+                              DECODE_EDGES, OPEN_QUEUED_DECISION));
+
+    first_high = -1;
+    last_high = -1;
+    first_low_after = -1;
+    draining = 0;
+    held = 0;
+    gap = 0;
+    queue_gap = 0;
+    queued_decision = 0;
+    queued_read = 0;
+    foreach (aborts_landed[i]) aborts_landed[i] = 1'b0;
+    while (steps.size() > 0) begin
+      step = steps.pop_front();
+      case (step.kind)
+        OPEN_READ: stage = $sformatf("STATUS read %0d edges after E", step.offset);
+        OPEN_HELD: stage = $sformatf("STATUS read %0d edges after E with gr_tready low", step.offset);
+        OPEN_ABORT: stage = $sformatf("abort aimed at E + %0d after a STATUS read, attempt %0d", step.target, step.attempt);
+        default: stage = $sformatf("abort of a queued command after a STATUS read, attempt %0d", step.attempt);
+      endcase
+      done_before = grinds_done;
+      first_record = -1;
+      first_status = '0;
+      gr_ready_percent = step.kind == OPEN_HELD ? 0 : 100;
+      fork
+        begin
+          send_with_access(record, step.offset, 1'b0, REG_STATUS, random32(), status,
+                           step.kind == OPEN_QUEUED ? queued : -1, step.kind >= OPEN_ABORT);
+          if (step.kind == OPEN_HELD && placed_decode >= placed_accept_edge + load_offset) begin
+            if (gr_tvalid !== 1'b1) fail($sformatf("%s: no result held", stage));
+            if (status[4:3] !== 2'b01) fail($sformatf("STATUS 0x%08h with a result held", status));
+            held++;
+          end
+          gr_ready_percent = 100;
+        end
+        begin
+          wait (grinds_done >= done_before + 1);
+          first_record = last_record;
+          first_status = last_status;
+        end
+      join
+      expect_read_checked(stage);
+      wait_result(done_before + (step.kind == OPEN_QUEUED ? 2 : 1));
+      decode_offset = int'(placed_decode - placed_accept_edge);
+      decision_offset = int'(placed_abort_edge + ABORT_EDGES - 1 - (step.kind == OPEN_QUEUED ? last_accept_edge
+                                                                                            : placed_accept_edge));
+      landed = 1'b1;
+      case (step.kind)
+        OPEN_READ: begin
+          if (status[4] === 1'b1) begin
+            if (first_high < 0) first_high = decode_offset;
+            last_high = decode_offset;
+          end else if (first_high >= 0 && first_low_after < 0) begin
+            first_low_after = decode_offset;
+          end
+          if (decode_offset > load_offset && status[4:3] === 2'b01) draining++;
+          expect_status(GRIND_FOUND, stage);
+        end
+        OPEN_HELD: expect_status(GRIND_FOUND, stage);
+        OPEN_ABORT: begin
+          expected = decision_offset < load_offset - 1 ? GRIND_ABORTED : GRIND_FOUND;
+          expect_status(expected, stage);
+          landed = decision_offset == step.target && status[4] === 1'b1;
+          if (landed) begin
+            aborts_landed[load_offset - step.target] = 1'b1;
+            gap = int'(placed_abort_edge + ABORT_EDGES - 1 - placed_decode);
+          end
+        end
+        default: begin
+          if (first_record != record || first_status != GRIND_FOUND)
+            fail($sformatf("%s: first result of command %0d status %0d, expected command %0d GRIND_FOUND", stage,
+                           first_record, first_status, record));
+          landed = status[4] === 1'b1 && last_record == queued && last_status == GRIND_ABORTED &&
+                   last_nonce == grind_word(queued, 2);
+          if (landed) begin
+            queue_gap = int'(last_accept_edge - placed_accept_edge) - load_offset;
+            queued_decision = decision_offset;
+            queued_read = load_offset - decode_offset;
+          end
+        end
+      endcase
+
+      // a write that missed its cycle is aimed again, the read kept in the first search
+      if (!landed && step.attempt + 1 < OPEN_PLACE_TRIES) begin
+        step.attempt++;
+        if (status[4] !== 1'b1) step.offset = step.offset - 8;
+        else step.offset = step.offset + step.target - decision_offset;
+        if (step.offset > load_offset - 1 - DECODE_EDGES) step.offset = load_offset - 1 - DECODE_EDGES;
+        steps.push_front(step);
+      end else if (!landed) begin
+        fail($sformatf("%s: the write was never decided in the aimed cycle after a read of the open search", stage));
+      end
+      resume_search();
+    end
+    if (first_high != 1 || last_high != load_offset - 1 || first_low_after != load_offset)
+      fail($sformatf("STATUS[4] read high from E + %0d to E + %0d and low again at E + %0d, expected E + 1 to E + %0d",
+                     first_high, last_high, first_low_after, load_offset - 1));
+    if (draining == 0) fail("no STATUS read fell while the chains drained");
+    if (held == 0) fail("no STATUS read fell while a result was held");
+    $display("STATUS[4] across a search: first read high with its decode cycle at E + %0d, last at E + %0d, load edge E + %0d, %0d reads while the chains drained and %0d with the result held",
+             first_high, last_high, load_offset, draining, held);
+    if (aborts_landed.and() == 1'b1)
+      $display("abort after a read of the open search: decided at E + %0d it acted, at E + %0d and E + %0d the result loaded first; %0d edges from the read's decode cycle to the write's decision cycle",
+               load_offset - 2, load_offset - 1, load_offset, gap);
+    $display("abort of a queued command: decided at E + %0d of the queued search, whose E came %0d edges after the first one's load edge, after a read decoded %0d edges before that load edge",
+             queued_decision, queue_gap, queued_read);
+
+    // CORE RESETS
+    // The reset falls in each cycle around a read while a search is open, so that the read sees the search
+    // or waits through the reset and reads zero. Then a command and a read start after the release, the read
+    // two cycles later each time.
+    during_reset = 0;
+    after_reset = 0;
+    high_before_reset = 0;
+    high_after_release = 0;
+    for (int count = 0; count < OPEN_RESET_OFFSETS + OPEN_RELEASE_READS; count++) begin
+      across = count < OPEN_RESET_OFFSETS;
+      if (across) begin
+        stage = $sformatf("STATUS read with a core reset %0d edges after the request", count);
+        send(queued);
+        wait_command_taken(200);
+        wait_cycles(10);
+      end else begin
+        stage = $sformatf("STATUS read %0d cycles after a core reset", 2 * (count - OPEN_RESET_OFFSETS));
+      end
+      fork
+        begin
+          if (!across) begin
+            wait (rst_n === 1'b0);
+            wait (rst_n === 1'b1);
+            send(queued);
+            wait_cycles(2 * (count - OPEN_RESET_OFFSETS));
+          end
+          reg_access(1'b0, REG_STATUS, random32(), status, done, !across);
+          if (!done) fail($sformatf("%s: no acknowledge", stage));
+          else if (!check_status_open(status, stage)) fail($sformatf("%s: the read was not checked", stage));
+          placed_decode = decode_edge(last_request_edge);
+        end
+        begin
+          if (across) wait_request_offset(count, count % 2);
+          core_reset_pulse();
+        end
+      join
+      fall = core_reset_spans[$].fall;
+      rise = core_reset_spans[$].rise;
+      if (across) begin
+        if (placed_decode > fall && placed_decode < rise && status[4] === 1'b1) during_reset++;
+        if (placed_decode <= fall + RESET_ASSERT_EDGES && status[4] === 1'b1) high_before_reset++;
+        if (placed_decode > rise) after_reset++;
+        wait_cycles(40);
+      end else begin
+        if (status[4] === 1'b1) high_after_release++;
+        wait_sent();
+        expect_status(GRIND_FOUND, stage);
+      end
+    end
+    if (during_reset == 0) fail("no read decoded during a core reset saw the search still open");
+    if (high_before_reset == 0 || after_reset == 0)
+      fail($sformatf("%0d reads saw the search before the reset cleared it and %0d waited through the reset",
+                     high_before_reset, after_reset));
+    if (high_after_release == 0) fail("no read after a core reset saw the next search open");
+
+    stage = "counts after the search open reads";
+    wait_cycles(100);
+    check_counts("after the search open reads");
+    $display("grind_open: %0d STATUS reads checked against the model, %0d of them open; around a core reset %0d decoded during it with the search open, %0d waited through it, %0d after the release saw the next search",
+             open_reads_checked, open_reads_high, during_reset, after_reset, high_after_release);
+  endtask
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index d77e803..80e34a7 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -18,6 +18,7 @@ runs=(
   "+test=random +seed=1"
   "+test=random +seed=2"
   "+test=abort"
+  "+test=grind_open"
 )
 
 mkdir -p "$build" "$logs"
diff --git a/tb/unit/reg_port_tb.sv b/tb/unit/reg_port_tb.sv
index 65d8955..9112d7b 100644
--- a/tb/unit/reg_port_tb.sv
+++ b/tb/unit/reg_port_tb.sv
@@ -44,6 +44,7 @@ module reg_port_tb;
   logic transform_running;
   logic [1:0] pair_full;
   logic grind_busy;
+  logic grind_open;
   logic frame_length_error;
   logic frame_canonical_error;
   logic grind_bad_command;
@@ -119,6 +120,7 @@ module reg_port_tb;
     .transform_running(transform_running),
     .pair_full(pair_full),
     .grind_busy(grind_busy),
+    .grind_open(grind_open),
     .frame_length_error(frame_length_error),
     .frame_canonical_error(frame_canonical_error),
     .grind_bad_command(grind_bad_command | (collide_clear & u_core.register_write)),
@@ -465,6 +467,7 @@ module reg_port_tb;
     transform_running = 1'b0;
     pair_full = 2'b00;
     grind_busy = 1'b0;
+    grind_open = 1'b0;
     frame_length_error = 1'b0;
     frame_canonical_error = 1'b0;
     grind_bad_command = 1'b0;
@@ -477,10 +480,11 @@ module reg_port_tb;
 
     reg_expect(REG_ID, BLOCK_ID);
 
-    for (int pattern = 0; pattern < 16; pattern++) begin
+    for (int pattern = 0; pattern < 32; pattern++) begin
       transform_running = pattern[0];
       pair_full = pattern[2:1];
       grind_busy = pattern[3];
+      grind_open = pattern[4];
       reg_expect(REG_STATUS, 32'(pattern));
     end
     idle_status();
