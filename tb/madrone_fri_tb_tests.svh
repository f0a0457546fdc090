  // HELPERS
  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
    if (status[31:4] != '0) fail($sformatf("STATUS 0x%08h has bits above 3 set", status));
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
    if (status[3:0] !== 4'b1000) fail($sformatf("STATUS 0x%08h during a search, expected 0x8", status));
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
    unmapped = '{12'h005, 12'h006, 12'h007, 12'h008, 12'h00F, 12'h010, 12'h080, 12'h100, 12'h1FF, 12'h400,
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
    $display("random: %0d frames, %0d results, %0d core resets, %0d register resets", frames_seen, grinds_seen,
             core_resets, reg_resets);
  endtask
