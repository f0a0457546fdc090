diff --git a/tb/madrone_fri_tb.sv b/tb/madrone_fri_tb.sv
index 55c6344..84ccfaf 100644
--- a/tb/madrone_fri_tb.sv
+++ b/tb/madrone_fri_tb.sv
@@ -39,6 +39,18 @@ module madrone_fri_tb;
 
   localparam logic [63:0] NONCE_TOP = 64'hFFFF_FFFF_FFFF_FFFF;
 
+  // GRIND ABORT (release 1.1)
+  localparam logic [11:0] REG_GRIND_ABORT = 12'h005;
+  localparam logic [1:0] GRIND_ABORTED = 2'd3;
+  localparam int ABORT_EDGES = 6;    // clk edges from R to gr_tvalid without delays
+  localparam int CORE_ACK_EDGES = 4;    // clk edges from R to the core's acknowledge at C1 + 3
+  localparam real ACK_DELAY_NS = 10.0;    // least time from the core's acknowledge to reg_ack
+  localparam int ABORT_RECORD_FIRST = 160;
+  localparam int OUTCOME_SLOTS = 8192;
+  localparam int CASE_WORD = 13;
+  localparam int TABLE_WORD = 14;
+  localparam int REG_SETTLE_EDGES = 8;    // reg_clk edges after a register reset before the bound applies
+
   // PINS
   logic clk = 1'b0;
   logic rst_n = 1'b1;
@@ -168,8 +180,10 @@ module madrone_fri_tb;
   logic [127:0] frame_coefficients [FRAME_SLOTS*COEFFICIENTS_OUT];
   logic [63:0] table_patches [4];
   logic [63:0] grind_words [GRIND_SLOTS*RECORD_WORDS];
+  logic [65:0] abort_outcomes [OUTCOME_SLOTS];
   int frame_count = 0;
   int grind_count = 0;
+  int abort_record_count = 0;
 
   initial begin
     for (int i = 0; i < TABLE_WORDS; i++) table_words[i] = '0;
@@ -178,6 +192,7 @@ module madrone_fri_tb;
     for (int i = 0; i < FRAME_SLOTS * COEFFICIENTS_OUT; i++) frame_coefficients[i] = '0;
     for (int i = 0; i < 4; i++) table_patches[i] = '0;
     for (int i = 0; i < GRIND_SLOTS * RECORD_WORDS; i++) grind_words[i] = '0;
+    for (int i = 0; i < OUTCOME_SLOTS; i++) abort_outcomes[i] = '0;
     $readmemh("tests/cases/bench_table.hex", table_words);
     $readmemh("tests/cases/bench_frame_index.hex", frame_index);
     $readmemh("tests/cases/bench_frame_beats.hex", frame_beats);
@@ -186,6 +201,13 @@ module madrone_fri_tb;
     $readmemh("tests/cases/bench_grinds.hex", grind_words);
     while (frame_count < FRAME_SLOTS && frame_index[frame_count] != '0) frame_count++;
     while (grind_count < GRIND_SLOTS && grind_words[grind_count*RECORD_WORDS] != '0) grind_count++;
+
+    // abort commands sit above the release 1.0 records, with their outcome tables apart
+    $readmemh("eco/cases/abort_grinds.hex", grind_words, ABORT_RECORD_FIRST * RECORD_WORDS);
+    $readmemh("eco/cases/abort_outcomes.hex", abort_outcomes);
+    while (ABORT_RECORD_FIRST + abort_record_count < GRIND_SLOTS &&
+           grind_words[(ABORT_RECORD_FIRST + abort_record_count)*RECORD_WORDS] != '0)
+      abort_record_count++;
   end
 
   // frame index line: group, beat count, first beat, pass, data checked, error bits
@@ -238,6 +260,28 @@ module madrone_fri_tb;
     return grind_word(record, 0)[33:32];
   endfunction
 
+  function automatic logic [63:0] grind_own_nonce(input int record);
+    return grind_status(record) == GRIND_FOUND ? grind_word(record, 1) : 64'd0;
+  endfunction
+
+  function automatic int abort_case(input int record);
+    return int'(grind_word(record, CASE_WORD)[63:32]);
+  endfunction
+
+  function automatic int abort_step(input int record);
+    return int'(grind_word(record, CASE_WORD)[31:0]);
+  endfunction
+
+  // status and nonce that the model gives for an abort decided in the cycle from edge E + offset
+  function automatic logic [65:0] abort_outcome(input int record, input longint offset);
+    longint first;
+    longint length;
+    first = longint'(grind_word(record, TABLE_WORD)[63:32]);
+    length = longint'(grind_word(record, TABLE_WORD)[31:0]);
+    if (offset < 0 || offset >= length) return {grind_status(record), grind_own_nonce(record)};
+    return abort_outcomes[first + offset];
+  endfunction
+
   // batch of the winning nonce, or the last batch of an exhausted search
   function automatic longint grind_batch(input int record);
     logic [63:0] start;
@@ -435,6 +479,250 @@ module madrone_fri_tb;
   int edges_since_release = 0;
   bit cw_ready_seen = 1'b0;
   bit gc_ready_seen = 1'b0;
+  realtime clk_edge_ns = 0.0;
+  realtime clk_period_seen = 0.0;
+
+  // ABORT WRITES
+  // Each write of GRIND_ABORT with bit 0 set is kept with the edge that starts its decision cycle.
+  // R, the reg_clk edge that samples the request, is stored as the count of clk edges up to it.
+  // The bench runs without delays, so C1 is the first clk edge after R and the decision cycle
+  // starts exactly at R + 5. In the first cycles after a register reset the front end may take
+  // the write at a later reg_clk edge, and a write that meets a core reset may wait through it.
+  typedef struct {
+    int id;
+    longint request_edge;
+    longint decision;
+    bit bounded;     // decision cycle known
+    bit late;        // taken at the sampling edge or a later reg_clk edge
+    bit required;    // must act if the search is open in its decision cycle
+    bit used;
+    bit acked;
+    realtime ack_ns;
+  } abort_write_t;
+
+  localparam int REG_EDGE_SLOTS = 4096;
+
+  abort_write_t abort_writes [$];
+  logic abort_request_seen = 1'b0;
+  int reg_edges_since_release = 0;
+  int aborts_acted = 0;
+  int aborts_timed = 0;
+  int aborts_ordered = 0;    // acknowledged after the result rose
+  longint last_abort_request_edge = -1;
+  longint last_request_edge = -1;
+  int abort_write_count = 0;
+  int abort_access_id = -1;    // abort write that waits for its acknowledge
+  realtime abort_core_ack_ns = 0.0;
+  realtime abort_acted_ns [int];    // gr_tvalid rise of each acting write not yet acknowledged
+  realtime gr_rise_ns = 0.0;
+  int gr_rises = 0;
+
+  // last accepted result, for the tests
+  logic [1:0] last_status = '0;
+  logic [63:0] last_nonce = '0;
+  int last_record = -1;
+  longint last_accept_edge = -1;
+  longint last_abort_offset = 0;
+  longint last_abort_write_edge = -1;    // R of the write that acted
+
+  realtime reg_edge_ns = 0.0;
+  longint reg_edge_cycles [$];    // clk edges counted up to each reg_clk edge
+
+  always @(posedge reg_clk) begin
+    abort_write_t write;
+    reg_edge_ns = $realtime;
+    reg_edge_cycles.push_back(cycle);
+    if (reg_edge_cycles.size() > REG_EDGE_SLOTS) void'(reg_edge_cycles.pop_front());
+    if (reg_rst_n !== 1'b1) reg_edges_since_release = 0;
+    else if (reg_edges_since_release < REG_SETTLE_EDGES) reg_edges_since_release = reg_edges_since_release + 1;
+    if (reg_rst_n === 1'b1 && reg_req === 1'b1 && !abort_request_seen) begin
+      last_request_edge = cycle;
+      abort_access_id = -1;
+    end
+    if (reg_rst_n === 1'b1 && reg_req === 1'b1 && !abort_request_seen && reg_we === 1'b1 &&
+        reg_addr === REG_GRIND_ABORT && reg_wdata[0] === 1'b1) begin
+      write.id = abort_write_count;
+      abort_write_count = abort_write_count + 1;
+      write.request_edge = cycle;
+      write.decision = cycle + ABORT_EDGES - 1;
+      write.bounded = rst_n === 1'b1 && !core_in_reset && edges_since_release > CORE_RESET_CYCLES &&
+                      reg_edges_since_release >= REG_SETTLE_EDGES;
+      write.late = rst_n === 1'b1 && !core_in_reset && edges_since_release > CORE_RESET_CYCLES && !write.bounded;
+      write.required = write.bounded;
+      write.used = 1'b0;
+      write.acked = 1'b0;
+      write.ack_ns = 0.0;
+      abort_writes.push_back(write);
+      last_abort_request_edge = cycle;
+      abort_access_id = write.id;
+      abort_core_ack_ns = clk_edge_ns + CORE_ACK_EDGES * clk_period_seen;
+    end
+    abort_request_seen = (reg_rst_n === 1'b1) && (reg_req === 1'b1);
+  end
+
+  // A core reset lifts the bound from every write that is still kept. A register reset may cut a
+  // write, but one that the front end has taken reaches the core's first stage at C1 all the same,
+  // so if it acts it keeps its latency.
+  always @(negedge rst_n) begin
+    foreach (abort_writes[i]) begin
+      abort_writes[i].bounded = 1'b0;
+      abort_writes[i].late = 1'b0;
+      abort_writes[i].required = 1'b0;
+    end
+  end
+
+  always @(negedge reg_rst_n) begin
+    foreach (abort_writes[i]) abort_writes[i].required = 1'b0;
+    if (abort_acted_ns.exists(abort_access_id)) abort_acted_ns.delete(abort_access_id);
+    abort_access_id = -1;
+  end
+
+  // clk edges counted up to the last rise of reg_req and of reg_ack
+  longint last_req_rise_edge = -1;
+  longint last_ack_edge = -1;
+
+  always @(posedge reg_req) last_req_rise_edge = cycle;
+  always @(posedge reg_ack) last_ack_edge = cycle;
+
+  always @(posedge gr_tvalid) begin
+    gr_rise_ns = $realtime;
+    gr_rises = gr_rises + 1;
+  end
+
+  // ABORT ACKNOWLEDGE
+  // The core's acknowledge of an abort write rises at C1 + 3 and takes three reg_clk edges to reach
+  // reg_ack, so reg_ack comes after the result of an abort that acts. C1 + 3 is taken from R, which
+  // after a reset gives only its earliest edge.
+  always @(posedge reg_ack) begin
+    if (reg_rst_n === 1'b1 && abort_access_id >= 0) begin
+      if ($realtime - abort_core_ack_ns < ACK_DELAY_NS)
+        fail($sformatf("reg_ack of an abort write rose %0.3f ns after the core's acknowledge, expected at least %0.1f ns",
+                       $realtime - abort_core_ack_ns, ACK_DELAY_NS));
+      foreach (abort_writes[i]) begin
+        if (abort_writes[i].id == abort_access_id) begin
+          abort_writes[i].acked = 1'b1;
+          abort_writes[i].ack_ns = $realtime;
+        end
+      end
+      if (abort_acted_ns.exists(abort_access_id)) begin
+        check_ack_order(abort_acted_ns[abort_access_id], $realtime);
+        abort_acted_ns.delete(abort_access_id);
+      end
+      abort_access_id = -1;
+    end
+  end
+
+  function automatic void check_ack_order(input realtime rise_ns, input realtime ack_ns);
+    if (ack_ns < rise_ns)
+      fail($sformatf("reg_ack of an abort write rose at %0.3f ns, before gr_tvalid of its result at %0.3f ns", ack_ns,
+                     rise_ns));
+    else
+      aborts_ordered = aborts_ordered + 1;
+  endfunction
+
+  // a reg_clk edge at or after the sampling edge that lies ABORT_EDGES - 1 edges before the decision
+  function automatic bit taken_late(input abort_write_t write, input longint decision);
+    foreach (reg_edge_cycles[i])
+      if (reg_edge_cycles[i] >= write.request_edge && reg_edge_cycles[i] + ABORT_EDGES - 1 == decision) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic forget_abort_writes();
+    abort_writes.delete();
+    abort_acted_ns.delete();
+  endtask
+
+  // the model has the search open in the write's decision cycle
+  function automatic bit abort_must_act(input abort_write_t write, input longint accept_edge, input int record);
+    logic [65:0] outcome;
+    if (!write.required) return 1'b0;
+    outcome = abort_outcome(record, write.decision - accept_edge);
+    return outcome[65:64] == GRIND_ABORTED;
+  endfunction
+
+  function automatic void check_no_abort_missed(input longint before_edge);
+    foreach (abort_writes[i])
+      if (!abort_writes[i].used && abort_writes[i].bounded && abort_writes[i].decision < before_edge &&
+          abort_must_act(abort_writes[i], grind_accept_edge, grind_record))
+        fail($sformatf("command %0d: abort write sampled %0d edges after E found the search open and did not act",
+                       grind_record, abort_writes[i].request_edge - grind_accept_edge));
+  endfunction
+
+  // rise is the clk edge at which gr_tvalid rose
+  function automatic void check_aborted_result(input longint rise);
+    longint decision;
+    longint offset;
+    longint edges;
+    logic [65:0] expected;
+    int match;
+    int latest;
+    decision = rise - 1;
+    offset = decision - grind_accept_edge;
+    expected = abort_outcome(grind_record, offset);
+
+    // the write that acted: one decided in this cycle, then one taken after a register reset, then
+    // one that waited through a core reset
+    match = -1;
+    latest = -1;
+    foreach (abort_writes[i]) begin
+      if (abort_writes[i].used) continue;
+      if ((abort_writes[i].bounded || abort_writes[i].late) && abort_writes[i].request_edge < rise) latest = i;
+      if (match < 0 && abort_writes[i].bounded && abort_writes[i].decision == decision) match = i;
+    end
+    // a write acknowledged before the rise is taken last, and then fails the order check below
+    for (int pass = 0; pass < 2 && match < 0; pass++)
+      foreach (abort_writes[i])
+        if (match < 0 && !abort_writes[i].used && (pass == 1 || !acked_before(abort_writes[i], gr_rise_ns)) &&
+            abort_writes[i].late && taken_late(abort_writes[i], decision))
+          match = i;
+    for (int pass = 0; pass < 2 && match < 0; pass++)
+      foreach (abort_writes[i])
+        if (match < 0 && !abort_writes[i].used && (pass == 1 || !acked_before(abort_writes[i], gr_rise_ns)) &&
+            !abort_writes[i].bounded && !abort_writes[i].late && abort_writes[i].decision <= decision)
+          match = i;
+    if (match < 0 && latest >= 0) begin
+      edges = rise - abort_writes[latest].request_edge;
+      if (acked_before(abort_writes[latest], gr_rise_ns))
+        fail($sformatf("command %0d: gr_tvalid rose %0d clk edges after the abort request was sampled, and after reg_ack of the write at %0.3f ns",
+                       grind_record, edges, abort_writes[latest].ack_ns));
+      else if (abort_writes[latest].bounded)
+        fail($sformatf("command %0d: gr_tvalid rose at clk edge %0d after the abort request was sampled, expected %0d",
+                       grind_record, edges, ABORT_EDGES));
+      else
+        fail($sformatf("command %0d: gr_tvalid rose %0d clk edges after the abort request was sampled, and not %0d after any reg_clk edge since",
+                       grind_record, edges, ABORT_EDGES));
+    end else if (match < 0) begin
+      fail($sformatf("command %0d: GRIND_ABORTED result with no abort write", grind_record));
+    end else begin
+      abort_writes[match].used = 1'b1;
+      last_abort_write_edge = abort_writes[match].request_edge;
+      if (abort_writes[match].bounded || abort_writes[match].late) aborts_timed = aborts_timed + 1;
+      if (abort_writes[match].acked) check_ack_order(gr_rise_ns, abort_writes[match].ack_ns);
+      else abort_acted_ns[abort_writes[match].id] = gr_rise_ns;
+    end
+    aborts_acted = aborts_acted + 1;
+    last_abort_offset = offset;
+
+    if (expected[65:64] != GRIND_ABORTED)
+      fail($sformatf("command %0d: aborted with its decision cycle at E + %0d, where the model gives status %0d nonce 0x%016h",
+                     grind_record, offset, expected[65:64], expected[63:0]));
+    else if (gr_tdata !== expected[63:0] || gr_tlast !== 1'b1)
+      fail($sformatf("command %0d: decision cycle at E + %0d, resume nonce 0x%016h tlast %b, expected 0x%016h",
+                     grind_record, offset, gr_tdata, gr_tlast, expected[63:0]));
+    check_no_abort_missed(decision);
+  endfunction
+
+  function automatic bit acked_before(input abort_write_t write, input realtime rise_ns);
+    return write.acked && write.ack_ns < rise_ns;
+  endfunction
+
+  // writes decided before this result, or acknowledged before it rose, are done with
+  function automatic void retire_abort_writes(input longint rise);
+    for (int i = abort_writes.size() - 1; i >= 0; i--)
+      if (abort_writes[i].used || (abort_writes[i].bounded && abort_writes[i].decision < rise) ||
+          acked_before(abort_writes[i], gr_rise_ns))
+        abort_writes.delete(i);
+  endfunction
 
   initial begin
     for (int i = 0; i < SEQUENCE_SLOTS; i++) begin
@@ -470,7 +758,10 @@ module madrone_fri_tb;
     longint expected_edge;
     longint latency;
     logic [63:0] expected_nonce;
+    longint rise;
     cycle = cycle + 1;
+    clk_period_seen = $realtime - clk_edge_ns;
+    clk_edge_ns = $realtime;
 
     // handshakes while the pin is low
     if (rst_n !== 1'b1) begin
@@ -612,11 +903,22 @@ module madrone_fri_tb;
         grind_ready_low = 1'b1;
       end
       if (gr_tvalid === 1'b1 && gr_tready === 1'b1 && grind_pending) begin
-        expected_nonce = grind_status(grind_record) == GRIND_FOUND ? grind_word(grind_record, 1) : 64'd0;
-        if (gr_tuser !== grind_status(grind_record) || gr_tdata !== expected_nonce || gr_tlast !== 1'b1)
-          fail($sformatf("command %0d: result status %0d nonce 0x%016h tlast %b, expected status %0d nonce 0x%016h",
-                         grind_record, gr_tuser, gr_tdata, gr_tlast, grind_status(grind_record), expected_nonce));
-        if (grind_timed(grind_record) && !grind_ready_low) begin
+        rise = grind_rise_edge - 1;
+        expected_nonce = grind_own_nonce(grind_record);
+        if (gr_tuser === GRIND_ABORTED) begin
+          check_aborted_result(rise);
+        end else begin
+          if (gr_tuser !== grind_status(grind_record) || gr_tdata !== expected_nonce || gr_tlast !== 1'b1)
+            fail($sformatf("command %0d: result status %0d nonce 0x%016h tlast %b, expected status %0d nonce 0x%016h",
+                           grind_record, gr_tuser, gr_tdata, gr_tlast, grind_status(grind_record), expected_nonce));
+          check_no_abort_missed(rise);
+        end
+        retire_abort_writes(rise);
+        last_status = gr_tuser;
+        last_nonce = gr_tdata;
+        last_record = grind_record;
+        last_accept_edge = grind_accept_edge;
+        if (grind_timed(grind_record) && !grind_ready_low && gr_tuser !== GRIND_ABORTED) begin
           expected_edge = grind_accept_edge + RESULT_LATENCY + BATCH_CYCLES * grind_batch(grind_record) + 1;
           grinds_checked_edge = grinds_checked_edge + 1;
           if (grind_rise_edge != expected_edge)
@@ -980,6 +1282,7 @@ module madrone_fri_tb;
       "table_race": return 160000.0;
       "workload": return 120000.0;
       "random": return 600000.0;
+      "abort": return 600000.0;
       default: return 1000.0;
     endcase
   endfunction
@@ -1012,6 +1315,7 @@ module madrone_fri_tb;
       "table_race": test_table_race();
       "workload": test_workload();
       "random": test_random();
+      "abort": test_abort();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
diff --git a/tb/madrone_fri_tb_tests.svh b/tb/madrone_fri_tb_tests.svh
index 5d861ac..1fb3c3d 100644
--- a/tb/madrone_fri_tb_tests.svh
+++ b/tb/madrone_fri_tb_tests.svh
@@ -254,7 +254,7 @@
     int samples [4];
     int frame;
     longint deadline;
-    unmapped = '{12'h005, 12'h006, 12'h007, 12'h008, 12'h00F, 12'h010, 12'h080, 12'h100, 12'h1FF, 12'h400,
+    unmapped = '{12'h00C, 12'h006, 12'h007, 12'h008, 12'h00F, 12'h010, 12'h080, 12'h100, 12'h1FF, 12'h400,
                  12'h401, 12'h5FF, 12'h600, 12'h7FF, 12'h800, 12'hA00, 12'hC01, 12'hE00, 12'hFFF, 12'h804};
     patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555};
     samples = '{0, 77, 128, 255};
@@ -932,3 +932,526 @@
     $display("random: %0d frames, %0d results, %0d core resets, %0d register resets", frames_seen, grinds_seen,
              core_resets, reg_resets);
   endtask
+
+  // GRIND ABORT
+  localparam int ABORT_SWEEP_FOUND = 5;
+  localparam int ABORT_SWEEP_EXHAUSTED = 6;
+  localparam int ABORT_LONG = 7;
+  localparam int ABORT_RANDOM = 8;
+  localparam int ABORT_OFFSET_SLOTS = 256;
+  localparam int ABORT_RANDOM_CASES = 40;
+  localparam int STATUS_SWEEP_FIRST = -20;    // reg_ack rises before E
+  localparam int STATUS_SWEEP_LAST = 6;    // reg_req rises after E
+
+  function automatic int abort_command(input int group, input int n);
+    int seen;
+    seen = 0;
+    for (int record = ABORT_RECORD_FIRST; record < ABORT_RECORD_FIRST + abort_record_count; record++) begin
+      if (grind_group(record) == group && abort_step(record) == 0) begin
+        if (seen == n) return record;
+        seen++;
+      end
+    end
+    return -1;
+  endfunction
+
+  // the record of the same search that starts at the resume nonce
+  function automatic int resumed_command(input int record, input logic [63:0] nonce);
+    for (int other = ABORT_RECORD_FIRST; other < ABORT_RECORD_FIRST + abort_record_count; other++)
+      if (abort_case(other) == abort_case(record) && grind_word(other, 2) == nonce) return other;
+    return -1;
+  endfunction
+
+  // clk edges counted up to time t, for a t at or after now
+  function automatic longint cycle_at(input realtime t);
+    return cycle + longint'($floor((t - clk_edge_ns) / clk_period_seen));
+  endfunction
+
+  task automatic wait_grinder_free();
+    while (grind_pending || gc_busy || gc_queue.size() != 0 || gc_tready !== 1'b1 || reg_port_owned)
+      @(posedge clk);
+    #(drive_ns);
+  endtask
+
+  task automatic abort_write(input logic [31:0] data);
+    reg_write(REG_GRIND_ABORT, data);
+  endtask
+
+  task automatic wait_result(input int count);
+    wait_grinds(count, 4000);
+  endtask
+
+  int results_before = 0;
+
+  task automatic send(input int record);
+    results_before = grinds_done;
+    gc_queue.push_back(record);
+  endtask
+
+  task automatic wait_sent();
+    wait_result(results_before + 1);
+  endtask
+
+  // The command is sent so that its TLAST is accepted at a chosen edge E, and the register request
+  // is sampled at the reg_clk edge R that lies offset clk edges after E (before it when negative).
+  longint placed_accept_edge = 0;
+  longint placed_request_edge = 0;
+
+  task automatic send_with_access(input int record, input int offset, input logic write, input logic [11:0] address,
+                                  input logic [31:0] data, output logic [31:0] rdata);
+    realtime request_time;
+    bit done;
+    longint accept_target;
+    wait_grinder_free();
+    request_time = reg_edge_ns + REG_PERIOD_NS;
+    forever begin
+      accept_target = cycle_at(request_time) - offset;
+      if (request_time - 1.5 * REG_PERIOD_NS > $realtime && accept_target >= cycle + 10) break;
+      request_time = request_time + REG_PERIOD_NS;
+    end
+    fork
+      begin
+        // the agent takes the command at the next drive point and the six beats pass on six edges in a row
+        while (cycle < accept_target - 7) begin
+          @(posedge clk);
+          #(drive_ns);
+        end
+        #(period_ns / 4.0);
+        gc_queue.push_back(record);
+      end
+      begin
+        #(request_time - 1.5 * REG_PERIOD_NS - $realtime);
+        reg_access(write, address, data, rdata, done);
+        placed_request_edge = last_request_edge;
+      end
+    join
+    placed_accept_edge = grind_accept_edge;
+    if (placed_accept_edge != accept_target || placed_request_edge - placed_accept_edge != offset)
+      fail($sformatf("access meant for %0d edges after E at edge %0d landed %0d edges after E at edge %0d", offset,
+                     accept_target, placed_request_edge - placed_accept_edge, placed_accept_edge));
+  endtask
+
+  task automatic send_with_abort(input int record, input int offset, input logic [31:0] data);
+    logic [31:0] ignored;
+    send_with_access(record, offset, 1'b1, REG_GRIND_ABORT, data, ignored);
+  endtask
+
+  task automatic place_abort(input int record, input int offset, input logic [31:0] data);
+    int done_before;
+    done_before = grinds_done;
+    send_with_abort(record, offset, data);
+    wait_result(done_before + 1);
+  endtask
+
+  // an aborted search is sent again from its resume nonce and must give the whole search's result
+  task automatic resume_search();
+    int record;
+    while (last_status == GRIND_ABORTED) begin
+      record = resumed_command(last_record, last_nonce);
+      if (record < 0) begin
+        fail($sformatf("command %0d: no model record starts at the resume nonce 0x%016h", last_record, last_nonce));
+        return;
+      end
+      send(record);
+      wait_sent();
+    end
+  endtask
+
+  // edge that starts the decision cycle of the last abort write, from E
+  function automatic longint abort_decision_offset();
+    return last_abort_request_edge + ABORT_EDGES - 1 - last_accept_edge;
+  endfunction
+
+  task automatic abort_sweep(input int group, input string what);
+    int record;
+    int judged;
+    bit acted [ABORT_OFFSET_SLOTS];
+    bit dropped_before;
+    bit dropped_at_judge;
+    record = abort_command(group, 0);
+    judged = BATCH_CYCLES * int'(grind_batch(record)) + RESULT_LATENCY - 1;
+    foreach (acted[i]) acted[i] = 1'b0;
+    dropped_before = 1'b0;
+    dropped_at_judge = 1'b0;
+    for (int offset = -(ABORT_EDGES + 8); offset <= judged - ABORT_EDGES + 3; offset++) begin
+      stage = $sformatf("abort sweep, %s, request %0d edges after E", what, offset);
+      place_abort(record, offset, 32'h1);
+      if (last_status == GRIND_ABORTED) begin
+        if (last_abort_offset >= 0 && last_abort_offset < ABORT_OFFSET_SLOTS) acted[last_abort_offset] = 1'b1;
+      end else if (abort_decision_offset() <= 0) begin
+        dropped_before = 1'b1;
+      end else if (abort_decision_offset() == judged) begin
+        dropped_at_judge = 1'b1;
+      end
+      resume_search();
+    end
+    for (int offset = 1; offset < judged; offset++)
+      if (!acted[offset]) fail($sformatf("%s: no abort acted with its decision cycle at E + %0d", what, offset));
+    $display("abort sweep, %s: aborts acted at every decision cycle from E + 1 to E + %0d", what, judged - 1);
+    if (!dropped_before) fail($sformatf("%s: no abort decided at or before E was seen dropped", what));
+    if (!dropped_at_judge)
+      fail($sformatf("%s: no abort met the cycle that judges batch %0d", what, grind_batch(record)));
+  endtask
+
+  function automatic string edge_name(input longint offset);
+    if (offset < 0) return $sformatf("E - %0d", -offset);
+    if (offset > 0) return $sformatf("E + %0d", offset);
+    return "E";
+  endfunction
+
+  // STATUS[3] rises at E, one edge before the search opens. The interface places a read's sampling
+  // edge only between the rise of reg_req and the rise of reg_ack, so no read can be aimed at the
+  // single cycle from E to E + 1. Reads placed at every edge around E must agree with that span,
+  // and one sampled later must not see the bit low again.
+  task automatic status_sweep();
+    int record;
+    int done_before;
+    int first_high;
+    logic [31:0] status;
+    record = abort_command(ABORT_SWEEP_FOUND, 0);
+    first_high = STATUS_SWEEP_LAST + 1;
+    for (int offset = STATUS_SWEEP_FIRST; offset <= STATUS_SWEEP_LAST; offset++) begin
+      stage = $sformatf("STATUS read %0d edges after E", offset);
+      done_before = grinds_done;
+      send_with_access(record, offset, 1'b0, REG_STATUS, random32(), status);
+      if (status[31:4] != '0) fail($sformatf("STATUS 0x%08h has bits above 3 set", status));
+      if (last_ack_edge <= placed_accept_edge && status[3] !== 1'b0)
+        fail($sformatf("STATUS[3] read high by an access acknowledged at %s", edge_name(last_ack_edge - placed_accept_edge)));
+      if (last_req_rise_edge >= placed_accept_edge && status[3] !== 1'b1)
+        fail($sformatf("STATUS[3] read low by an access requested at %s", edge_name(last_req_rise_edge - placed_accept_edge)));
+      if (status[3] === 1'b1 && first_high > offset) first_high = offset;
+      if (status[3] !== 1'b1 && first_high < offset)
+        fail($sformatf("STATUS[3] read low with the request sampled at %s, after reading high at %s", edge_name(offset),
+                       edge_name(first_high)));
+      wait_result(done_before + 1);
+      expect_status(GRIND_FOUND, $sformatf("search with a STATUS read at %s", edge_name(offset)));
+    end
+    $display("STATUS reads around E: STATUS[3] first read high with the request sampled at %s", edge_name(first_high));
+  endtask
+
+  task automatic expect_status(input logic [1:0] status, input string what);
+    if (last_status != status) fail($sformatf("%s: result status %0d, expected %0d", what, last_status, status));
+  endtask
+
+  // the writes to come must decide while the search is still open
+  task automatic expect_search_open(input string what);
+    if (!grind_pending || grind_rise_edge >= 0) fail($sformatf("%s: the search ended before the write was done", what));
+  endtask
+
+  task automatic test_abort();
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] ignored;
+    bit done;
+    bit done_after;
+    int long_search;
+    int done_before;
+    int record;
+    int acted_before;
+    bit running;
+    logic [44:0] ignored_writes [10];    // write, address, data
+    ignored_writes = '{{1'b0, REG_GRIND_ABORT, 32'hFFFF_FFFF}, {1'b1, REG_GRIND_ABORT, 32'h0},
+                       {1'b1, REG_GRIND_ABORT, 32'hFFFF_FFFE}, {1'b1, REG_GRINDS, 32'h1},
+                       {1'b1, 12'h006, 32'h1}, {1'b1, 12'h405, 32'h1}, {1'b1, 12'h805, 32'h1},
+                       {1'b1, 12'h015, 32'h1}, {1'b1, 12'h105, 32'h1}, {1'b1, 12'h205, 32'h1}};
+
+    if (abort_record_count == 0) begin
+      fail("abort vectors missing: run eco/gen_abort_cases.py");
+      return;
+    end
+    if (grind_word(ABORT_RECORD_FIRST, 3) != 64'(LANES_PER_TILE)) begin
+      fail("abort vectors were generated for another LANES_PER_TILE: rerun eco/gen_abort_cases.py");
+      return;
+    end
+    long_search = abort_command(ABORT_LONG, 0);
+
+    stage = "GRIND_ABORT reads and ignored writes";
+    // reads of 0x005 return zero, and neither a write with bit 0 clear nor bit 0 at another address acts
+    reg_expect(REG_GRIND_ABORT, 32'h0, "GRIND_ABORT while idle");
+    foreach (ignored_writes[i]) begin
+      if (i % 2 == 0) begin
+        send(long_search);
+        wait_command_taken(200);
+      end
+      reg_access(ignored_writes[i][44], ignored_writes[i][43:32], ignored_writes[i][31:0], data, done);
+      if (!ignored_writes[i][44]) check32("GRIND_ABORT during a search", data, 32'h0);
+      if (ignored_writes[i][43:32] == 12'h205) table_shadow[2][63:32] = ignored_writes[i][31:0];
+      if (i % 2 == 1) begin
+        expect_search_open($sformatf("write of 0x%08h to 0x%03h", ignored_writes[i][31:0], ignored_writes[i][43:32]));
+        wait_sent();
+        expect_status(GRIND_FOUND, $sformatf("search with a write of 0x%08h to 0x%03h", ignored_writes[i][31:0],
+                                             ignored_writes[i][43:32]));
+      end
+    end
+    table_check(2, 1);
+
+    // the other bits are ignored
+    send(long_search);
+    wait_command_taken(200);
+    abort_write(32'hFFFF_FFFF);
+    wait_sent();
+    expect_status(GRIND_ABORTED, "write of all ones");
+    resume_search();
+    check_counts("after the register checks");
+
+    stage = "abort while idle";
+    // The abort is dropped by the time reg_ack rises, so a command sent then runs to its own result.
+    wait_cycles(100);
+    begin
+      int rises_before;
+      rises_before = gr_rises;
+      fork
+        abort_write(32'h1);
+        begin
+          @(posedge reg_ack);
+          if (gr_rises != rises_before) fail("gr_tvalid rose for an abort written while the grinder was idle");
+          send(abort_command(ABORT_SWEEP_FOUND, 0));
+        end
+      join
+    end
+    wait_sent();
+    expect_status(GRIND_FOUND, "command sent as the acknowledge of an idle abort rose");
+
+    stage = "abort while command beats arrive";
+    // beats with gaps, the request sampled between the first beat and TLAST
+    begin
+      bit landed;
+      longint first_beat;
+      landed = 1'b0;
+      for (int attempt = 0; attempt < 4 && !landed; attempt++) begin
+        wait_grinder_free();
+        gc_gap_percent = 80;
+        send(long_search);
+        while (!(gc_busy && gc_beat >= 1)) @(posedge clk);
+        first_beat = cycle;
+        #(drive_ns);
+        abort_write(32'h1);
+        wait_sent();
+        gc_gap_percent = 0;
+        expect_status(GRIND_FOUND, "abort during the command beats");
+        landed = last_abort_request_edge > first_beat && abort_decision_offset() <= 0;
+      end
+      if (!landed) fail("no abort request fell between the first command beat and TLAST");
+    end
+
+    stage = "STATUS reads around E";
+    status_sweep();
+
+    abort_sweep(ABORT_SWEEP_FOUND, "hit in batch 4");
+    abort_sweep(ABORT_SWEEP_EXHAUSTED, "exhausted in batch 4");
+
+    stage = "abort with a found result held";
+    // the held result stays as it is, STATUS[3] stays high until it is accepted
+    gr_ready_percent = 0;
+    send(abort_command(ABORT_SWEEP_FOUND, 0));
+    wait_command_taken(200);
+    while (grind_rise_edge < 0) @(posedge clk);
+    done_before = grinds_done;
+    abort_write(32'h1);
+    reg_expect(REG_GRIND_ABORT, 32'h0, "GRIND_ABORT with a result held");
+    read_status(status);
+    if (status[3] !== 1'b1) fail($sformatf("STATUS 0x%08h with a result held", status));
+    reg_expect(REG_GRINDS, 32'(done_before % 65536), "GRINDS with a result held");
+    if (grinds_done != done_before) fail("held result accepted while gr_tready was low");
+    gr_ready_percent = 100;
+    wait_result(done_before + 1);
+    expect_status(GRIND_FOUND, "held result after an abort");
+    wait_cycles(30);
+    reg_expect(REG_STATUS, 32'h0, "STATUS after the held result");
+
+    stage = "abort with an aborted result held";
+    gr_ready_percent = 0;
+    send(long_search);
+    wait_command_taken(200);
+    wait_cycles(30);
+    done_before = grinds_done;
+    abort_write(32'h1);
+    while (grind_rise_edge < 0) @(posedge clk);
+    abort_write(32'h1);
+    read_status(status);
+    if (status[3] !== 1'b1) fail($sformatf("STATUS 0x%08h with an aborted result held", status));
+    check_counts("with an aborted result held");
+    gr_ready_percent = 100;
+    wait_result(done_before + 1);
+    expect_status(GRIND_ABORTED, "held aborted result");
+    check_counts("after an aborted result");
+    wait_cycles(30);
+    reg_expect(REG_STATUS, 32'h0, "STATUS after an aborted result");
+    resume_search();
+
+    stage = "two aborts for one search";
+    // the first is decided before the search opens, the second acts and the third finds the result loaded
+    done_before = grinds_done;
+    send_with_abort(long_search, -(ABORT_EDGES + 2), 32'h1);
+    abort_write(32'h1);
+    abort_write(32'h1);
+    wait_result(done_before + 1);
+    expect_status(GRIND_ABORTED, "second abort of a search");
+    if (last_abort_offset <= placed_request_edge + ABORT_EDGES - 1 - placed_accept_edge)
+      fail("the first abort acted, although it was decided before the search opened");
+
+    // an abort after the result was taken ends the resumed search
+    record = resumed_command(last_record, last_nonce);
+    send(record);
+    wait_command_taken(200);
+    wait_cycles(10);
+    abort_write(32'h1);
+    wait_sent();
+    expect_status(GRIND_ABORTED, "abort of the next search");
+    if (last_record != record) fail("the abort did not act on the search that was open");
+    resume_search();
+
+    stage = "abort write waiting through a core reset";
+    send(long_search);
+    wait_command_taken(200);
+    wait_cycles(40);
+    fork
+      core_reset_pulse();
+      begin
+        wait_cycles(3);
+        abort_write(32'h1);
+      end
+    join
+    wait_cycles(100);
+    forget_abort_writes();
+    send(long_search);
+    wait_sent();
+    expect_status(GRIND_FOUND, "search after an abort that waited through a core reset");
+
+    stage = "core reset across an abort write";
+    // the reset falls in each core cycle of the write, so it clears the pulse wherever it is
+    acted_before = aborts_acted;
+    for (int offset = 0; offset < 16; offset++) begin
+      stage = $sformatf("core reset %0d edges into an abort write", offset);
+      send(long_search);
+      wait_command_taken(200);
+      wait_cycles(10);
+      fork
+        reg_access(1'b1, REG_GRIND_ABORT, 32'h1, ignored, done);
+        begin
+          wait_request_offset(offset, offset % 2);
+          core_reset_pulse();
+        end
+      join
+      if (!done) fail($sformatf("abort write with the core reset at %0d: no acknowledge", offset));
+      wait_cycles(60);
+      forget_abort_writes();
+      send(long_search);
+      wait_sent();
+      expect_status(GRIND_FOUND, $sformatf("search after a core reset %0d edges into an abort write", offset));
+    end
+    $display("core reset across an abort write: %0d of 16 aborted results taken before the reset",
+             aborts_acted - acted_before);
+
+    stage = "abort write in the first cycle after a core reset";
+    // no search is open yet, so the abort is dropped and the next command runs to its own result
+    fork
+      core_reset_pulse();
+      begin
+        wait (rst_n === 1'b0);
+        wait (rst_n === 1'b1);
+        reg_access(1'b1, REG_GRIND_ABORT, 32'h1, ignored, done, 1'b1);
+        if (!done) fail("abort write in the first cycle after a core reset: no acknowledge");
+      end
+    join
+    wait_cycles(60);
+    forget_abort_writes();
+    send(long_search);
+    wait_sent();
+    expect_status(GRIND_FOUND, "search after an abort in the first cycle after a core reset");
+
+    // a command sent in the same cycle is ended or not by the usual rule
+    fork
+      core_reset_pulse();
+      begin
+        wait (rst_n === 1'b0);
+        wait (rst_n === 1'b1);
+        send(long_search);
+        reg_access(1'b1, REG_GRIND_ABORT, 32'h1, ignored, done, 1'b1);
+        if (!done) fail("abort write in the first cycle after a core reset: no acknowledge");
+      end
+    join
+    wait_sent();
+    resume_search();
+    forget_abort_writes();
+
+    stage = "register reset across an abort write";
+    // A reset in each core cycle of the write may cut it, and the write raised in the first reg_clk
+    // cycle after the reset is performed once. One of the two ends the open search.
+    acted_before = 0;
+    for (int offset = 0; offset < 24; offset++) begin
+      longint reset_edge;
+      stage = $sformatf("register reset %0d edges into an abort write", offset);
+      send(long_search);
+      wait_command_taken(200);
+      wait_cycles(5);
+      fork
+        reg_access(1'b1, REG_GRIND_ABORT, 32'h1, ignored, done);
+        begin
+          wait_request_offset(offset, offset % 2);
+          reset_edge = cycle;
+          reg_reset_pulse();
+          reg_access(1'b1, REG_GRIND_ABORT, 32'h1, ignored, done_after, 1'b1);
+          if (!done_after) fail("abort write in the first cycle after a register reset: no acknowledge");
+          if (cycle >= grind_accept_edge + RESULT_LATENCY - 1 + BATCH_CYCLES * grind_batch(long_search))
+            fail("abort write in the first cycle after a register reset: done after the search's own result");
+        end
+      join
+      wait_sent();
+      expect_status(GRIND_ABORTED, $sformatf("search with a register reset %0d edges into an abort write", offset));
+      if (last_abort_write_edge <= reset_edge) acted_before++;
+      resume_search();
+      forget_abort_writes();
+    end
+    $display("register reset across an abort write: the cut write acted %0d times of 24, the next one %0d times",
+             acted_before, 24 - acted_before);
+    check_counts("after the resets");
+
+    stage = "random aborts in sustained grinding";
+    // commands back to back, each aborted search sent again from its resume nonce
+    acted_before = aborts_acted;
+    running = 1'b1;
+    fork
+      begin
+        int pool [$];
+        for (int group = ABORT_SWEEP_FOUND; group <= ABORT_RANDOM; group++)
+          for (int n = 0; abort_command(group, n) >= 0; n++) pool.push_back(abort_command(group, n));
+        for (int n = 0; n < ABORT_RANDOM_CASES; n++) begin
+          stage = $sformatf("random aborts, search %0d", n);
+          record = pool[random32() % pool.size()];
+          forever begin
+            done_before = grinds_done;
+            gc_queue.push_back(record);
+            wait_grinds(done_before + 1, 20000);
+            if (last_status != GRIND_ABORTED) break;
+            record = resumed_command(last_record, last_nonce);
+            if (record < 0) begin
+              fail($sformatf("no model record starts at the resume nonce 0x%016h", last_nonce));
+              break;
+            end
+          end
+        end
+        running = 1'b0;
+      end
+      while (running) begin
+        wait_cycles(random32() % 160);
+        if (running) abort_write(random32() | 32'h1);
+      end
+      while (running) begin
+        gr_ready_percent = random_percent();
+        wait_cycles(50 + random32() % 200);
+      end
+    join
+    gr_ready_percent = 100;
+    if (aborts_acted - acted_before < ABORT_RANDOM_CASES / 2)
+      fail($sformatf("only %0d aborts acted in sustained grinding", aborts_acted - acted_before));
+    $display("random aborts: %0d acted over %0d searches", aborts_acted - acted_before, ABORT_RANDOM_CASES);
+    wait_cycles(100);
+    check_counts("after the aborts");
+    reg_expect(REG_STATUS, 32'h0, "STATUS after the aborts");
+
+    if (aborts_timed == 0) fail("no abort latency was checked");
+    if (aborts_ordered == 0) fail("no abort acknowledge was seen after its result");
+    $display("abort: %0d aborts acted, %0d of them at exactly clk edge %0d after R, %0d acknowledged after their result",
+             aborts_acted, aborts_timed, ABORT_EDGES, aborts_ordered);
+  endtask
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index 861cf9e..37bfe26 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -17,6 +17,7 @@ runs=(
   "+test=workload"
   "+test=random +seed=1"
   "+test=random +seed=2"
+  "+test=abort"
 )
 
 mkdir -p "$build" "$logs"
