  // HELPERS
  // STATUS[4] of the last read against the model, where the read's decode cycle is known
  function automatic bit check_status_open(input logic [31:0] status, input string what);
    bit known;
    bit expected;
    longint decode;
    if (!last_request_settled) return 1'b0;
    decode = decode_edge(last_request_edge);
    expected = search_open_at(decode, known);
    if (!known) return 1'b0;
    open_reads_checked = open_reads_checked + 1;
    if (expected) open_reads_high = open_reads_high + 1;
    if (status[4] !== expected)
      fail($sformatf("%s: STATUS 0x%08h, expected STATUS[4] %b in the decode cycle from edge %0d", what, status,
                     expected, decode));
    if (status[4] === 1'b1 && status[3] !== 1'b1) fail($sformatf("%s: STATUS 0x%08h, open and not busy", what, status));
    return 1'b1;
  endfunction

  task automatic read_status(output logic [31:0] status);
    bit done;
    reg_access(1'b0, REG_STATUS, random32(), status, done);
    if (status[31:5] != '0) fail($sformatf("STATUS 0x%08h has bits above 4 set", status));
    if (done) void'(check_status_open(status, "STATUS read"));
  endtask

  // a counter read lies between its values at the request and at the acknowledge
  task automatic check_counter_read(input logic [11:0] address);
    int low;
    int high;
    logic [31:0] data;
    low = (address == REG_FRAMES) ? frames_done : grinds_done;
    reg_read(address, data);
    high = (address == REG_FRAMES) ? frames_done : grinds_done;
    if (data[31:16] != 16'h0 || int'(data[15:0]) < low % 65536 || int'(data[15:0]) > high % 65536)
      fail($sformatf("%s read 0x%08h while counting from %0d to %0d", address == REG_FRAMES ? "FRAMES" : "GRINDS",
                     data, low, high));
  endtask

  task automatic clear_errors(input logic [2:0] bits);
    reg_write(REG_ERROR, 32'(bits));
    error_expected = error_expected & ~bits;
    reg_expect(REG_ERROR, 32'(error_expected), "ERROR after write-1-to-clear");
  endtask

  task automatic wait_codeword_beats(input int frame, input int beats);
    while (!(cw_busy && cw_frame == frame && cw_beat >= beats)) @(posedge clk);
  endtask

  // a fall somewhere inside the current clk cycle
  task automatic random_phase();
    #(period_ns * real'(random32() % 90 + 5) / 100.0);
  endtask

  // the reset falls k edges after the request rises, mid-cycle or 15 ps before the next edge
  task automatic wait_request_offset(input int offset, input bit late);
    @(posedge reg_req);
    repeat (offset) @(posedge clk);
    if (late) #(period_ns - 0.015);
    else #(period_ns / 2.0);
  endtask

  function automatic int longest_command(input int group);
    int best;
    best = -1;
    for (int record = 0; record < grind_count; record++)
      if (grind_group(record) == group && grind_status(record) == GRIND_FOUND)
        if (best < 0 || grind_batch(record) > grind_batch(best)) best = record;
    return best;
  endfunction

  function automatic int first_bad_command();
    for (int record = 0; record < grind_count; record++)
      if (grind_group(record) == GRIND_TIMED && grind_status(record) == GRIND_BAD_COMMAND) return record;
    return -1;
  endfunction

  function automatic int frame_with_errors(input logic [2:0] bits);
    for (int frame = 0; frame < frame_count; frame++)
      if (frame_group(frame) == FRAME_SINGLE && frame_errors(frame) == bits) return frame;
    return -1;
  endfunction

  function automatic int shortest_frame();
    int best;
    best = -1;
    for (int frame = 0; frame < frame_count; frame++)
      if (frame_group(frame) == FRAME_SINGLE && (best < 0 || frame_length(frame) < frame_length(best))) best = frame;
    return best;
  endfunction

  // POWER ON
  // Also the four-state run: no handshake output may be unknown once the resets have acted.
  task automatic test_power_on();
    int frame;
    int command;
    frame = shortest_frame();
    command = nth_command(GRIND_TIMED, 0);

    stage = "power-on reset";
    // both resets at their minimum length, with every port busy from the first cycle after
    cw_queue.push_back(frame);
    gc_queue.push_back(command);
    fork
      power_on_reset();
      begin
        @(posedge reg_rst_n);
        begin
          logic [31:0] data;
          bit done;
          reg_access(1'b0, REG_ID, random32(), data, done, 1'b1);
          check32("ID in the first cycle after reset", data, BLOCK_ID);
        end
      end
    join
    wait_frames(1, 6000);
    wait_grinds(1, 2000);
    check_counts("after the power-on reset");

    stage = "core reset alone";
    // core reset alone, with a register read waiting through it
    cw_queue.push_back(frame);
    gc_queue.push_back(command);
    fork
      core_reset_pulse();
      begin
        wait_cycles(3);
        reg_expect(REG_FRAMES, 32'h0, "FRAMES read raised during a core reset");
      end
    join
    wait_frames(1, 6000);
    wait_grinds(1, 2000);
    check_counts("after a core reset");

    stage = "register reset alone";
    // register reset alone, streams running
    cw_queue.push_back(frame);
    gc_queue.push_back(command);
    reg_reset_pulse();
    begin
      logic [31:0] data;
      bit done;
      reg_access(1'b0, REG_FRAMES, random32(), data, done, 1'b1);
      if (!done) fail("read in the first cycle after a register reset was not acknowledged");
    end
    wait_frames(2, 6000);
    wait_grinds(2, 2000);
    check_counts("after a register reset");

    stage = "both resets";
    // both together again
    cw_queue.push_back(frame);
    gc_queue.push_back(command);
    fork
      core_reset_pulse();
      begin
        reg_reset_pulse();
        reg_expect(REG_ID, BLOCK_ID, "ID after both resets");
      end
    join
    wait_frames(1, 6000);
    wait_grinds(1, 2000);
    check_counts("after both resets");
  endtask

  // GRINDER
  task automatic test_grind();
    int count;
    int record;
    logic [31:0] status;

    stage = "timed commands";
    // every timed command back to back, with gaps in the command stream
    gc_gap_percent = 15;
    push_commands(GRIND_TIMED);
    count = commands_in_group(GRIND_TIMED);
    wait_grinds(count, 40000);
    gc_gap_percent = 0;
    if (grinds_checked_edge == 0) fail("no result edge was checked");
    check_counts("after the timed commands");
    reg_write(REG_ERROR, 32'h0);
    reg_expect(REG_ERROR, 32'(error_expected), "ERROR after writing zero");
    clear_errors(3'b100);

    stage = "long search";
    // STATUS during a long search and after it
    record = longest_command(GRIND_TIMED);
    gc_queue.push_back(record);
    wait_command_taken(200);
    wait_cycles(200);
    read_status(status);
    if (status[4:0] !== 5'b11000) fail($sformatf("STATUS 0x%08h during a search, expected 0x18", status));
    wait_grinds(count + 1, 2000 + BATCH_CYCLES * int'(grind_batch(record)));
    wait_cycles(100);
    reg_expect(REG_STATUS, 32'h0, "STATUS after the search");

    stage = "gr_tready backpressure";
    // results held back by gr_tready
    gr_ready_percent = 30;
    push_commands(GRIND_BACKPRESSURE);
    count = count + 1 + commands_in_group(GRIND_BACKPRESSURE);
    wait_grinds(count, 20000);

    stage = "result held";
    // one result held for 300 cycles
    gr_ready_percent = 0;
    gc_queue.push_back(nth_command(GRIND_TIMED, 1));
    wait_command_taken(200);
    while (grind_rise_edge < 0) @(posedge clk);
    wait_cycles(300);
    if (grinds_done != count) fail("result accepted while gr_tready was low");
    gr_ready_percent = 100;
    wait_grinds(count + 1, 100);
    check_counts("after backpressure");
    $display("grind: %0d results, %0d result edges checked", grinds_done, grinds_checked_edge);
  endtask

  // FINAL LAYER
  task automatic test_fri();
    int frame;
    int index;
    int burst;
    logic [31:0] status;
    load_table_used();

    stage = "single frames";
    // one frame at a time, measured, with the error register after each bad one
    index = 0;
    for (frame = 0; frame < frame_count; frame++) begin
      if (frame_group(frame) != FRAME_SINGLE) continue;
      cw_gap_percent = (index % 3 == 1) ? 25 : 0;
      cf_ready_percent = (index % 4 == 3) ? 60 : 100;
      cw_queue.push_back(frame);
      if (index == 0) begin
        wait_frame_loaded(0, 2000);
        wait_cycles(1000);
        read_status(status);
        check32("STATUS during the first transform after reset", status, 32'h3);
      end
      wait_frames(index + 1, 7000);
      if (frame_errors(frame) != 0) begin
        reg_expect(REG_ERROR, 32'(error_expected), $sformatf("ERROR after frame %0d", frame));
        clear_errors(frame_errors(frame));
      end
      index = index + 1;
    end
    cw_gap_percent = 0;
    cf_ready_percent = 100;
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h0, "STATUS with no proof held");

    stage = "both pairs taken";
    // three proofs against two pairs while the output is held
    cf_ready_percent = 0;
    push_frames(FRAME_BURST);
    burst = frames_in_group(FRAME_BURST);
    wait_frame_loaded(index + 1, 2000);
    wait_cycles(5000);
    if (frames_started != index + 2) fail($sformatf("%0d frames taken with both pairs held", frames_started - index));
    read_status(status);
    if (status[3:1] !== 3'b011) fail($sformatf("STATUS 0x%08h with both pairs held", status));
    cf_ready_percent = 50;
    wait_frames(index + burst, 4 * 7000);
    cf_ready_percent = 100;
    check_counts("after the final-layer frames");
    if (final_layer_measured == 0) fail("no final-layer count was measured");
    $display("final layer: longest %0d cycles over %0d frames", final_layer_max, final_layer_measured);
  endtask

  // REGISTER PORT
  task automatic test_registers();
    logic [11:0] unmapped [20];
    logic [31:0] patterns [4];
    int samples [4];
    int frame;
    longint deadline;
    unmapped = '{12'h00C, 12'h006, 12'h007, 12'h008, 12'h00F, 12'h010, 12'h080, 12'h100, 12'h1FF, 12'h400,
                 12'h401, 12'h5FF, 12'h600, 12'h7FF, 12'h800, 12'hA00, 12'hC01, 12'hE00, 12'hFFF, 12'h804};
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555};
    samples = '{0, 77, 128, 255};

    // values after reset
    reg_expect(REG_ID, BLOCK_ID, "ID");
    reg_expect(REG_STATUS, 32'h0, "STATUS after reset");
    check_counts("after reset");

    // read-only registers ignore writes
    reg_write(REG_ID, ~BLOCK_ID);
    reg_expect(REG_ID, BLOCK_ID, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_FRAMES, 32'hFFFF_FFFF);
    reg_write(REG_GRINDS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0, "STATUS after a write");
    check_counts("after writes to read-only registers");

    stage = "table load and read-back";
    // the whole table, written from the model and read back
    load_table_all();
    check_table_all();

    // unmapped addresses read zero and leave the table alone
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], random32());
      reg_expect(unmapped[i], 32'h0, $sformatf("unmapped 0x%03h", unmapped[i]));
    end
    table_check(0, 0);
    table_check(0, 1);
    table_check(2, 0);
    table_check(255, 1);
    reg_expect(REG_ID, BLOCK_ID, "ID after unmapped writes");

    // every bit of both halves
    foreach (samples[i]) begin
      foreach (patterns[j]) begin
        table_write(samples[i], 0, patterns[j]);
        table_write(samples[i], 1, ~patterns[j]);
        table_check(samples[i], 0);
        table_check(samples[i], 1);
      end
      table_write(samples[i], 0, table_words[samples[i]][31:0]);
      table_write(samples[i], 1, table_words[samples[i]][63:32]);
    end

    // a high half written alone keeps its own low half
    table_write(9, 1, random32());
    table_check(9, 0);
    table_check(9, 1);
    table_write(5, 0, random32());
    table_write(9, 1, random32());
    table_check(9, 0);
    table_check(5, 0);
    table_check(5, 1);
    table_write(40, 0, random32());
    table_write(41, 0, random32());
    table_check(40, 1);
    table_check(40, 0);

    stage = "core reset between half-writes";
    // a core reset between the two halves of one word
    table_write(12, 0, random32());
    core_reset_pulse();
    table_write(12, 1, random32());
    table_check(12, 0);
    table_check(12, 1);
    table_write(13, 1, random32());
    core_reset_pulse();
    table_check(13, 1);
    table_write(13, 0, random32());
    table_check(13, 1);
    table_check(13, 0);

    stage = "ERROR and counters";
    // ERROR bits are sticky and cleared only by writing 1
    gc_queue.push_back(first_bad_command());
    frame = frame_with_errors(3'b001);
    cw_queue.push_back(frame);
    frame = frame_with_errors(3'b010);
    cw_queue.push_back(frame);
    deadline = cycle + 14000;
    while ((frames_done < 2 || grinds_done < 1) && cycle < deadline) begin
      check_counter_read(REG_FRAMES);
      check_counter_read(REG_GRINDS);
    end
    wait_grinds(1, 2000);
    wait_frames(2, 14000);
    check_counts("after bad frames and a bad command");
    if (error_expected != 3'b111) fail("error vectors did not set all three ERROR bits");
    reg_write(REG_ERROR, 32'h0);
    reg_expect(REG_ERROR, 32'h7, "ERROR after writing zero");
    clear_errors(3'b010);
    reg_write(REG_ERROR, 32'hFFFF_FFF8);
    reg_expect(REG_ERROR, 32'(error_expected), "ERROR after writing the unused bits");
    clear_errors(3'b101);
    check_counts("after clearing ERROR");
    table_check(12, 0);
    table_check(13, 1);
  endtask

  // CORE RESET ACROSS REGISTER ACCESSES
  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] ignored;
    bit done;
    int word;
    int half;
    load_table_all();

    stage = "core reset across table writes";
    // table half-writes, the reset falling in each core cycle of the access
    for (int late = 0; late < 2; late++) begin
      for (int offset = 0; offset < 48; offset++) begin
        word = 128 + offset + 48 * late;
        half = offset % 2;
        data = random32();
        fork
          reg_access(1'b1, table_address(word, half), data, ignored, done);
          begin
            wait_request_offset(offset, late);
            core_reset_pulse();
          end
        join
        if (!done) fail($sformatf("table write %0d, reset at %0d: no acknowledge", word, offset));
        if (half) table_shadow[word][63:32] = data;
        else table_shadow[word][31:0] = data;
        table_check(word, 0);
        table_check(word, 1);
      end
    end

    stage = "core reset across reads";
    // reads across the crossing
    for (int offset = 0; offset < 48; offset++) begin
      word = offset * 5;
      half = offset % 2;
      fork
        reg_access(1'b0, offset % 3 == 0 ? REG_ID : table_address(word, half), random32(), data, done);
        begin
          wait_request_offset(offset, offset % 2);
          core_reset_pulse();
        end
      join
      if (!done) fail($sformatf("read with the reset at %0d: no acknowledge", offset));
      else if (offset % 3 == 0) check32($sformatf("ID, reset at %0d", offset), data, BLOCK_ID);
      else check32($sformatf("table word %0d half %0d, reset at %0d", word, half, offset), data,
                   shadow_half(word, half));
    end

    // nothing landed anywhere else
    check_table_all();
    check_counts("after the reset sweep");
  endtask

  // REGISTER RESET ACROSS REGISTER ACCESSES
  task automatic test_reg_reset();
    logic [31:0] data;
    logic [31:0] old_half;
    logic [31:0] seen_half;
    logic [31:0] status;
    logic [31:0] ignored;
    bit done;
    bit done_after;
    int word;
    int half;
    int frame;
    bit with_frame;
    load_table_all();

    stage = "register reset during a waiting table write";
    // a table write waiting behind a transform, cut by the register reset
    frame = nth_frame(FRAME_RESET, 0);
    cw_queue.push_back(frame);
    wait_frame_loaded(0, 2000);
    wait_cycles(300);
    data = random32();
    fork
      reg_access(1'b1, table_address(200, 1), data, ignored, done);
      begin
        #60;
        reg_reset_pulse();
        reg_access(1'b0, REG_STATUS, random32(), status, done_after, 1'b1);
        if (!done_after) fail("STATUS read in the first cycle after the register reset: no acknowledge");
        else if (status[0] !== 1'b1) fail($sformatf("STATUS 0x%08h during a transform", status));
      end
    join
    reg_wait_limit = REG_TABLE_WAIT_CYCLES;
    table_write(201, 0, random32());
    reg_wait_limit = REG_WAIT_CYCLES;
    table_check(200, 1);
    table_check(201, 0);
    wait_frames(1, 7000);

    stage = "register reset during a waiting table read";
    // the same with a waiting read, then a read of another word
    cw_queue.push_back(nth_frame(FRAME_RESET, 1));
    wait_frame_loaded(1, 7000);
    wait_cycles(300);
    fork
      reg_access(1'b0, table_address(202, 0), random32(), ignored, done);
      begin
        #45;
        reg_reset_pulse();
        reg_wait_limit = REG_TABLE_WAIT_CYCLES;
        reg_access(1'b0, table_address(203, 1), random32(), seen_half, done_after, 1'b1);
        reg_wait_limit = REG_WAIT_CYCLES;
        if (!done_after) fail("table read after the register reset: no acknowledge");
        else check32("table word 203 half 1 read after a register reset", seen_half, shadow_half(203, 1));
      end
    join
    wait_frames(2, 7000);

    stage = "register reset across table writes";
    // table half-writes, the register reset falling in each core cycle of the access
    for (int offset = 0; offset < 48; offset++) begin
      word = 128 + offset;
      half = offset % 2;
      data = random32();
      old_half = shadow_half(word, half);
      fork
        reg_access(1'b1, table_address(word, half), data, ignored, done);
        begin
          wait_request_offset(offset, offset % 3 == 0);
          reg_reset_pulse();
          reg_access(1'b0, table_address(word ^ 1, 0), random32(), seen_half, done_after, 1'b1);
          if (!done_after) fail($sformatf("read after the register reset at %0d: no acknowledge", offset));
          else check32($sformatf("table word %0d half 0 in the first cycle after the reset", word ^ 1), seen_half,
                       shadow_half(word ^ 1, 0));
        end
      join
      reg_read(table_address(word, half), seen_half);
      if (seen_half !== old_half && seen_half !== data)
        fail($sformatf("table word %0d half %0d holds 0x%08h, neither old 0x%08h nor new 0x%08h", word, half,
                       seen_half, old_half, data));
      if (half) table_shadow[word][63:32] = seen_half;
      else table_shadow[word][31:0] = seen_half;
      table_check(word, half ^ 1);
    end

    stage = "both resets across table writes";
    // both resets together in each cycle of the access, with every port used right after
    with_frame = 1'b0;
    for (int offset = 0; offset < 48; offset++) begin
      word = 180 + offset;
      half = offset % 2;
      data = random32();
      old_half = shadow_half(word, half);
      with_frame = (offset % 16 == 5);
      fork
        reg_access(1'b1, table_address(word, half), data, ignored, done);
        begin
          wait_request_offset(offset, offset % 2);
          gc_queue.push_back(nth_command(GRIND_TIMED, offset % 8));
          if (with_frame) cw_queue.push_back(nth_frame(FRAME_RESET, 2 + offset / 16));
          fork
            core_reset_pulse();
            begin
              reg_reset_pulse();
              reg_access(1'b0, REG_ID, random32(), seen_half, done_after, 1'b1);
              check32("ID in the first cycle after both resets", seen_half, BLOCK_ID);
            end
          join
        end
      join
      wait_grinds(1, 2000);
      if (with_frame) wait_frames(1, 7000);
      with_frame = 1'b0;
      reg_read(table_address(word, half), seen_half);
      if (seen_half !== old_half && seen_half !== data)
        fail($sformatf("table word %0d half %0d holds 0x%08h, neither old 0x%08h nor new 0x%08h", word, half,
                       seen_half, old_half, data));
      if (half) table_shadow[word][63:32] = seen_half;
      else table_shadow[word][31:0] = seen_half;
      table_check(word, half ^ 1);
    end

    check_table_all();
  endtask

  // RESETS IN MID-TRAFFIC
  task automatic core_reset_then(input int frame, input int command, input string what);
    logic [31:0] status;
    if (frame >= 0) cw_queue.push_back(frame);
    if (command >= 0) gc_queue.push_back(command);
    fork
      core_reset_pulse();
      begin
        wait (rst_n === 1'b1);
        reg_expect(REG_FRAMES, 32'h0, {"FRAMES in the first register cycle after a core reset ", what});

        // no transform runs after the reset, so a table access goes through at once
        table_check(5, 1);
      end
    join
    if (frame >= 0) begin
      // the first frame after a core reset goes to pair 0
      wait_frame_loaded(0, 2000);
      wait_cycles(500);
      read_status(status);
      if (status[2:0] !== 3'b011) fail($sformatf("STATUS 0x%08h in the first transform after a core reset %s", status, what));
      wait_frames(1, 7000);
    end
    if (command >= 0) wait_grinds(1, 3000);
    check_counts({"after a core reset ", what});
  endtask

  task automatic test_stream_reset();
    logic [31:0] data;
    bit done;
    load_table_used();

    stage = "core reset mid-frame on cw_";
    // codeword input mid-frame
    cw_queue.push_back(nth_frame(FRAME_RESET, 0));
    wait_codeword_beats(nth_frame(FRAME_RESET, 0), 100);
    random_phase();
    core_reset_then(nth_frame(FRAME_RESET, 1), nth_command(GRIND_RESET, 0), "mid-frame on cw_");

    stage = "core reset in a transform and a search";
    // transform running, search running
    cw_queue.push_back(nth_frame(FRAME_RESET, 2));
    wait_frame_loaded(1, 2000);
    gc_queue.push_back(nth_command(GRIND_RESET, 1));
    wait_command_taken(200);
    wait_cycles(150);
    random_phase();
    core_reset_then(nth_frame(FRAME_RESET, 3), nth_command(GRIND_RESET, 2), "in a transform and a search");

    stage = "core reset mid-frame on cf_";
    // coefficient output mid-frame
    cf_ready_percent = 70;
    cw_queue.push_back(nth_frame(FRAME_RESET, 4));
    while (cf_beat < 10) @(posedge clk);
    random_phase();
    cf_ready_percent = 100;
    core_reset_then(nth_frame(FRAME_RESET, 5), -1, "mid-frame on cf_");

    stage = "core reset with beats held";
    // coefficient and result beats offered and held
    cf_ready_percent = 0;
    gr_ready_percent = 0;
    cw_queue.push_back(nth_frame(FRAME_RESET, 6));
    gc_queue.push_back(nth_command(GRIND_RESET, 3));
    while (!(cf_tvalid === 1'b1 && grind_pending && grind_rise_edge >= 0)) @(posedge clk);
    wait_cycles(20);
    random_phase();
    cf_ready_percent = 100;
    gr_ready_percent = 100;
    core_reset_then(nth_frame(FRAME_RESET, 7), nth_command(GRIND_RESET, 4), "with cf_ and gr_ beats held");

    stage = "core reset mid-command";
    // command input mid-frame
    gc_gap_percent = 60;
    gc_queue.push_back(nth_command(GRIND_RESET, 5));
    while (!(gc_busy && gc_record == nth_command(GRIND_RESET, 5) && gc_beat >= 3)) @(posedge clk);
    random_phase();
    gc_gap_percent = 0;
    core_reset_then(-1, nth_command(GRIND_TIMED, 0), "mid-command on gc_");

    stage = "core reset across a transform";
    begin
      int offsets [10];
      int order;
      offsets = '{2, 20, 200, 700, 1500, 2500, 3300, 3700, 3890, 3905};
      foreach (offsets[i]) begin
        order = frames_started;
        cw_queue.push_back(nth_frame(FRAME_RESET, i % 8));
        wait_frame_loaded(order, 2000);
        wait_cycles(offsets[i]);
        random_phase();
        core_reset_then(nth_frame(FRAME_RESET, (i + 3) % 8), -1, $sformatf("%0d cycles after a frame", offsets[i]));
      end
    end

    stage = "core reset across the grind pipeline";
    for (int offset = 0; offset < 40; offset += 3) begin
      gc_queue.push_back(nth_command(GRIND_RESET, offset % 6));
      wait_command_taken(200);
      wait_cycles(offset);
      random_phase();
      core_reset_then(-1, nth_command(GRIND_TIMED, offset % 16), $sformatf("%0d cycles into a search", offset));
    end

    stage = "core reset with a hit in flight";
    // A search that hits in batch 0 is cut in each cycle until its slot reaches the arbiter, and the
    // next command, whose first hit is in batch 2, is sent at once. A tile that kept its hash through
    // the reset would hand the old hit to the new search.
    for (int offset = 0; offset < 34; offset++) begin
      gc_queue.push_back(nth_command(GRIND_TIMED, (offset % 3) * 3));
      wait_command_taken(200);
      wait_cycles(offset);
      random_phase();
      core_reset_then(-1, nth_command(GRIND_TIMED, 2), $sformatf("%0d cycles into a search that hits in batch 0",
                                                                    offset));
    end

    stage = "register access through a core reset";
    // a register access raised during the core reset waits for it
    fork
      core_reset_pulse();
      begin
        wait_cycles(2);
        reg_expect(table_address(3, 1), table_words[3][63:32], "table read raised during a core reset");
      end
    join

    stage = "register resets in mid-traffic";
    // register reset alone leaves the streams running
    cw_queue.push_back(nth_frame(FRAME_RESET, 0));
    cw_queue.push_back(nth_frame(FRAME_RESET, 1));
    push_commands(GRIND_RESET);
    cf_ready_percent = 80;
    for (int pulse = 0; pulse < 6; pulse++) begin
      wait_cycles(1200 + random32() % 400);
      fork
        reg_access(1'b0, REG_STATUS, random32(), data, done);
        begin
          #(2.0 + real'(random32() % 20));
          reg_reset_pulse();
          reg_expect(REG_ID, BLOCK_ID, "ID in the first cycle after a register reset");
        end
      join
    end
    wait_frames(2, 14000);
    wait_grinds(commands_in_group(GRIND_RESET), 20000);
    cf_ready_percent = 100;
    check_counts("after register resets in mid-traffic");

    stage = "both resets in mid-traffic";
    // both resets together in mid-traffic
    cw_queue.push_back(nth_frame(FRAME_RESET, 2));
    gc_queue.push_back(nth_command(GRIND_RESET, 0));
    wait_codeword_beats(nth_frame(FRAME_RESET, 2), 50);
    random_phase();
    cw_queue.push_back(nth_frame(FRAME_RESET, 3));
    gc_queue.push_back(nth_command(GRIND_TIMED, 3));
    fork
      core_reset_pulse();
      begin
        reg_reset_pulse();
        reg_expect(REG_ID, BLOCK_ID, "ID in the first cycle after both resets");
      end
    join
    wait_frames(1, 7000);
    wait_grinds(1, 3000);
    check_counts("after both resets in mid-traffic");
  endtask

  // TABLE ACCESSES AGAINST TRANSFORMS
  localparam int TABLE_START_LEADS = 16;

  task automatic test_table_race();
    logic [31:0] status;
    logic [31:0] data;
    int patch_word;
    int patch_half;
    int polls;
    bit done;
    int frame;
    int done_before;
    load_table_used();
    push_frames(FRAME_RACE);

    for (int patch = 0; patch < 2; patch++) begin
      stage = $sformatf("table patch %0d", patch);
      // wait for the transform of frame patch, with the next proof loaded behind it
      wait_frame_loaded(patch + 1, 9000);
      polls = 0;
      do begin
        reg_wait_limit = REG_WAIT_CYCLES;
        read_status(status);
        polls = polls + 1;
      end while (status[0] !== 1'b1 && polls < 200);
      if (status[0] !== 1'b1) fail($sformatf("transform of race frame %0d never seen running", patch));

      // the half-write waits for the transform and must land before the next one starts
      patch_word = int'(table_patches[patch][40:33]);
      patch_half = int'(table_patches[patch][32]);
      reg_wait_limit = REG_TABLE_WAIT_CYCLES;
      reg_access(1'b1, table_patches[patch][43:32], table_patches[patch][31:0], data, done);
      if (!done) fail($sformatf("table patch %0d never acknowledged", patch));
      if (patch_half) table_shadow[patch_word][63:32] = table_patches[patch][31:0];
      else table_shadow[patch_word][31:0] = table_patches[patch][31:0];
      if (frames_started < patch + 2) fail("race frames did not arrive back to back");

      // status reads go through at once
      reg_wait_limit = REG_WAIT_CYCLES;
      read_status(status);
      reg_wait_limit = REG_WAIT_CYCLES;
    end

    // a table read waiting behind the last transform
    reg_wait_limit = REG_TABLE_WAIT_CYCLES;
    table_check(int'(table_patches[0][40:33]), int'(table_patches[0][32]));
    reg_wait_limit = REG_WAIT_CYCLES;
    wait_frames(frames_in_group(FRAME_RACE), 3 * 7000);
    table_check(int'(table_patches[1][40:33]), int'(table_patches[1][32]));
    check_counts("after the race frames");

    // A table read started at each of the last beats of a lone frame is accepted in the
    // core at some point around the transform request. Whichever comes first, the read
    // returns the table and the frame is transformed in full. The patches are undone first,
    // because the lone frame's coefficients come from the loaded table.
    for (int patch = 0; patch < 2; patch++) begin
      patch_word = int'(table_patches[patch][40:33]);
      patch_half = int'(table_patches[patch][32]);
      table_write(patch_word, patch_half,
                  patch_half ? table_words[patch_word][63:32] : table_words[patch_word][31:0]);
    end
    frame = frame_with_errors(3'b000);
    for (int lead = 1; lead <= TABLE_START_LEADS; lead++) begin
      stage = $sformatf("table read %0d beats before the last", lead);
      done_before = frames_done;
      cw_queue.push_back(frame);
      wait_codeword_beats(frame, frame_length(frame) - lead);
      reg_wait_limit = REG_TABLE_WAIT_CYCLES;
      table_check(lead, 1);
      reg_wait_limit = REG_WAIT_CYCLES;
      wait_frames(done_before + 1, 7000);
    end
    check_counts("after the reads against a transform start");
  endtask

  // SUSTAINED WORKLOAD
  localparam int WORKLOAD_BATCH_LIMIT = 300;
  bit workload_running = 1'b0;

  task automatic test_workload();
    int burst;
    real rate;
    workload_running = 1'b1;

    stage = "workload";
    // grinds run throughout, the rate pair first among them
    fork
      begin
        while (workload_running) begin
          if (gc_queue.size() == 0) push_commands(GRIND_WORKLOAD);
          wait_cycles(100);
        end
      end
      begin
        load_table_used();

        // counters read while they count
        fork
          while (workload_running) begin
            check_counter_read(REG_FRAMES);
            check_counter_read(REG_GRINDS);
            #(200.0 + real'(random32() % 800));
          end
        join_none

        // four proofs back to back, then two alone
        burst = frames_in_group(FRAME_WORKLOAD);
        for (int n = 0; n < burst - 2; n++) cw_queue.push_back(nth_frame(FRAME_WORKLOAD, n));
        wait_frames(burst - 2, (burst - 2) * 5000);
        cw_queue.push_back(nth_frame(FRAME_WORKLOAD, burst - 2));
        wait_frames(burst - 1, 5000);
        cw_queue.push_back(nth_frame(FRAME_WORKLOAD, burst - 1));
        wait_frames(burst, 5000);
        workload_running = 1'b0;
      end
    join
    gc_queue.delete();
    wait_commands_idle(2 * WORKLOAD_BATCH_LIMIT * BATCH_CYCLES);
    check_counts("after the workload");

    if (final_layer_measured == 0) fail("no final-layer count was measured");
    else $display("FIGURE final_layer_cycles %0d", final_layer_max);
    if (!rate_seen[1] || !rate_seen[2] || rate_latency[2] == rate_latency[1]) begin
      fail("the two rate grinds were not both timed");
    end else begin
      rate = 8000.0 * LANES_PER_TILE * real'(rate_batch[2] - rate_batch[1]) / real'(rate_latency[2] - rate_latency[1]);
      $display("rate grinds: batches %0d and %0d, results %0d and %0d cycles after their commands", rate_batch[1],
               rate_batch[2], rate_latency[1], rate_latency[2]);
      $display("FIGURE grind_nonces_per_kcycle %0.1f", rate);
    end
    $display("workload: %0d frames, %0d grinds, %0d result edges checked", frames_done, grinds_done,
             grinds_checked_edge);
  endtask

  // RANDOM TRAFFIC
  function automatic int random_frame();
    int frame;
    do frame = random32() % frame_count;
    while (frame_group(frame) == FRAME_RACE);
    return frame;
  endfunction

  function automatic int random_command();
    int record;
    do record = random32() % grind_count;
    while (grind_group(record) == GRIND_WORKLOAD);
    return record;
  endfunction

  function automatic int random_percent();
    int choices [5];
    choices = '{100, 100, 80, 30, 0};
    return choices[random32() % 5];
  endfunction

  task automatic random_register_access();
    logic [31:0] data;
    logic [2:0] errors;
    int word;
    int half;
    reg_wait_limit = REG_TABLE_WAIT_CYCLES;
    word = random32() % TABLE_WORDS;
    half = random32() % 2;
    case (random32() % 7)
      0: reg_expect(REG_ID, BLOCK_ID, "ID");
      1: check_counter_read(REG_FRAMES);
      2: check_counter_read(REG_GRINDS);
      3: begin
        read_status(data);
      end
      4: begin
        // bits of frames and commands still in flight may already be set
        errors = error_expected;
        reg_read(REG_ERROR, data);
        if (data[31:3] != '0 || (data[2:0] & errors) != errors)
          fail($sformatf("ERROR read 0x%08h, expected at least 0x%0h", data, errors));
      end
      5: table_check(word, half);
      6: table_write(word, half, shadow_half(word, half));
    endcase
    reg_wait_limit = REG_WAIT_CYCLES;
  endtask

  task automatic test_random();
    longint deadline;
    int pending_frames;
    load_table_all();

    for (int step = 0; step < 300; step++) begin
      stage = $sformatf("random step %0d", step);
      case (random32() % 40)
        0, 1: cw_queue.push_back(random_frame());
        2, 3, 4, 5, 6, 7, 8, 9: gc_queue.push_back(random_command());
        10, 11, 12: cf_ready_percent = random_percent();
        13, 14, 15: gr_ready_percent = random_percent();
        16: cw_gap_percent = random32() % 2 ? 0 : 30;
        17: gc_gap_percent = random32() % 2 ? 0 : 50;
        18, 19, 20, 21, 22, 23, 24, 25, 26, 27: random_register_access();
        28: begin
          random_phase();
          core_reset_pulse();
        end
        29: begin
          #(real'(random32() % 500) / 100.0);
          reg_reset_pulse();
          reg_expect(REG_ID, BLOCK_ID, "ID in the first cycle after a register reset");
        end
        default: wait_cycles(random32() % 400);
      endcase
    end

    // drain
    stage = "random drain";
    cf_ready_percent = 100;
    gr_ready_percent = 100;
    cw_gap_percent = 0;
    gc_gap_percent = 0;
    pending_frames = cw_queue.size() + 2;
    deadline = cycle + 5000 * pending_frames + 400 * BATCH_CYCLES * (gc_queue.size() + 1);
    while ((cw_queue.size() != 0 || cw_busy || gc_queue.size() != 0 || gc_busy || grind_pending ||
            frames_done != frames_started) && cycle < deadline)
      @(posedge clk);
    #(drive_ns);
    if (cycle >= deadline) fail("random traffic did not drain");
    check_counts("after random traffic");
    $display("random: %0d frames, %0d results, %0d core resets, %0d register resets, %0d STATUS reads checked against the search open model",
             frames_seen, grinds_seen, core_resets, reg_resets, open_reads_checked);
  endtask

  // GRIND ABORT
  localparam int ABORT_SWEEP_FOUND = 5;
  localparam int ABORT_SWEEP_EXHAUSTED = 6;
  localparam int ABORT_LONG = 7;
  localparam int ABORT_RANDOM = 8;
  localparam int ABORT_OFFSET_SLOTS = 256;
  localparam int ABORT_RANDOM_CASES = 40;
  localparam int STATUS_SWEEP_FIRST = -20;    // reg_ack rises before E
  localparam int STATUS_SWEEP_LAST = 6;    // reg_req rises after E

  function automatic int abort_command(input int group, input int n);
    int seen;
    seen = 0;
    for (int record = ABORT_RECORD_FIRST; record < ABORT_RECORD_FIRST + abort_record_count; record++) begin
      if (grind_group(record) == group && abort_step(record) == 0) begin
        if (seen == n) return record;
        seen++;
      end
    end
    return -1;
  endfunction

  // the record of the same search that starts at the resume nonce
  function automatic int resumed_command(input int record, input logic [63:0] nonce);
    for (int other = ABORT_RECORD_FIRST; other < ABORT_RECORD_FIRST + abort_record_count; other++)
      if (abort_case(other) == abort_case(record) && grind_word(other, 2) == nonce) return other;
    return -1;
  endfunction

  // clk edges counted up to time t, for a t at or after now
  function automatic longint cycle_at(input realtime t);
    return cycle + longint'($floor((t - clk_edge_ns) / clk_period_seen));
  endfunction

  task automatic wait_grinder_free();
    while (grind_pending || gc_busy || gc_queue.size() != 0 || gc_tready !== 1'b1 || reg_port_owned)
      @(posedge clk);
    #(drive_ns);
  endtask

  task automatic abort_write(input logic [31:0] data);
    reg_write(REG_GRIND_ABORT, data);
  endtask

  task automatic wait_result(input int count);
    wait_grinds(count, 4000);
  endtask

  int results_before = 0;

  task automatic send(input int record);
    results_before = grinds_done;
    gc_queue.push_back(record);
  endtask

  task automatic wait_sent();
    wait_result(results_before + 1);
  endtask

  // The command is sent so that its TLAST is accepted at a chosen edge E, and the register request
  // is sampled at the reg_clk edge R that lies offset clk edges after E (before it when negative).
  longint placed_accept_edge = 0;
  longint placed_request_edge = 0;
  longint placed_decode = 0;
  bit placed_status_known = 1'b0;
  longint placed_abort_edge = 0;

  // A second command can be queued behind the first, and a write of GRIND_ABORT can follow the access.
  task automatic send_with_access(input int record, input int offset, input logic write, input logic [11:0] address,
                                  input logic [31:0] data, output logic [31:0] rdata, input int queued = -1,
                                  input bit abort_after = 1'b0);
    realtime request_time;
    bit done;
    longint accept_target;
    longint accept_edge;
    logic access_write;
    logic [11:0] access_address;
    logic [31:0] access_data;
    logic [31:0] reply;
    wait_grinder_free();
    request_time = reg_edge_ns + REG_PERIOD_NS;
    forever begin
      accept_target = cycle_at(request_time) - offset;
      if (request_time - 1.5 * REG_PERIOD_NS > $realtime && accept_target >= cycle + 10) break;
      request_time = request_time + REG_PERIOD_NS;
    end
    fork
      begin
        // the agent takes the command at the next drive point and the six beats pass on six edges in a row
        while (cycle < accept_target - 7) begin
          @(posedge clk);
          #(drive_ns);
        end
        #(period_ns / 4.0);
        gc_queue.push_back(record);
        if (queued >= 0) gc_queue.push_back(queued);
        wait (grind_pending && grind_record == record);
        accept_edge = grind_accept_edge;
      end
      begin
        #(request_time - 1.5 * REG_PERIOD_NS - $realtime);
        access_write = write;
        access_address = address;
        access_data = data;
        // one call for both accesses keeps the simulator's code for this task small
        for (int access = 0; access <= int'(abort_after); access++) begin
          reg_access(access_write, access_address, access_data, reply, done);
          if (access == 0) begin
            rdata = reply;
            placed_request_edge = last_request_edge;
            placed_decode = decode_edge(last_request_edge);
            placed_status_known = 1'b0;
            if (!write && address == REG_STATUS && done) begin
              if (rdata[31:5] != '0) fail($sformatf("STATUS 0x%08h has bits above 4 set", rdata));
              placed_status_known = check_status_open(rdata, $sformatf("STATUS read %0d edges after E", offset));
            end
          end else begin
            placed_abort_edge = last_request_edge;
          end
          access_write = 1'b1;
          access_address = REG_GRIND_ABORT;
          access_data = 32'h1;
        end
      end
    join
    placed_accept_edge = accept_edge;
    if (placed_accept_edge != accept_target || placed_request_edge - placed_accept_edge != offset)
      fail($sformatf("access meant for %0d edges after E at edge %0d landed %0d edges after E at edge %0d", offset,
                     accept_target, placed_request_edge - placed_accept_edge, placed_accept_edge));
  endtask

  task automatic send_with_abort(input int record, input int offset, input logic [31:0] data);
    logic [31:0] ignored;
    send_with_access(record, offset, 1'b1, REG_GRIND_ABORT, data, ignored);
  endtask

  task automatic place_abort(input int record, input int offset, input logic [31:0] data);
    int done_before;
    done_before = grinds_done;
    send_with_abort(record, offset, data);
    wait_result(done_before + 1);
  endtask

  // an aborted search is sent again from its resume nonce and must give the whole search's result
  task automatic resume_search();
    int record;
    while (last_status == GRIND_ABORTED) begin
      record = resumed_command(last_record, last_nonce);
      if (record < 0) begin
        fail($sformatf("command %0d: no model record starts at the resume nonce 0x%016h", last_record, last_nonce));
        return;
      end
      send(record);
      wait_sent();
    end
  endtask

  // edge that starts the decision cycle of the last abort write, from E
  function automatic longint abort_decision_offset();
    return last_abort_request_edge + ABORT_EDGES - 1 - last_accept_edge;
  endfunction

  task automatic abort_sweep(input int group, input string what);
    int record;
    int judged;
    bit acted [ABORT_OFFSET_SLOTS];
    bit dropped_before;
    bit dropped_at_judge;
    record = abort_command(group, 0);
    judged = BATCH_CYCLES * int'(grind_batch(record)) + RESULT_LATENCY - 1;
    foreach (acted[i]) acted[i] = 1'b0;
    dropped_before = 1'b0;
    dropped_at_judge = 1'b0;
    for (int offset = -(ABORT_EDGES + 8); offset <= judged - ABORT_EDGES + 3; offset++) begin
      stage = $sformatf("abort sweep, %s, request %0d edges after E", what, offset);
      place_abort(record, offset, 32'h1);
      if (last_status == GRIND_ABORTED) begin
        if (last_abort_offset >= 0 && last_abort_offset < ABORT_OFFSET_SLOTS) acted[last_abort_offset] = 1'b1;
      end else if (abort_decision_offset() <= 0) begin
        dropped_before = 1'b1;
      end else if (abort_decision_offset() == judged) begin
        dropped_at_judge = 1'b1;
      end
      resume_search();
    end
    for (int offset = 1; offset < judged; offset++)
      if (!acted[offset]) fail($sformatf("%s: no abort acted with its decision cycle at E + %0d", what, offset));
    $display("abort sweep, %s: aborts acted at every decision cycle from E + 1 to E + %0d", what, judged - 1);
    if (!dropped_before) fail($sformatf("%s: no abort decided at or before E was seen dropped", what));
    if (!dropped_at_judge)
      fail($sformatf("%s: no abort met the cycle that judges batch %0d", what, grind_batch(record)));
  endtask

  function automatic string edge_name(input longint offset);
    if (offset < 0) return $sformatf("E - %0d", -offset);
    if (offset > 0) return $sformatf("E + %0d", offset);
    return "E";
  endfunction

  // STATUS[3] rises at E, one edge before the search opens. The interface places a read's sampling
  // edge only between the rise of reg_req and the rise of reg_ack, so no read can be aimed at the
  // single cycle from E to E + 1. Reads placed at every edge around E must agree with that span,
  // and one sampled later must not see the bit low again.
  task automatic status_sweep();
    int record;
    int done_before;
    int first_high;
    logic [31:0] status;
    record = abort_command(ABORT_SWEEP_FOUND, 0);
    first_high = STATUS_SWEEP_LAST + 1;
    for (int offset = STATUS_SWEEP_FIRST; offset <= STATUS_SWEEP_LAST; offset++) begin
      stage = $sformatf("STATUS read %0d edges after E", offset);
      done_before = grinds_done;
      send_with_access(record, offset, 1'b0, REG_STATUS, random32(), status);
      if (last_ack_edge <= placed_accept_edge && status[3] !== 1'b0)
        fail($sformatf("STATUS[3] read high by an access acknowledged at %s", edge_name(last_ack_edge - placed_accept_edge)));
      if (last_req_rise_edge >= placed_accept_edge && status[3] !== 1'b1)
        fail($sformatf("STATUS[3] read low by an access requested at %s", edge_name(last_req_rise_edge - placed_accept_edge)));
      if (status[3] === 1'b1 && first_high > offset) first_high = offset;
      if (status[3] !== 1'b1 && first_high < offset)
        fail($sformatf("STATUS[3] read low with the request sampled at %s, after reading high at %s", edge_name(offset),
                       edge_name(first_high)));
      wait_result(done_before + 1);
      expect_status(GRIND_FOUND, $sformatf("search with a STATUS read at %s", edge_name(offset)));
    end
    $display("STATUS reads around E: STATUS[3] first read high with the request sampled at %s", edge_name(first_high));
  endtask

  task automatic expect_status(input logic [1:0] status, input string what);
    if (last_status != status) fail($sformatf("%s: result status %0d, expected %0d", what, last_status, status));
  endtask

  // the writes to come must decide while the search is still open
  task automatic expect_search_open(input string what);
    if (!grind_pending || grind_rise_edge >= 0) fail($sformatf("%s: the search ended before the write was done", what));
  endtask

  task automatic test_abort();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] ignored;
    bit done;
    bit done_after;
    int long_search;
    int done_before;
    int record;
    int acted_before;
    bit running;
    logic [44:0] ignored_writes [10];    // write, address, data
    ignored_writes = '{{1'b0, REG_GRIND_ABORT, 32'hFFFF_FFFF}, {1'b1, REG_GRIND_ABORT, 32'h0},
                       {1'b1, REG_GRIND_ABORT, 32'hFFFF_FFFE}, {1'b1, REG_GRINDS, 32'h1},
                       {1'b1, 12'h006, 32'h1}, {1'b1, 12'h405, 32'h1}, {1'b1, 12'h805, 32'h1},
                       {1'b1, 12'h015, 32'h1}, {1'b1, 12'h105, 32'h1}, {1'b1, 12'h205, 32'h1}};

    if (abort_record_count == 0) begin
      fail("abort vectors missing: run tests/cases/gen_bench_cases.py");
      return;
    end
    if (grind_word(ABORT_RECORD_FIRST, 3) != 64'(LANES_PER_TILE)) begin
      fail("abort vectors were generated for another LANES_PER_TILE: rerun tests/cases/gen_bench_cases.py");
      return;
    end
    long_search = abort_command(ABORT_LONG, 0);

    stage = "GRIND_ABORT reads and ignored writes";
    // reads of 0x005 return zero, and neither a write with bit 0 clear nor bit 0 at another address acts
    reg_expect(REG_GRIND_ABORT, 32'h0, "GRIND_ABORT while idle");
    foreach (ignored_writes[i]) begin
      if (i % 2 == 0) begin
        send(long_search);
        wait_command_taken(200);
      end
      reg_access(ignored_writes[i][44], ignored_writes[i][43:32], ignored_writes[i][31:0], data, done);
      if (!ignored_writes[i][44]) check32("GRIND_ABORT during a search", data, 32'h0);
      if (ignored_writes[i][43:32] == 12'h205) table_shadow[2][63:32] = ignored_writes[i][31:0];
      if (i % 2 == 1) begin
        expect_search_open($sformatf("write of 0x%08h to 0x%03h", ignored_writes[i][31:0], ignored_writes[i][43:32]));
        wait_sent();
        expect_status(GRIND_FOUND, $sformatf("search with a write of 0x%08h to 0x%03h", ignored_writes[i][31:0],
                                             ignored_writes[i][43:32]));
      end
    end
    table_check(2, 1);

    // the other bits are ignored
    send(long_search);
    wait_command_taken(200);
    abort_write(32'hFFFF_FFFF);
    wait_sent();
    expect_status(GRIND_ABORTED, "write of all ones");
    resume_search();
    check_counts("after the register checks");

    stage = "abort while idle";
    // The abort is dropped by the time reg_ack rises, so a command sent then runs to its own result.
    wait_cycles(100);
    begin
      int rises_before;
      rises_before = gr_rises;
      fork
        abort_write(32'h1);
        begin
          @(posedge reg_ack);
          if (gr_rises != rises_before) fail("gr_tvalid rose for an abort written while the grinder was idle");
          send(abort_command(ABORT_SWEEP_FOUND, 0));
        end
      join
    end
    wait_sent();
    expect_status(GRIND_FOUND, "command sent as the acknowledge of an idle abort rose");

    stage = "abort while command beats arrive";
    // beats with gaps, the request sampled between the first beat and TLAST
    begin
      bit landed;
      longint first_beat;
      landed = 1'b0;
      for (int attempt = 0; attempt < 4 && !landed; attempt++) begin
        wait_grinder_free();
        gc_gap_percent = 80;
        send(long_search);
        while (!(gc_busy && gc_beat >= 1)) @(posedge clk);
        first_beat = cycle;
        #(drive_ns);
        abort_write(32'h1);
        wait_sent();
        gc_gap_percent = 0;
        expect_status(GRIND_FOUND, "abort during the command beats");
        landed = last_abort_request_edge > first_beat && abort_decision_offset() <= 0;
      end
      if (!landed) fail("no abort request fell between the first command beat and TLAST");
    end

    stage = "STATUS reads around E";
    status_sweep();

    abort_sweep(ABORT_SWEEP_FOUND, "hit in batch 4");
    abort_sweep(ABORT_SWEEP_EXHAUSTED, "exhausted in batch 4");

    stage = "abort with a found result held";
    // the held result stays as it is, STATUS[3] stays high until it is accepted
    gr_ready_percent = 0;
    send(abort_command(ABORT_SWEEP_FOUND, 0));
    wait_command_taken(200);
    while (grind_rise_edge < 0) @(posedge clk);
    done_before = grinds_done;
    abort_write(32'h1);
    reg_expect(REG_GRIND_ABORT, 32'h0, "GRIND_ABORT with a result held");
    read_status(status);
    if (status[4:3] !== 2'b01) fail($sformatf("STATUS 0x%08h with a result held", status));
    reg_expect(REG_GRINDS, 32'(done_before % 65536), "GRINDS with a result held");
    if (grinds_done != done_before) fail("held result accepted while gr_tready was low");
    gr_ready_percent = 100;
    wait_result(done_before + 1);
    expect_status(GRIND_FOUND, "held result after an abort");
    wait_cycles(30);
    reg_expect(REG_STATUS, 32'h0, "STATUS after the held result");

    stage = "abort with an aborted result held";
    gr_ready_percent = 0;
    send(long_search);
    wait_command_taken(200);
    wait_cycles(30);
    done_before = grinds_done;
    abort_write(32'h1);
    while (grind_rise_edge < 0) @(posedge clk);
    abort_write(32'h1);
    read_status(status);
    if (status[4:3] !== 2'b01) fail($sformatf("STATUS 0x%08h with an aborted result held", status));
    check_counts("with an aborted result held");
    gr_ready_percent = 100;
    wait_result(done_before + 1);
    expect_status(GRIND_ABORTED, "held aborted result");
    check_counts("after an aborted result");
    wait_cycles(30);
    reg_expect(REG_STATUS, 32'h0, "STATUS after an aborted result");
    resume_search();

    stage = "two aborts for one search";
    // the first is decided before the search opens, the second acts and the third finds the result loaded
    done_before = grinds_done;
    send_with_abort(long_search, -(ABORT_EDGES + 2), 32'h1);
    abort_write(32'h1);
    abort_write(32'h1);
    wait_result(done_before + 1);
    expect_status(GRIND_ABORTED, "second abort of a search");
    if (last_abort_offset <= placed_request_edge + ABORT_EDGES - 1 - placed_accept_edge)
      fail("the first abort acted, although it was decided before the search opened");

    // an abort after the result was taken ends the resumed search
    record = resumed_command(last_record, last_nonce);
    send(record);
    wait_command_taken(200);
    wait_cycles(10);
    abort_write(32'h1);
    wait_sent();
    expect_status(GRIND_ABORTED, "abort of the next search");
    if (last_record != record) fail("the abort did not act on the search that was open");
    resume_search();

    stage = "abort write waiting through a core reset";
    send(long_search);
    wait_command_taken(200);
    wait_cycles(40);
    fork
      core_reset_pulse();
      begin
        wait_cycles(3);
        abort_write(32'h1);
      end
    join
    wait_cycles(100);
    forget_abort_writes();
    send(long_search);
    wait_sent();
    expect_status(GRIND_FOUND, "search after an abort that waited through a core reset");

    stage = "core reset across an abort write";
    // the reset falls in each core cycle of the write, so it clears the pulse wherever it is
    acted_before = aborts_acted;
    for (int offset = 0; offset < 16; offset++) begin
      stage = $sformatf("core reset %0d edges into an abort write", offset);
      send(long_search);
      wait_command_taken(200);
      wait_cycles(10);
      fork
        reg_access(1'b1, REG_GRIND_ABORT, 32'h1, ignored, done);
        begin
          wait_request_offset(offset, offset % 2);
          core_reset_pulse();
        end
      join
      if (!done) fail($sformatf("abort write with the core reset at %0d: no acknowledge", offset));
      wait_cycles(60);
      forget_abort_writes();
      send(long_search);
      wait_sent();
      expect_status(GRIND_FOUND, $sformatf("search after a core reset %0d edges into an abort write", offset));
    end
    $display("core reset across an abort write: %0d of 16 aborted results taken before the reset",
             aborts_acted - acted_before);

    stage = "abort write in the first cycle after a core reset";
    // no search is open yet, so the abort is dropped and the next command runs to its own result
    fork
      core_reset_pulse();
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        reg_access(1'b1, REG_GRIND_ABORT, 32'h1, ignored, done, 1'b1);
        if (!done) fail("abort write in the first cycle after a core reset: no acknowledge");
      end
    join
    wait_cycles(60);
    forget_abort_writes();
    send(long_search);
    wait_sent();
    expect_status(GRIND_FOUND, "search after an abort in the first cycle after a core reset");

    // a command sent in the same cycle is ended or not by the usual rule
    fork
      core_reset_pulse();
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        send(long_search);
        reg_access(1'b1, REG_GRIND_ABORT, 32'h1, ignored, done, 1'b1);
        if (!done) fail("abort write in the first cycle after a core reset: no acknowledge");
      end
    join
    wait_sent();
    resume_search();
    forget_abort_writes();

    stage = "register reset across an abort write";
    // A reset in each core cycle of the write may cut it, and the write raised in the first reg_clk
    // cycle after the reset is performed once. One of the two ends the open search.
    acted_before = 0;
    for (int offset = 0; offset < 24; offset++) begin
      longint reset_edge;
      stage = $sformatf("register reset %0d edges into an abort write", offset);
      send(long_search);
      wait_command_taken(200);
      wait_cycles(5);
      fork
        reg_access(1'b1, REG_GRIND_ABORT, 32'h1, ignored, done);
        begin
          wait_request_offset(offset, offset % 2);
          reset_edge = cycle;
          reg_reset_pulse();
          reg_access(1'b1, REG_GRIND_ABORT, 32'h1, ignored, done_after, 1'b1);
          if (!done_after) fail("abort write in the first cycle after a register reset: no acknowledge");
          if (cycle >= grind_accept_edge + RESULT_LATENCY - 1 + BATCH_CYCLES * grind_batch(long_search))
            fail("abort write in the first cycle after a register reset: done after the search's own result");
        end
      join
      wait_sent();
      expect_status(GRIND_ABORTED, $sformatf("search with a register reset %0d edges into an abort write", offset));
      if (last_abort_write_edge <= reset_edge) acted_before++;
      resume_search();
      forget_abort_writes();
    end
    $display("register reset across an abort write: the cut write acted %0d times of 24, the next one %0d times",
             acted_before, 24 - acted_before);
    check_counts("after the resets");

    stage = "random aborts in sustained grinding";
    // commands back to back, each aborted search sent again from its resume nonce
    acted_before = aborts_acted;
    running = 1'b1;
    fork
      begin
        int pool [$];
        for (int group = ABORT_SWEEP_FOUND; group <= ABORT_RANDOM; group++)
          for (int n = 0; abort_command(group, n) >= 0; n++) pool.push_back(abort_command(group, n));
        for (int n = 0; n < ABORT_RANDOM_CASES; n++) begin
          stage = $sformatf("random aborts, search %0d", n);
          record = pool[random32() % pool.size()];
          forever begin
            done_before = grinds_done;
            gc_queue.push_back(record);
            wait_grinds(done_before + 1, 20000);
            if (last_status != GRIND_ABORTED) break;
            record = resumed_command(last_record, last_nonce);
            if (record < 0) begin
              fail($sformatf("no model record starts at the resume nonce 0x%016h", last_nonce));
              break;
            end
          end
        end
        running = 1'b0;
      end
      while (running) begin
        wait_cycles(random32() % 160);
        if (running) abort_write(random32() | 32'h1);
      end
      while (running) begin
        gr_ready_percent = random_percent();
        wait_cycles(50 + random32() % 200);
      end
    join
    gr_ready_percent = 100;
    if (aborts_acted - acted_before < ABORT_RANDOM_CASES / 2)
      fail($sformatf("only %0d aborts acted in sustained grinding", aborts_acted - acted_before));
    $display("random aborts: %0d acted over %0d searches", aborts_acted - acted_before, ABORT_RANDOM_CASES);
    wait_cycles(100);
    check_counts("after the aborts");
    reg_expect(REG_STATUS, 32'h0, "STATUS after the aborts");

    if (aborts_timed == 0) fail("no abort latency was checked");
    if (aborts_ordered == 0) fail("no abort acknowledge was seen after its result");
    $display("abort: %0d aborts acted, %0d of them at exactly clk edge %0d after R, %0d acknowledged after their result",
             aborts_acted, aborts_timed, ABORT_EDGES, aborts_ordered);
  endtask


  // SEARCH OPEN
  // Every STATUS read here is checked against the search open model. The reads are placed at each edge
  // around a whole search, with its result held, before an abort write and across a core reset. Each kind
  // of placed read is a step of one loop, so that the simulator builds the placing task once.
  localparam int OPEN_SWEEP_FIRST = -8;
  localparam int OPEN_SWEEP_AFTER = 16;    // edges past the load edge
  localparam int OPEN_HELD_EDGES = 120;
  localparam int OPEN_READ_TO_DECISION = 70;    // decode cycle of a read to the next write's decision cycle
  localparam int OPEN_QUEUE_EDGES = 16;    // load edge of a search to E of the command queued behind it
  localparam int OPEN_QUEUED_DECISION = 12;    // aimed decision cycle in the queued search, from its E
  localparam int OPEN_PLACE_TRIES = 8;
  localparam int OPEN_RESET_OFFSETS = 14;
  localparam int OPEN_RELEASE_READS = 14;    // reads 0, 2, 4 and so on cycles after a core reset

  localparam int OPEN_READ = 0;
  localparam int OPEN_HELD = 1;    // gr_tready low
  localparam int OPEN_ABORT = 2;    // an abort write aimed at a decision cycle of the search follows the read
  localparam int OPEN_QUEUED = 3;    // the abort write is aimed into the search of a command queued behind

  typedef struct {
    int kind;
    int offset;    // R of the read, from E
    int target;    // aimed decision cycle, from E of the search that the write aims at
    int attempt;
  } open_step_t;

  function automatic open_step_t open_step(input int kind, input int offset, input int target);
    open_step_t step;
    step.kind = kind;
    step.offset = offset;
    step.target = target;
    step.attempt = 0;
    return step;
  endfunction

  // a placed STATUS read whose bit 4 the model could not predict is a failure
  task automatic expect_read_checked(input string what);
    if (!placed_status_known) fail($sformatf("%s: the read's decode cycle or the search's end is not known", what));
  endtask

  task automatic test_grind_open();
    open_step_t steps [$];
    open_step_t step;
    int record;
    int queued;
    int load_offset;
    int decode_offset;
    int decision_offset;
    int first_high;
    int last_high;
    int first_low_after;
    int draining;
    int held;
    int gap;
    int queue_gap;
    int queued_decision;
    int queued_read;
    int done_before;
    int first_record;
    int during_reset;
    int after_reset;
    int high_before_reset;
    int high_after_release;
    bit across;
    bit landed;
    bit aborts_landed [3];
    logic [1:0] first_status;
    logic [1:0] expected;
    logic [31:0] status;
    bit done;
    longint fall;
    longint rise;

    if (abort_record_count == 0) begin
      fail("abort vectors missing: run tests/cases/gen_bench_cases.py");
      return;
    end
    record = abort_command(ABORT_SWEEP_FOUND, 0);
    queued = abort_command(ABORT_LONG, 0);
    load_offset = RESULT_LATENCY + BATCH_CYCLES * int'(grind_batch(record));

    stage = "STATUS while idle";
    read_status(status);
    check32("STATUS while idle", status, 32'h0);

    // PLACED READS
    for (int offset = OPEN_SWEEP_FIRST; offset <= load_offset + OPEN_SWEEP_AFTER; offset++)
      steps.push_back(open_step(OPEN_READ, offset, 0));
    for (int offset = load_offset - 6; offset <= load_offset + 4; offset++) steps.push_back(open_step(OPEN_HELD, offset, 0));
    steps.push_back(open_step(OPEN_HELD, load_offset + OPEN_HELD_EDGES, 0));
    // only the first write acts: in the second the result loads at the end of the decision cycle and wins
    for (int target = load_offset - 2; target <= load_offset; target++)
      steps.push_back(open_step(OPEN_ABORT, target - OPEN_READ_TO_DECISION - DECODE_EDGES, target));
    steps.push_back(open_step(OPEN_QUEUED, load_offset + OPEN_QUEUE_EDGES + OPEN_QUEUED_DECISION - OPEN_READ_TO_DECISION -
                              DECODE_EDGES, OPEN_QUEUED_DECISION));

    first_high = -1;
    last_high = -1;
    first_low_after = -1;
    draining = 0;
    held = 0;
    gap = 0;
    queue_gap = 0;
    queued_decision = 0;
    queued_read = 0;
    foreach (aborts_landed[i]) aborts_landed[i] = 1'b0;
    while (steps.size() > 0) begin
      step = steps.pop_front();
      case (step.kind)
        OPEN_READ: stage = $sformatf("STATUS read %0d edges after E", step.offset);
        OPEN_HELD: stage = $sformatf("STATUS read %0d edges after E with gr_tready low", step.offset);
        OPEN_ABORT: stage = $sformatf("abort aimed at E + %0d after a STATUS read, attempt %0d", step.target, step.attempt);
        default: stage = $sformatf("abort of a queued command after a STATUS read, attempt %0d", step.attempt);
      endcase
      done_before = grinds_done;
      first_record = -1;
      first_status = '0;
      gr_ready_percent = step.kind == OPEN_HELD ? 0 : 100;
      fork
        begin
          send_with_access(record, step.offset, 1'b0, REG_STATUS, random32(), status,
                           step.kind == OPEN_QUEUED ? queued : -1, step.kind >= OPEN_ABORT);
          if (step.kind == OPEN_HELD && placed_decode >= placed_accept_edge + load_offset) begin
            if (gr_tvalid !== 1'b1) fail($sformatf("%s: no result held", stage));
            if (status[4:3] !== 2'b01) fail($sformatf("STATUS 0x%08h with a result held", status));
            held++;
          end
          gr_ready_percent = 100;
        end
        begin
          wait (grinds_done >= done_before + 1);
          first_record = last_record;
          first_status = last_status;
        end
      join
      expect_read_checked(stage);
      wait_result(done_before + (step.kind == OPEN_QUEUED ? 2 : 1));
      decode_offset = int'(placed_decode - placed_accept_edge);
      decision_offset = int'(placed_abort_edge + ABORT_EDGES - 1 - (step.kind == OPEN_QUEUED ? last_accept_edge
                                                                                            : placed_accept_edge));
      landed = 1'b1;
      case (step.kind)
        OPEN_READ: begin
          if (status[4] === 1'b1) begin
            if (first_high < 0) first_high = decode_offset;
            last_high = decode_offset;
          end else if (first_high >= 0 && first_low_after < 0) begin
            first_low_after = decode_offset;
          end
          if (decode_offset > load_offset && status[4:3] === 2'b01) draining++;
          expect_status(GRIND_FOUND, stage);
        end
        OPEN_HELD: expect_status(GRIND_FOUND, stage);
        OPEN_ABORT: begin
          expected = decision_offset < load_offset - 1 ? GRIND_ABORTED : GRIND_FOUND;
          expect_status(expected, stage);
          landed = decision_offset == step.target && status[4] === 1'b1;
          if (landed) begin
            aborts_landed[load_offset - step.target] = 1'b1;
            gap = int'(placed_abort_edge + ABORT_EDGES - 1 - placed_decode);
          end
        end
        default: begin
          if (first_record != record || first_status != GRIND_FOUND)
            fail($sformatf("%s: first result of command %0d status %0d, expected command %0d GRIND_FOUND", stage,
                           first_record, first_status, record));
          landed = status[4] === 1'b1 && last_record == queued && last_status == GRIND_ABORTED &&
                   last_nonce == grind_word(queued, 2);
          if (landed) begin
            queue_gap = int'(last_accept_edge - placed_accept_edge) - load_offset;
            queued_decision = decision_offset;
            queued_read = load_offset - decode_offset;
          end
        end
      endcase

      // a write that missed its cycle is aimed again, the read kept in the first search
      if (!landed && step.attempt + 1 < OPEN_PLACE_TRIES) begin
        step.attempt++;
        if (status[4] !== 1'b1) step.offset = step.offset - 8;
        else step.offset = step.offset + step.target - decision_offset;
        if (step.offset > load_offset - 1 - DECODE_EDGES) step.offset = load_offset - 1 - DECODE_EDGES;
        steps.push_front(step);
      end else if (!landed) begin
        fail($sformatf("%s: the write was never decided in the aimed cycle after a read of the open search", stage));
      end
      resume_search();
    end
    if (first_high != 1 || last_high != load_offset - 1 || first_low_after != load_offset)
      fail($sformatf("STATUS[4] read high from E + %0d to E + %0d and low again at E + %0d, expected E + 1 to E + %0d",
                     first_high, last_high, first_low_after, load_offset - 1));
    if (draining == 0) fail("no STATUS read fell while the chains drained");
    if (held == 0) fail("no STATUS read fell while a result was held");
    $display("STATUS[4] across a search: first read high with its decode cycle at E + %0d, last at E + %0d, load edge E + %0d, %0d reads while the chains drained and %0d with the result held",
             first_high, last_high, load_offset, draining, held);
    if (aborts_landed.and() == 1'b1)
      $display("abort after a read of the open search: decided at E + %0d it acted, at E + %0d and E + %0d the result loaded first; %0d edges from the read's decode cycle to the write's decision cycle",
               load_offset - 2, load_offset - 1, load_offset, gap);
    $display("abort of a queued command: decided at E + %0d of the queued search, whose E came %0d edges after the first one's load edge, after a read decoded %0d edges before that load edge",
             queued_decision, queue_gap, queued_read);

    // CORE RESETS
    // The reset falls in each cycle around a read while a search is open, so that the read sees the search
    // or waits through the reset and reads zero. Then a command and a read start after the release, the read
    // two cycles later each time.
    during_reset = 0;
    after_reset = 0;
    high_before_reset = 0;
    high_after_release = 0;
    for (int count = 0; count < OPEN_RESET_OFFSETS + OPEN_RELEASE_READS; count++) begin
      across = count < OPEN_RESET_OFFSETS;
      if (across) begin
        stage = $sformatf("STATUS read with a core reset %0d edges after the request", count);
        send(queued);
        wait_command_taken(200);
        wait_cycles(10);
      end else begin
        stage = $sformatf("STATUS read %0d cycles after a core reset", 2 * (count - OPEN_RESET_OFFSETS));
      end
      fork
        begin
          if (!across) begin
            wait (rst_n === 1'b0);
            wait (rst_n === 1'b1);
            send(queued);
            wait_cycles(2 * (count - OPEN_RESET_OFFSETS));
          end
          reg_access(1'b0, REG_STATUS, random32(), status, done, !across);
          if (!done) fail($sformatf("%s: no acknowledge", stage));
          else if (!check_status_open(status, stage)) fail($sformatf("%s: the read was not checked", stage));
          placed_decode = decode_edge(last_request_edge);
        end
        begin
          if (across) wait_request_offset(count, count % 2);
          core_reset_pulse();
        end
      join
      fall = core_reset_spans[$].fall;
      rise = core_reset_spans[$].rise;
      if (across) begin
        if (placed_decode > fall && placed_decode < rise && status[4] === 1'b1) during_reset++;
        if (placed_decode <= fall + RESET_ASSERT_EDGES && status[4] === 1'b1) high_before_reset++;
        if (placed_decode > rise) after_reset++;
        wait_cycles(40);
      end else begin
        if (status[4] === 1'b1) high_after_release++;
        wait_sent();
        expect_status(GRIND_FOUND, stage);
      end
    end
    if (during_reset == 0) fail("no read decoded during a core reset saw the search still open");
    if (high_before_reset == 0 || after_reset == 0)
      fail($sformatf("%0d reads saw the search before the reset cleared it and %0d waited through the reset",
                     high_before_reset, after_reset));
    if (high_after_release == 0) fail("no read after a core reset saw the next search open");

    stage = "counts after the search open reads";
    wait_cycles(100);
    check_counts("after the search open reads");
    $display("grind_open: %0d STATUS reads checked against the model, %0d of them open; around a core reset %0d decoded during it with the search open, %0d waited through it, %0d after the release saw the next search",
             open_reads_checked, open_reads_high, during_reset, after_reset, high_after_release);
  endtask
