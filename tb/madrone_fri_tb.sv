module madrone_fri_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import madrone_pkg::*;

  // LIMITS AND TIMING
  localparam int FINAL_LAYER_LIMIT = 4499;
  localparam int FINAL_LAYER_CYCLES = 3908;    // the design's stated count for a well-formed frame
  localparam int TRANSFORM_START_CYCLES = 4;    // last input beat to the transform start
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int RESULT_LATENCY = 33;
  localparam int BATCH_CYCLES = KECCAK_ROUNDS;
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS = 1.37;    // keeps reg_clk edges off the clk grid
  localparam real REG_DRIVE_NS = 1.0;
  localparam int MAX_FAILURES = 40;
  localparam int REG_WAIT_CYCLES = 16;     // reg_clk cycles for an access that waits for no other unit
  localparam int REG_TABLE_WAIT_CYCLES = 1000;    // one transform and the crossing

  // VECTOR FILES
  localparam int TABLE_WORDS = 256;
  localparam int FRAME_SLOTS = 64;
  localparam int BEAT_SLOTS = 16384;
  localparam int GRIND_SLOTS = 256;
  localparam int RECORD_WORDS = 16;

  localparam int FRAME_SINGLE = 1;
  localparam int FRAME_BURST = 2;
  localparam int FRAME_WORKLOAD = 3;
  localparam int FRAME_RACE = 4;
  localparam int FRAME_RESET = 5;

  localparam int GRIND_TIMED = 1;
  localparam int GRIND_BACKPRESSURE = 2;
  localparam int GRIND_WORKLOAD = 3;
  localparam int GRIND_RESET = 4;

  localparam logic [63:0] NONCE_TOP = 64'hFFFF_FFFF_FFFF_FFFF;

  // GRIND ABORT
  localparam logic [11:0] REG_GRIND_ABORT = 12'h005;
  localparam logic [1:0] GRIND_ABORTED = 2'd3;
  localparam int ABORT_EDGES = 6;    // clk edges from R to gr_tvalid without delays
  localparam int CORE_ACK_EDGES = 4;    // clk edges from R to the core's acknowledge at C1 + 3
  localparam real ACK_DELAY_NS = 10.0;    // least time from the core's acknowledge to reg_ack
  localparam int ABORT_RECORD_FIRST = 160;
  localparam int OUTCOME_SLOTS = 8192;
  localparam int CASE_WORD = 13;
  localparam int TABLE_WORD = 14;
  localparam int REG_SETTLE_EDGES = 8;    // reg_clk edges after a register reset before the bound applies

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [127:0] cw_tdata = '0;
  logic cw_tvalid = 1'b0;
  logic cw_tready;
  logic cw_tlast = 1'b0;
  logic [127:0] cf_tdata;
  logic cf_tvalid;
  logic cf_tready = 1'b0;
  logic cf_tlast;
  logic cf_tuser;
  logic [63:0] gc_tdata = '0;
  logic gc_tvalid = 1'b0;
  logic gc_tready;
  logic gc_tlast = 1'b0;
  logic [63:0] gr_tdata;
  logic gr_tvalid;
  logic gr_tready = 1'b0;
  logic gr_tlast;
  logic [1:0] gr_tuser;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  madrone_fri dut (
    .clk(clk),
    .rst_n(rst_n),
    .cw_tdata(cw_tdata),
    .cw_tvalid(cw_tvalid),
    .cw_tready(cw_tready),
    .cw_tlast(cw_tlast),
    .cf_tdata(cf_tdata),
    .cf_tvalid(cf_tvalid),
    .cf_tready(cf_tready),
    .cf_tlast(cf_tlast),
    .cf_tuser(cf_tuser),
    .gc_tdata(gc_tdata),
    .gc_tvalid(gc_tvalid),
    .gc_tready(gc_tready),
    .gc_tlast(gc_tlast),
    .gr_tdata(gr_tdata),
    .gr_tvalid(gr_tvalid),
    .gr_tready(gr_tready),
    .gr_tlast(gr_tlast),
    .gr_tuser(gr_tuser),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  real period_ns = 0.8888;
  real drive_ns = 0.2222;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8888;
    drive_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // FAILURES
  int failures = 0;
  string test_name = "";
  string stage = "start";

  function automatic void fail(input string message);
    failures = failures + 1;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL %0d failures, stopping", failures);
      $finish;
    end
  endfunction

  function automatic void check32(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) fail($sformatf("%s read 0x%08h, expected 0x%08h", what, seen, expected));
  endfunction

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic bit chance(input int percent);
    return (random32() % 100) < percent;
  endfunction

  // VECTORS
  logic [63:0] table_words [TABLE_WORDS];
  logic [63:0] frame_index [FRAME_SLOTS];
  logic [128:0] frame_beats [BEAT_SLOTS];
  logic [127:0] frame_coefficients [FRAME_SLOTS*COEFFICIENTS_OUT];
  logic [63:0] table_patches [4];
  logic [63:0] grind_words [GRIND_SLOTS*RECORD_WORDS];
  logic [65:0] abort_outcomes [OUTCOME_SLOTS];
  int frame_count = 0;
  int grind_count = 0;
  int abort_record_count = 0;

  initial begin
    for (int i = 0; i < TABLE_WORDS; i++) table_words[i] = '0;
    for (int i = 0; i < FRAME_SLOTS; i++) frame_index[i] = '0;
    for (int i = 0; i < BEAT_SLOTS; i++) frame_beats[i] = '0;
    for (int i = 0; i < FRAME_SLOTS * COEFFICIENTS_OUT; i++) frame_coefficients[i] = '0;
    for (int i = 0; i < 4; i++) table_patches[i] = '0;
    for (int i = 0; i < GRIND_SLOTS * RECORD_WORDS; i++) grind_words[i] = '0;
    for (int i = 0; i < OUTCOME_SLOTS; i++) abort_outcomes[i] = '0;
    $readmemh("tests/cases/bench_table.hex", table_words);
    $readmemh("tests/cases/bench_frame_index.hex", frame_index);
    $readmemh("tests/cases/bench_frame_beats.hex", frame_beats);
    $readmemh("tests/cases/bench_frame_coefficients.hex", frame_coefficients);
    $readmemh("tests/cases/bench_table_patches.hex", table_patches);
    $readmemh("tests/cases/bench_grinds.hex", grind_words);
    while (frame_count < FRAME_SLOTS && frame_index[frame_count] != '0) frame_count++;
    while (grind_count < GRIND_SLOTS && grind_words[grind_count*RECORD_WORDS] != '0) grind_count++;

    // abort commands sit above the other records, with their outcome tables apart
    $readmemh("tests/cases/bench_abort_grinds.hex", grind_words, ABORT_RECORD_FIRST * RECORD_WORDS);
    $readmemh("tests/cases/bench_abort_outcomes.hex", abort_outcomes);
    while (ABORT_RECORD_FIRST + abort_record_count < GRIND_SLOTS &&
           grind_words[(ABORT_RECORD_FIRST + abort_record_count)*RECORD_WORDS] != '0)
      abort_record_count++;
  end

  // frame index line: group, beat count, first beat, pass, data checked, error bits
  function automatic int frame_group(input int frame);
    return int'(frame_index[frame][63:56]);
  endfunction

  function automatic int frame_length(input int frame);
    return int'(frame_index[frame][55:40]);
  endfunction

  function automatic int frame_first_beat(input int frame);
    return int'(frame_index[frame][39:16]);
  endfunction

  function automatic bit frame_pass(input int frame);
    return frame_index[frame][7];
  endfunction

  function automatic bit frame_data_checked(input int frame);
    return frame_index[frame][6];
  endfunction

  function automatic logic [2:0] frame_errors(input int frame);
    return frame_index[frame][2:0];
  endfunction

  // command record: meta, nonce, start, lanes, beats
  function automatic logic [63:0] grind_word(input int record, input int word);
    return grind_words[record*RECORD_WORDS + word];
  endfunction

  function automatic int grind_group(input int record);
    return int'(grind_word(record, 0)[63:56]);
  endfunction

  function automatic int grind_length(input int record);
    return int'(grind_word(record, 0)[55:48]);
  endfunction

  function automatic bit grind_timed(input int record);
    return grind_word(record, 0)[40];
  endfunction

  function automatic int grind_rate_role(input int record);
    return int'(grind_word(record, 0)[37:36]);
  endfunction

  function automatic logic [1:0] grind_status(input int record);
    return grind_word(record, 0)[33:32];
  endfunction

  function automatic logic [63:0] grind_own_nonce(input int record);
    return grind_status(record) == GRIND_FOUND ? grind_word(record, 1) : 64'd0;
  endfunction

  function automatic int abort_case(input int record);
    return int'(grind_word(record, CASE_WORD)[63:32]);
  endfunction

  function automatic int abort_step(input int record);
    return int'(grind_word(record, CASE_WORD)[31:0]);
  endfunction

  // status and nonce that the model gives for an abort decided in the cycle from edge E + offset
  function automatic logic [65:0] abort_outcome(input int record, input longint offset);
    longint first;
    longint length;
    first = longint'(grind_word(record, TABLE_WORD)[63:32]);
    length = longint'(grind_word(record, TABLE_WORD)[31:0]);
    if (offset < 0 || offset >= length) return {grind_status(record), grind_own_nonce(record)};
    return abort_outcomes[first + offset];
  endfunction

  // batch of the winning nonce, or the last batch of an exhausted search
  function automatic longint grind_batch(input int record);
    logic [63:0] start;
    logic [63:0] batch_nonces;
    start = grind_word(record, 2);
    batch_nonces = 64'(BATCH_NONCES);
    if (grind_status(record) == GRIND_FOUND) return longint'((grind_word(record, 1) - start) / batch_nonces);
    return longint'((NONCE_TOP - start) / batch_nonces);
  endfunction

  // CORE EVENT COUNTERS
  longint cycle = 0;
  int core_resets = 0;
  int reg_resets = 0;

  always @(negedge rst_n) core_resets = core_resets + 1;
  always @(negedge reg_rst_n) reg_resets = reg_resets + 1;

  // the handshake outputs fall with the pin, not on a clock edge
  always @(negedge rst_n) begin
    #0.001;
    if (cw_tready !== 1'b0 || gc_tready !== 1'b0 || cf_tvalid !== 1'b0 || gr_tvalid !== 1'b0)
      fail("handshake outputs did not fall at once with rst_n");
  end

  always @(negedge reg_rst_n) begin
    #0.001;
    if (reg_ack !== 1'b0) fail("reg_ack did not fall at once with reg_rst_n");
  end

  task automatic clk_drive();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(drive_ns);
  endtask

  // CODEWORD AGENT
  int cw_queue [$];
  int cw_gap_percent = 0;
  bit cw_start = 1'b0;
  int cw_frame = 0;
  int cw_beat = 0;
  bit cw_busy = 1'b0;

  // a reset drops the item in flight only once one of its beats has been taken
  initial begin : codeword_agent
    int frame;
    int mark;
    bit pending;
    frame = 0;
    pending = 1'b0;
    @(posedge clk);
    #(drive_ns);
    mark = core_resets;
    forever begin
      if (!cw_busy && cw_queue.size() > 0) begin
        frame = cw_queue.pop_front();
        cw_beat = 0;
        cw_busy = 1'b1;
      end
      if (cw_busy && (pending || cw_gap_percent == 0 || !chance(cw_gap_percent))) begin
        pending = 1'b1;
        cw_tvalid = 1'b1;
        cw_tdata = frame_beats[frame_first_beat(frame) + cw_beat][127:0];
        cw_tlast = frame_beats[frame_first_beat(frame) + cw_beat][128];
        cw_start = (cw_beat == 0);
        cw_frame = frame;
      end else begin
        cw_tvalid = 1'b0;
        cw_tdata = {4{random32()}};
        cw_tlast = random32() % 2;
      end
      @(posedge clk);
      if (core_resets != mark) begin
        if (cw_beat > 0) begin
          cw_busy = 1'b0;
          pending = 1'b0;
        end
        mark = core_resets;
      end else if (cw_tvalid && cw_tready) begin
        pending = 1'b0;
        cw_beat = cw_beat + 1;
        if (cw_beat == frame_length(frame)) cw_busy = 1'b0;
      end
      #(drive_ns);
    end
  end

  // COMMAND AGENT
  int gc_queue [$];
  int gc_gap_percent = 0;
  int gc_record = 0;
  int gc_beat = 0;
  bit gc_busy = 1'b0;

  initial begin : command_agent
    int record;
    int mark;
    bit pending;
    record = 0;
    pending = 1'b0;
    @(posedge clk);
    #(drive_ns);
    mark = core_resets;
    forever begin
      if (!gc_busy && gc_queue.size() > 0) begin
        record = gc_queue.pop_front();
        gc_beat = 0;
        gc_busy = 1'b1;
      end
      if (gc_busy && (pending || gc_gap_percent == 0 || !chance(gc_gap_percent))) begin
        pending = 1'b1;
        gc_tvalid = 1'b1;
        gc_tdata = grind_word(record, 4 + gc_beat);
        gc_tlast = (gc_beat == grind_length(record) - 1);
        gc_record = record;
      end else begin
        gc_tvalid = 1'b0;
        gc_tdata = {random32(), random32()};
        gc_tlast = random32() % 2;
      end
      @(posedge clk);
      if (core_resets != mark) begin
        if (gc_beat > 0) begin
          gc_busy = 1'b0;
          pending = 1'b0;
        end
        mark = core_resets;
      end else if (gc_tvalid && gc_tready) begin
        pending = 1'b0;
        gc_beat = gc_beat + 1;
        if (gc_beat == grind_length(record)) gc_busy = 1'b0;
      end
      #(drive_ns);
    end
  end

  // OUTPUT READY
  int cf_ready_percent = 100;
  int gr_ready_percent = 100;

  initial begin : ready_agent
    forever begin
      clk_drive();
      cf_tready = (cf_ready_percent >= 100) || (cf_ready_percent > 0 && chance(cf_ready_percent));
      gr_tready = (gr_ready_percent >= 100) || (gr_ready_percent > 0 && chance(gr_ready_percent));
    end
  end

  // CORE MONITOR STATE
  localparam int SEQUENCE_SLOTS = 1024;
  int sequence_frame [SEQUENCE_SLOTS];
  longint sequence_last_in [SEQUENCE_SLOTS];
  bit sequence_idle [SEQUENCE_SLOTS];
  longint sequence_ready_lows [SEQUENCE_SLOTS];
  bit sequence_table_access [SEQUENCE_SLOTS];    // a table access was open as its transform could start
  bit table_access_open = 1'b0;    // from reg_req to the end of a table access's handshake
  int frames_started = 0;
  int frames_done = 0;
  int frames_seen = 0;    // over the whole run, resets included
  int cf_beat = 0;
  longint cf_ready_lows = 0;
  int final_layer_max = 0;
  int final_layer_measured = 0;
  logic [2:0] error_expected = '0;

  bit grind_pending = 1'b0;
  int grind_record = 0;
  longint grind_accept_edge = 0;
  longint grind_rise_edge = -1;
  bit grind_ready_low = 1'b0;
  int gc_frame_beats = 0;
  int grinds_done = 0;
  int grinds_seen = 0;
  int grinds_checked_edge = 0;
  longint rate_latency [3];
  longint rate_batch [3];
  bit rate_seen [3];

  bit core_started = 1'b0;
  int monitor_resets = 0;
  logic cf_hold = 1'b0;
  logic [127:0] cf_held_data = '0;
  logic cf_held_last = 1'b0;
  logic cf_held_user = 1'b0;
  logic gr_hold = 1'b0;
  logic [63:0] gr_held_data = '0;
  logic gr_held_last = 1'b0;
  logic [1:0] gr_held_user = '0;
  bit core_in_reset = 1'b0;
  int edges_since_release = 0;
  bit cw_ready_seen = 1'b0;
  bit gc_ready_seen = 1'b0;
  realtime clk_edge_ns = 0.0;
  realtime clk_period_seen = 0.0;

  // SEARCH OPEN MODEL
  // STATUS[4] is high from edge E + 1 up to the edge that loads the result: E + 33 + 24b, or the edge
  // after the decision cycle of an abort that acts. A read returns it as it is in the decode cycle,
  // from C1 + 2. The core reset acts at the third clk edge after rst_n falls, and an access that meets
  // it is accepted once the reset has ended, in the cycle from the fourth edge after rst_n rises.
  localparam int DECODE_EDGES = 3;           // R to the edge that starts the decode cycle
  localparam int RESET_ASSERT_EDGES = 2;     // rst_n fall to the first cycle in which the core is in reset
  localparam int RESET_RELEASE_EDGES = 4;    // rst_n rise to the first cycle out of reset
  localparam int SEARCH_SLOTS = 64;

  typedef struct {
    int record;
    longint accept;
    longint cleared;    // edge at which a core reset ends the search, or -1
  } search_span_t;

  typedef struct {
    longint decision;
    bit bounded;
  } search_abort_t;

  typedef struct {
    longint fall;
    longint rise;    // -1 while rst_n is low
  } core_reset_span_t;

  search_span_t search_spans [$];
  search_abort_t search_aborts [$];
  core_reset_span_t core_reset_spans [$];
  bit last_request_settled = 1'b0;
  int open_reads_checked = 0;
  int open_reads_high = 0;

  // a command that is not well formed never opens a search
  function automatic void search_span_begin(input int record, input longint accept);
    search_span_t span;
    if (!grind_timed(record)) return;
    span.record = record;
    span.accept = accept;
    span.cleared = -1;
    search_spans.push_back(span);
    if (search_spans.size() > SEARCH_SLOTS) void'(search_spans.pop_front());
  endfunction

  function automatic void search_abort_write(input longint decision, input bit bounded);
    search_abort_t write;
    write.decision = decision;
    write.bounded = bounded;
    search_aborts.push_back(write);
    if (search_aborts.size() > SEARCH_SLOTS) void'(search_aborts.pop_front());
  endfunction

  always @(negedge rst_n) begin
    core_reset_span_t span;
    foreach (search_spans[i])
      if (search_spans[i].cleared < 0) search_spans[i].cleared = cycle + RESET_ASSERT_EDGES + 1;
    foreach (search_aborts[i])
      if (search_aborts[i].decision >= cycle) search_aborts[i].bounded = 1'b0;
    span.fall = cycle;
    span.rise = -1;
    core_reset_spans.push_back(span);
    if (core_reset_spans.size() > SEARCH_SLOTS) void'(core_reset_spans.pop_front());
  end

  always @(posedge rst_n) begin
    if (core_reset_spans.size() > 0 && core_reset_spans[$].rise < 0) core_reset_spans[$].rise = cycle;
  end

  // edge that starts the decode cycle of an access whose request was sampled at edge R
  function automatic longint decode_edge(input longint request_edge);
    longint accept;
    accept = request_edge + DECODE_EDGES - 1;
    foreach (core_reset_spans[i])
      if (accept >= core_reset_spans[i].fall + RESET_ASSERT_EDGES &&
          (core_reset_spans[i].rise < 0 || accept < core_reset_spans[i].rise + RESET_RELEASE_EDGES))
        accept = core_reset_spans[i].rise + RESET_RELEASE_EDGES;
    return accept + 1;
  endfunction

  // STATUS[4] in the cycle that starts at edge decode; known falls where an abort write of unknown
  // timing may have ended the search first
  function automatic bit search_open_at(input longint decode, output bit known);
    longint load;
    logic [65:0] outcome;
    known = 1'b1;
    foreach (search_spans[i]) begin
      if (decode <= search_spans[i].accept) continue;
      if (search_spans[i].cleared >= 0 && decode >= search_spans[i].cleared) continue;
      load = search_spans[i].accept + RESULT_LATENCY + BATCH_CYCLES * grind_batch(search_spans[i].record);
      foreach (search_aborts[j]) begin
        if (search_aborts[j].decision <= search_spans[i].accept || search_aborts[j].decision >= load) continue;
        if (!search_aborts[j].bounded) begin
          if (search_aborts[j].decision < decode) known = 1'b0;
          continue;
        end
        outcome = abort_outcome(search_spans[i].record, search_aborts[j].decision - search_spans[i].accept);
        if (outcome[65:64] == GRIND_ABORTED && search_aborts[j].decision + 1 < load)
          load = search_aborts[j].decision + 1;
      end
      if (decode < load) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ABORT WRITES
  // Each write of GRIND_ABORT with bit 0 set is kept with the edge that starts its decision cycle.
  // R, the reg_clk edge that samples the request, is stored as the count of clk edges up to it.
  // The bench runs without delays, so C1 is the first clk edge after R and the decision cycle
  // starts exactly at R + 5. In the first cycles after a register reset the front end may take
  // the write at a later reg_clk edge, and a write that meets a core reset may wait through it.
  typedef struct {
    int id;
    longint request_edge;
    longint decision;
    bit bounded;     // decision cycle known
    bit late;        // taken at the sampling edge or a later reg_clk edge
    bit required;    // must act if the search is open in its decision cycle
    bit used;
    bit acked;
    realtime ack_ns;
  } abort_write_t;

  localparam int REG_EDGE_SLOTS = 4096;

  abort_write_t abort_writes [$];
  logic abort_request_seen = 1'b0;
  int reg_edges_since_release = 0;
  int aborts_acted = 0;
  int aborts_timed = 0;
  int aborts_ordered = 0;    // acknowledged after the result rose
  longint last_abort_request_edge = -1;
  longint last_request_edge = -1;
  int abort_write_count = 0;
  int abort_access_id = -1;    // abort write that waits for its acknowledge
  realtime abort_core_ack_ns = 0.0;
  realtime abort_acted_ns [int];    // gr_tvalid rise of each acting write not yet acknowledged
  realtime gr_rise_ns = 0.0;
  int gr_rises = 0;

  // last accepted result, for the tests
  logic [1:0] last_status = '0;
  logic [63:0] last_nonce = '0;
  int last_record = -1;
  longint last_accept_edge = -1;
  longint last_abort_offset = 0;
  longint last_abort_write_edge = -1;    // R of the write that acted

  realtime reg_edge_ns = 0.0;
  longint reg_edge_cycles [$];    // clk edges counted up to each reg_clk edge

  always @(posedge reg_clk) begin
    abort_write_t write;
    reg_edge_ns = $realtime;
    reg_edge_cycles.push_back(cycle);
    if (reg_edge_cycles.size() > REG_EDGE_SLOTS) void'(reg_edge_cycles.pop_front());
    if (reg_rst_n !== 1'b1) reg_edges_since_release = 0;
    else if (reg_edges_since_release < REG_SETTLE_EDGES) reg_edges_since_release = reg_edges_since_release + 1;
    if (reg_rst_n === 1'b1 && reg_req === 1'b1 && !abort_request_seen) begin
      last_request_edge = cycle;
      last_request_settled = reg_edges_since_release >= REG_SETTLE_EDGES;
      abort_access_id = -1;
    end
    if (reg_rst_n === 1'b1 && reg_req === 1'b1 && !abort_request_seen && reg_we === 1'b1 &&
        reg_addr === REG_GRIND_ABORT && reg_wdata[0] === 1'b1) begin
      write.id = abort_write_count;
      abort_write_count = abort_write_count + 1;
      write.request_edge = cycle;
      write.decision = cycle + ABORT_EDGES - 1;
      write.bounded = rst_n === 1'b1 && !core_in_reset && edges_since_release > CORE_RESET_CYCLES &&
                      reg_edges_since_release >= REG_SETTLE_EDGES;
      write.late = rst_n === 1'b1 && !core_in_reset && edges_since_release > CORE_RESET_CYCLES && !write.bounded;
      write.required = write.bounded;
      write.used = 1'b0;
      write.acked = 1'b0;
      write.ack_ns = 0.0;
      abort_writes.push_back(write);
      search_abort_write(write.decision, write.bounded);
      last_abort_request_edge = cycle;
      abort_access_id = write.id;
      abort_core_ack_ns = clk_edge_ns + CORE_ACK_EDGES * clk_period_seen;
    end
    abort_request_seen = (reg_rst_n === 1'b1) && (reg_req === 1'b1);
  end

  // A core reset lifts the bound from every write that is still kept. A register reset may cut a
  // write, but one that the front end has taken reaches the core's first stage at C1 all the same,
  // so if it acts it keeps its latency.
  always @(negedge rst_n) begin
    foreach (abort_writes[i]) begin
      abort_writes[i].bounded = 1'b0;
      abort_writes[i].late = 1'b0;
      abort_writes[i].required = 1'b0;
    end
  end

  always @(negedge reg_rst_n) begin
    foreach (abort_writes[i]) abort_writes[i].required = 1'b0;
    if (abort_acted_ns.exists(abort_access_id)) abort_acted_ns.delete(abort_access_id);
    abort_access_id = -1;
  end

  // clk edges counted up to the last rise of reg_req and of reg_ack
  longint last_req_rise_edge = -1;
  longint last_ack_edge = -1;

  always @(posedge reg_req) last_req_rise_edge = cycle;
  always @(posedge reg_ack) last_ack_edge = cycle;

  always @(posedge gr_tvalid) begin
    gr_rise_ns = $realtime;
    gr_rises = gr_rises + 1;
  end

  // ABORT ACKNOWLEDGE
  // The core's acknowledge of an abort write rises at C1 + 3 and takes three reg_clk edges to reach
  // reg_ack, so reg_ack comes after the result of an abort that acts. C1 + 3 is taken from R, which
  // after a reset gives only its earliest edge.
  always @(posedge reg_ack) begin
    if (reg_rst_n === 1'b1 && abort_access_id >= 0) begin
      if ($realtime - abort_core_ack_ns < ACK_DELAY_NS)
        fail($sformatf("reg_ack of an abort write rose %0.3f ns after the core's acknowledge, expected at least %0.1f ns",
                       $realtime - abort_core_ack_ns, ACK_DELAY_NS));
      foreach (abort_writes[i]) begin
        if (abort_writes[i].id == abort_access_id) begin
          abort_writes[i].acked = 1'b1;
          abort_writes[i].ack_ns = $realtime;
        end
      end
      if (abort_acted_ns.exists(abort_access_id)) begin
        check_ack_order(abort_acted_ns[abort_access_id], $realtime);
        abort_acted_ns.delete(abort_access_id);
      end
      abort_access_id = -1;
    end
  end

  function automatic void check_ack_order(input realtime rise_ns, input realtime ack_ns);
    if (ack_ns < rise_ns)
      fail($sformatf("reg_ack of an abort write rose at %0.3f ns, before gr_tvalid of its result at %0.3f ns", ack_ns,
                     rise_ns));
    else
      aborts_ordered = aborts_ordered + 1;
  endfunction

  // a reg_clk edge at or after the sampling edge that lies ABORT_EDGES - 1 edges before the decision
  function automatic bit taken_late(input abort_write_t write, input longint decision);
    foreach (reg_edge_cycles[i])
      if (reg_edge_cycles[i] >= write.request_edge && reg_edge_cycles[i] + ABORT_EDGES - 1 == decision) return 1'b1;
    return 1'b0;
  endfunction

  task automatic forget_abort_writes();
    abort_writes.delete();
    abort_acted_ns.delete();
  endtask

  // the model has the search open in the write's decision cycle
  function automatic bit abort_must_act(input abort_write_t write, input longint accept_edge, input int record);
    logic [65:0] outcome;
    if (!write.required) return 1'b0;
    outcome = abort_outcome(record, write.decision - accept_edge);
    return outcome[65:64] == GRIND_ABORTED;
  endfunction

  function automatic void check_no_abort_missed(input longint before_edge);
    foreach (abort_writes[i])
      if (!abort_writes[i].used && abort_writes[i].bounded && abort_writes[i].decision < before_edge &&
          abort_must_act(abort_writes[i], grind_accept_edge, grind_record))
        fail($sformatf("command %0d: abort write sampled %0d edges after E found the search open and did not act",
                       grind_record, abort_writes[i].request_edge - grind_accept_edge));
  endfunction

  // rise is the clk edge at which gr_tvalid rose
  function automatic void check_aborted_result(input longint rise);
    longint decision;
    longint offset;
    longint edges;
    logic [65:0] expected;
    int match;
    int latest;
    decision = rise - 1;
    offset = decision - grind_accept_edge;
    expected = abort_outcome(grind_record, offset);

    // the write that acted: one decided in this cycle, then one taken after a register reset, then
    // one that waited through a core reset
    match = -1;
    latest = -1;
    foreach (abort_writes[i]) begin
      if (abort_writes[i].used) continue;
      if ((abort_writes[i].bounded || abort_writes[i].late) && abort_writes[i].request_edge < rise) latest = i;
      if (match < 0 && abort_writes[i].bounded && abort_writes[i].decision == decision) match = i;
    end
    // a write acknowledged before the rise is taken last, and then fails the order check below
    for (int pass = 0; pass < 2 && match < 0; pass++)
      foreach (abort_writes[i])
        if (match < 0 && !abort_writes[i].used && (pass == 1 || !acked_before(abort_writes[i], gr_rise_ns)) &&
            abort_writes[i].late && taken_late(abort_writes[i], decision))
          match = i;
    for (int pass = 0; pass < 2 && match < 0; pass++)
      foreach (abort_writes[i])
        if (match < 0 && !abort_writes[i].used && (pass == 1 || !acked_before(abort_writes[i], gr_rise_ns)) &&
            !abort_writes[i].bounded && !abort_writes[i].late && abort_writes[i].decision <= decision)
          match = i;
    if (match < 0 && latest >= 0) begin
      edges = rise - abort_writes[latest].request_edge;
      if (acked_before(abort_writes[latest], gr_rise_ns))
        fail($sformatf("command %0d: gr_tvalid rose %0d clk edges after the abort request was sampled, and after reg_ack of the write at %0.3f ns",
                       grind_record, edges, abort_writes[latest].ack_ns));
      else if (abort_writes[latest].bounded)
        fail($sformatf("command %0d: gr_tvalid rose at clk edge %0d after the abort request was sampled, expected %0d",
                       grind_record, edges, ABORT_EDGES));
      else
        fail($sformatf("command %0d: gr_tvalid rose %0d clk edges after the abort request was sampled, and not %0d after any reg_clk edge since",
                       grind_record, edges, ABORT_EDGES));
    end else if (match < 0) begin
      fail($sformatf("command %0d: GRIND_ABORTED result with no abort write", grind_record));
    end else begin
      abort_writes[match].used = 1'b1;
      last_abort_write_edge = abort_writes[match].request_edge;
      if (abort_writes[match].bounded || abort_writes[match].late) aborts_timed = aborts_timed + 1;
      if (abort_writes[match].acked) check_ack_order(gr_rise_ns, abort_writes[match].ack_ns);
      else abort_acted_ns[abort_writes[match].id] = gr_rise_ns;
    end
    aborts_acted = aborts_acted + 1;
    last_abort_offset = offset;

    if (expected[65:64] != GRIND_ABORTED)
      fail($sformatf("command %0d: aborted with its decision cycle at E + %0d, where the model gives status %0d nonce 0x%016h",
                     grind_record, offset, expected[65:64], expected[63:0]));
    else if (gr_tdata !== expected[63:0] || gr_tlast !== 1'b1)
      fail($sformatf("command %0d: decision cycle at E + %0d, resume nonce 0x%016h tlast %b, expected 0x%016h",
                     grind_record, offset, gr_tdata, gr_tlast, expected[63:0]));
    check_no_abort_missed(decision);
  endfunction

  function automatic bit acked_before(input abort_write_t write, input realtime rise_ns);
    return write.acked && write.ack_ns < rise_ns;
  endfunction

  // writes decided before this result, or acknowledged before it rose, are done with
  function automatic void retire_abort_writes(input longint rise);
    for (int i = abort_writes.size() - 1; i >= 0; i--)
      if (abort_writes[i].used || (abort_writes[i].bounded && abort_writes[i].decision < rise) ||
          acked_before(abort_writes[i], gr_rise_ns))
        abort_writes.delete(i);
  endfunction

  initial begin
    for (int i = 0; i < SEQUENCE_SLOTS; i++) begin
      sequence_frame[i] = 0;
      sequence_last_in[i] = -1;
      sequence_idle[i] = 1'b0;
      sequence_ready_lows[i] = 0;
      sequence_table_access[i] = 1'b0;
    end
    for (int i = 0; i < 3; i++) begin
      rate_latency[i] = 0;
      rate_batch[i] = 0;
      rate_seen[i] = 1'b0;
    end
  end

  function automatic void flush_core_expectations();
    frames_started = 0;
    frames_done = 0;
    cf_beat = 0;
    grind_pending = 1'b0;
    gc_frame_beats = 0;
    grinds_done = 0;
    error_expected = '0;
    cf_hold = 1'b0;
    gr_hold = 1'b0;
  endfunction

  // CORE MONITOR
  always @(posedge clk) begin
    int slot;
    int frame;
    longint expected_edge;
    longint latency;
    logic [63:0] expected_nonce;
    longint rise;
    cycle = cycle + 1;
    clk_period_seen = $realtime - clk_edge_ns;
    clk_edge_ns = $realtime;

    // handshakes while the pin is low
    if (rst_n !== 1'b1) begin
      if (cw_tready !== 1'b0) fail("cw_tready not low while rst_n is low");
      if (gc_tready !== 1'b0) fail("gc_tready not low while rst_n is low");
      if (cf_tvalid !== 1'b0) fail("cf_tvalid not low while rst_n is low");
      if (gr_tvalid !== 1'b0) fail("gr_tvalid not low while rst_n is low");
      flush_core_expectations();
      monitor_resets = core_resets;
      core_started = 1'b1;
      core_in_reset = 1'b1;
    end else if (core_started) begin
      if ($isunknown({cw_tready, gc_tready, cf_tvalid, gr_tvalid}))
        fail("handshake output unknown after reset");

      // both tready outputs come up within 16 cycles of the release
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        edges_since_release = 0;
        cw_ready_seen = 1'b0;
        gc_ready_seen = 1'b0;
      end
      if (edges_since_release <= CORE_RESET_CYCLES) begin
        edges_since_release = edges_since_release + 1;
        cw_ready_seen = cw_ready_seen || cw_tready === 1'b1;
        gc_ready_seen = gc_ready_seen || gc_tready === 1'b1;
        if (edges_since_release == CORE_RESET_CYCLES + 1 && !(cw_ready_seen && gc_ready_seen))
          fail($sformatf("%s not high within %0d cycles of the core reset", cw_ready_seen ? "gc_tready" : "cw_tready",
                         CORE_RESET_CYCLES));
      end

      // both pairs taken once the second frame's TLAST is in
      if (frames_started - frames_done >= 2 && sequence_last_in[(frames_started - 1) % SEQUENCE_SLOTS] >= 0 &&
          cw_tready !== 1'b0)
        fail("cw_tready high while both pairs are taken");
      if (monitor_resets != core_resets) begin
        // a reset shorter than a cycle fell between two edges
        flush_core_expectations();
        monitor_resets = core_resets;
      end

      // coefficient stream stability
      if (cf_hold) begin
        if (cf_tvalid !== 1'b1) fail("cf_tvalid fell before the beat was accepted");
        else if (cf_tdata !== cf_held_data || cf_tlast !== cf_held_last || cf_tuser !== cf_held_user)
          fail("cf_ beat changed while cf_tready was low");
      end

      // coefficient beats
      if (cf_tvalid === 1'b1) begin
        if ($isunknown({cf_tlast, cf_tuser})) fail("cf_tlast or cf_tuser unknown while cf_tvalid is high");
        if (frames_done == frames_started) begin
          fail("cf_tvalid high with no frame awaiting output");
        end else begin
          slot = frames_done % SEQUENCE_SLOTS;
          if (sequence_last_in[slot] < 0) fail("output frame started before its input frame ended");
        end
      end
      if (cf_tvalid === 1'b1 && cf_tready === 1'b1 && frames_done != frames_started) begin
        slot = frames_done % SEQUENCE_SLOTS;
        frame = sequence_frame[slot];
        if (cf_tlast !== (cf_beat == COEFFICIENTS_OUT - 1))
          fail($sformatf("frame %0d beat %0d: cf_tlast is %b", frame, cf_beat, cf_tlast));
        if (cf_tuser !== frame_pass(frame))
          fail($sformatf("frame %0d beat %0d: pass flag %b, expected %b", frame, cf_beat, cf_tuser, frame_pass(frame)));
        if (frame_data_checked(frame) && cf_tdata !== frame_coefficients[frame*COEFFICIENTS_OUT + cf_beat])
          fail($sformatf("frame %0d coefficient %0d: 0x%032h, expected 0x%032h", frame, cf_beat,
                         cf_tdata, frame_coefficients[frame*COEFFICIENTS_OUT + cf_beat]));
        cf_beat = cf_beat + 1;
        if (cf_beat == COEFFICIENTS_OUT) begin
          cf_beat = 0;
          frames_done = frames_done + 1;
          frames_seen = frames_seen + 1;
          error_expected = error_expected | frame_errors(frame);
          if (sequence_idle[slot] && sequence_ready_lows[slot] == cf_ready_lows) begin
            latency = cycle - sequence_last_in[slot];
            final_layer_measured = final_layer_measured + 1;
            if (latency > final_layer_max) final_layer_max = int'(latency);
            if (sequence_table_access[slot])
              $display("frame %0d: final layer %0d cycles, with a table access", frame, latency);
            else
              $display("frame %0d: final layer %0d cycles", frame, latency);
            if (latency > FINAL_LAYER_LIMIT)
              fail($sformatf("frame %0d: final layer took %0d cycles, limit %0d", frame, latency, FINAL_LAYER_LIMIT));
            // A table access that meets the transform start delays it, so the stated count is a floor then.
            if (!frame_errors(frame)[0] && (sequence_table_access[slot] ? latency < FINAL_LAYER_CYCLES
                                                                         : latency != FINAL_LAYER_CYCLES))
              fail($sformatf("frame %0d: final layer took %0d cycles, stated %0d", frame, latency, FINAL_LAYER_CYCLES));
          end
        end
      end
      cf_hold = (cf_tvalid === 1'b1) && (cf_tready !== 1'b1);
      cf_held_data = cf_tdata;
      cf_held_last = cf_tlast;
      cf_held_user = cf_tuser;
      if (cf_tready !== 1'b1) cf_ready_lows = cf_ready_lows + 1;

      // codeword beats
      if (cw_tvalid && cw_tready === 1'b1) begin
        if (cw_start) begin
          if (frames_started - frames_done >= 2)
            fail($sformatf("frame %0d: first beat accepted while both pairs hold proofs", cw_frame));
          slot = frames_started % SEQUENCE_SLOTS;
          sequence_frame[slot] = cw_frame;
          sequence_last_in[slot] = -1;
          sequence_idle[slot] = 1'b0;
          frames_started = frames_started + 1;
        end
        if (cw_tlast && frames_started > frames_done) begin
          slot = (frames_started - 1) % SEQUENCE_SLOTS;
          sequence_last_in[slot] = cycle;
          sequence_idle[slot] = (frames_started - frames_done == 1) && cf_beat == 0;
          sequence_ready_lows[slot] = cf_ready_lows;
          sequence_table_access[slot] = 1'b0;
        end
      end
      // a table access open from the last beat to the transform start may delay the start
      if (table_access_open)
        for (int order = frames_done; order < frames_started; order++)
          if (sequence_last_in[order % SEQUENCE_SLOTS] >= 0 &&
              cycle - sequence_last_in[order % SEQUENCE_SLOTS] <= TRANSFORM_START_CYCLES)
            sequence_table_access[order % SEQUENCE_SLOTS] = 1'b1;

      // gc_tready stays low up to and including the edge that takes the result
      if (grind_pending && gc_tready !== 1'b0) fail("gc_tready high before the pending result was accepted");

      // grind result stability
      if (gr_hold) begin
        if (gr_tvalid !== 1'b1) fail("gr_tvalid fell before the result was accepted");
        else if (gr_tdata !== gr_held_data || gr_tlast !== gr_held_last || gr_tuser !== gr_held_user)
          fail("gr_ result changed while gr_tready was low");
      end

      // grind results
      if (gr_tvalid === 1'b1) begin
        if (!grind_pending) fail("gr_tvalid high with no command awaiting its result");
        else if (grind_rise_edge < 0) grind_rise_edge = cycle;
      end else if (grind_pending && gr_tready !== 1'b1) begin
        grind_ready_low = 1'b1;
      end
      if (gr_tvalid === 1'b1 && gr_tready === 1'b1 && grind_pending) begin
        rise = grind_rise_edge - 1;
        expected_nonce = grind_own_nonce(grind_record);
        if (gr_tuser === GRIND_ABORTED) begin
          check_aborted_result(rise);
        end else begin
          if (gr_tuser !== grind_status(grind_record) || gr_tdata !== expected_nonce || gr_tlast !== 1'b1)
            fail($sformatf("command %0d: result status %0d nonce 0x%016h tlast %b, expected status %0d nonce 0x%016h",
                           grind_record, gr_tuser, gr_tdata, gr_tlast, grind_status(grind_record), expected_nonce));
          check_no_abort_missed(rise);
        end
        retire_abort_writes(rise);
        last_status = gr_tuser;
        last_nonce = gr_tdata;
        last_record = grind_record;
        last_accept_edge = grind_accept_edge;
        if (grind_timed(grind_record) && !grind_ready_low && gr_tuser !== GRIND_ABORTED) begin
          expected_edge = grind_accept_edge + RESULT_LATENCY + BATCH_CYCLES * grind_batch(grind_record) + 1;
          grinds_checked_edge = grinds_checked_edge + 1;
          if (grind_rise_edge != expected_edge)
            fail($sformatf("command %0d: gr_tvalid rose at E + %0d, expected E + %0d (batch %0d)", grind_record,
                           grind_rise_edge - 1 - grind_accept_edge, expected_edge - 1 - grind_accept_edge,
                           grind_batch(grind_record)));
          if (grind_rate_role(grind_record) != 0) begin
            rate_latency[grind_rate_role(grind_record)] = grind_rise_edge - grind_accept_edge;
            rate_batch[grind_rate_role(grind_record)] = grind_batch(grind_record);
            rate_seen[grind_rate_role(grind_record)] = 1'b1;
          end
        end
        if (grind_status(grind_record) == GRIND_BAD_COMMAND) error_expected[2] = 1'b1;
        grind_pending = 1'b0;
        grinds_done = grinds_done + 1;
        grinds_seen = grinds_seen + 1;
      end
      gr_hold = (gr_tvalid === 1'b1) && (gr_tready !== 1'b1);
      gr_held_data = gr_tdata;
      gr_held_last = gr_tlast;
      gr_held_user = gr_tuser;

      // command beats
      if (gc_tvalid && gc_tready === 1'b1) begin
        gc_frame_beats = gc_frame_beats + 1;
        if (gc_tlast) begin
          if (gc_frame_beats != grind_length(gc_record))
            fail($sformatf("command %0d: TLAST after %0d beats", gc_record, gc_frame_beats));
          grind_pending = 1'b1;
          grind_record = gc_record;
          grind_accept_edge = cycle;
          search_span_begin(gc_record, cycle);
          grind_rise_edge = -1;
          grind_ready_low = 1'b0;
          gc_frame_beats = 0;
        end
      end
    end
  end

  // REGISTER PORT MONITOR
  logic reg_req_seen = 1'b0;
  logic reg_ack_seen = 1'b0;
  logic [31:0] reg_rdata_seen = '0;
  bit reg_reading = 1'b0;
  bit reg_started = 1'b0;
  int reg_monitor_resets = 0;
  int reg_acks = 0;

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      if (reg_ack !== 1'b0) fail("reg_ack not low while reg_rst_n is low");
      reg_started = 1'b1;
      reg_monitor_resets = reg_resets;
      reg_ack_seen = 1'b0;
      reg_req_seen = 1'b0;
    end else if (reg_started) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown after reset");
      if (reg_monitor_resets != reg_resets) begin
        reg_monitor_resets = reg_resets;
        reg_ack_seen = 1'b0;
        reg_req_seen = 1'b0;
      end
      if (reg_ack === 1'b1 && !reg_ack_seen) begin
        if (!reg_req_seen) fail("reg_ack rose without a request");
        reg_acks = reg_acks + 1;
      end
      if (reg_ack === 1'b0 && reg_ack_seen && reg_req_seen) fail("reg_ack fell while reg_req was still high");
      if (reg_ack === 1'b1 && reg_reading) begin
        if ($isunknown(reg_rdata)) fail("reg_rdata unknown while reg_ack is high after a read");
        if (reg_ack_seen && reg_rdata !== reg_rdata_seen) fail("reg_rdata changed while reg_ack was high");
      end
      reg_ack_seen = (reg_ack === 1'b1);
      reg_req_seen = reg_req;
      reg_rdata_seen = reg_rdata;
    end
  end

  // REGISTER MASTER
  int reg_wait_limit = REG_WAIT_CYCLES;
  bit reg_port_owned = 1'b0;

  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done, input bit start_now = 1'b0);
    int waited;
    int mark;
    done = 1'b0;
    rdata = '0;
    if (!start_now) begin
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
    end
    while (reg_rst_n !== 1'b1 || reg_port_owned) begin
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
    end
    reg_port_owned = 1'b1;
    table_access_open = (address[11:9] == REG_TABLE_WINDOW);
    mark = reg_resets;
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_reading = !write;
    reg_req = 1'b1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_resets != mark) break;
      if (reg_ack === 1'b1) break;
      waited = waited + 1;
      if (waited > reg_wait_limit) begin
        fail($sformatf("%s of 0x%03h not acknowledged after %0d reg_clk cycles", write ? "write" : "read",
                       address, waited));
        break;
      end
    end
    if (reg_resets != mark) begin
      reg_req = 1'b0;
      reg_reading = 1'b0;
      reg_port_owned = 1'b0;
      table_access_open = 1'b0;
      return;
    end
    rdata = reg_rdata;
    done = (reg_ack === 1'b1);
    #(REG_DRIVE_NS);
    reg_req = 1'b0;
    // the core holds what it latched, so the bus is free once the request falls
    reg_addr = random32();
    reg_wdata = random32();
    reg_we = random32() % 2;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_resets != mark || reg_ack !== 1'b1) break;
      waited = waited + 1;
      if (waited > reg_wait_limit) begin
        fail($sformatf("reg_ack still high %0d reg_clk cycles after the request fell", waited));
        break;
      end
    end
    reg_reading = 1'b0;
    reg_port_owned = 1'b0;
    table_access_open = 1'b0;
    #(REG_DRIVE_NS);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    reg_access(1'b1, address, data, ignored, done);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, random32(), data, done);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    check32(what, data, expected);
  endtask

  // TABLE SHADOW
  logic [63:0] table_shadow [TABLE_WORDS];

  initial for (int i = 0; i < TABLE_WORDS; i++) table_shadow[i] = '0;

  function automatic logic [11:0] table_address(input int word, input int half);
    return 12'h200 | 12'(word * 2 + half);
  endfunction

  function automatic logic [31:0] shadow_half(input int word, input int half);
    return half ? table_shadow[word][63:32] : table_shadow[word][31:0];
  endfunction

  task automatic table_write(input int word, input int half, input logic [31:0] data);
    reg_write(table_address(word, half), data);
    if (half) table_shadow[word][63:32] = data;
    else table_shadow[word][31:0] = data;
  endtask

  task automatic table_check(input int word, input int half);
    reg_expect(table_address(word, half), shadow_half(word, half), $sformatf("table word %0d half %0d", word, half));
  endtask

  // twiddles of words 0 to 127 and scale factors of words 0 to 31
  task automatic load_table_used();
    for (int word = 0; word < 128; word++) table_write(word, 1, table_words[word][63:32]);
    for (int word = 0; word < 32; word++) table_write(word, 0, table_words[word][31:0]);
  endtask

  task automatic load_table_all();
    for (int word = 0; word < TABLE_WORDS; word++) begin
      table_write(word, 0, table_words[word][31:0]);
      table_write(word, 1, table_words[word][63:32]);
    end
  endtask

  task automatic check_table_all();
    for (int word = 0; word < TABLE_WORDS; word++) begin
      table_check(word, 0);
      table_check(word, 1);
    end
  endtask

  // RESETS
  // each pin falls now and rises at a drive point once its minimum length has passed
  task automatic core_reset_pulse();
    realtime fall;
    fall = $realtime;
    rst_n = 1'b0;
    while ($realtime - fall < CORE_RESET_CYCLES * period_ns) @(posedge clk);
    #(drive_ns);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse();
    realtime fall;
    fall = $realtime;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    while ($realtime - fall < REG_RESET_CYCLES * REG_PERIOD_NS) @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    #0.05;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(drive_ns);
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(REG_DRIVE_NS);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // WAITS
  task automatic wait_frames(input int count, input int limit_cycles);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (frames_done < count && cycle < deadline) @(posedge clk);
    #(drive_ns);
    if (frames_done < count)
      fail($sformatf("%0d of %0d output frames after %0d cycles", frames_done, count, limit_cycles));
  endtask

  task automatic wait_grinds(input int count, input int limit_cycles);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (grinds_done < count && cycle < deadline) @(posedge clk);
    #(drive_ns);
    if (grinds_done < count)
      fail($sformatf("%0d of %0d grind results after %0d cycles", grinds_done, count, limit_cycles));
  endtask

  task automatic wait_frame_loaded(input int order, input int limit_cycles);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (!(frames_started > order && sequence_last_in[order % SEQUENCE_SLOTS] >= 0) && cycle < deadline)
      @(posedge clk);
    #(drive_ns);
    if (cycle >= deadline) fail($sformatf("input frame %0d not loaded after %0d cycles", order, limit_cycles));
  endtask

  task automatic wait_commands_idle(input int limit_cycles);
    longint deadline;
    deadline = cycle + limit_cycles;
    while ((gc_queue.size() != 0 || gc_busy || grind_pending) && cycle < deadline) @(posedge clk);
    #(drive_ns);
    if (gc_queue.size() != 0 || gc_busy || grind_pending)
      fail($sformatf("commands still outstanding after %0d cycles", limit_cycles));
  endtask

  task automatic wait_command_taken(input int limit_cycles);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (!grind_pending && cycle < deadline) @(posedge clk);
    #(drive_ns);
    if (!grind_pending) fail($sformatf("command not taken after %0d cycles", limit_cycles));
  endtask

  task automatic push_frames(input int group);
    for (int frame = 0; frame < frame_count; frame++)
      if (frame_group(frame) == group) cw_queue.push_back(frame);
  endtask

  task automatic push_commands(input int group);
    for (int record = 0; record < grind_count; record++)
      if (grind_group(record) == group) gc_queue.push_back(record);
  endtask

  function automatic int frames_in_group(input int group);
    int count;
    count = 0;
    for (int frame = 0; frame < frame_count; frame++)
      if (frame_group(frame) == group) count++;
    return count;
  endfunction

  function automatic int commands_in_group(input int group);
    int count;
    count = 0;
    for (int record = 0; record < grind_count; record++)
      if (grind_group(record) == group) count++;
    return count;
  endfunction

  function automatic int nth_frame(input int group, input int n);
    int seen;
    seen = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame_group(frame) == group) begin
        if (seen == n) return frame;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int nth_command(input int group, input int n);
    int seen;
    seen = 0;
    for (int record = 0; record < grind_count; record++) begin
      if (grind_group(record) == group) begin
        if (seen == n) return record;
        seen++;
      end
    end
    return -1;
  endfunction

  // COUNT REGISTERS
  task automatic check_counts(input string when);
    reg_expect(REG_FRAMES, 32'(frames_done % 65536), {"FRAMES ", when});
    reg_expect(REG_GRINDS, 32'(grinds_done % 65536), {"GRINDS ", when});
    reg_expect(REG_ERROR, 32'(error_expected), {"ERROR ", when});
  endtask

  `include "madrone_fri_tb_tests.svh"

  // WATCHDOG AND VERDICT
  function automatic realtime test_budget_ns(input string name);
    case (name)
      "power_on": return 60000.0;
      "grind": return 60000.0;
      "fri": return 250000.0;
      "registers": return 150000.0;
      "core_reset": return 150000.0;
      "reg_reset": return 250000.0;
      "stream_reset": return 400000.0;
      "table_race": return 160000.0;
      "workload": return 120000.0;
      "random": return 600000.0;
      "abort": return 720000.0;
      "grind_open": return 120000.0;
      default: return 1000.0;
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    end
    #(test_budget_ns(test_name));
    fail($sformatf("watchdog: test %s stuck at: %s", test_name, stage));
    $finish;
  end

  initial begin
    #0.01;
    if (frame_count == 0 || grind_count == 0) fail("vector files missing or empty");
    if (grind_count > 0 && grind_word(0, 3) != 64'(LANES_PER_TILE))
      fail("command vectors were generated for another LANES_PER_TILE: rerun tests/cases/gen_bench_cases.py");
    if (test_name != "power_on") power_on_reset();
    case (test_name)
      "power_on": test_power_on();
      "grind": test_grind();
      "fri": test_fri();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "stream_reset": test_stream_reset();
      "table_race": test_table_race();
      "workload": test_workload();
      "random": test_random();
      "abort": test_abort();
      "grind_open": ;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    // The abort run takes the search open reads as well, because sign-off accepts twelve runs at
    // most. One call serves both runs and keeps the simulator's code small.
    if (test_name == "abort" || test_name == "grind_open") test_grind_open();
    wait_cycles(20);
    if (cw_queue.size() != 0 || gc_queue.size() != 0 || cw_busy || gc_busy)
      fail("test ended with stream traffic still queued");
    if (frames_done != frames_started) fail("test ended with output frames outstanding");
    if (grind_pending) fail("test ended with a grind result outstanding");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
