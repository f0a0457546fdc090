// Unit testbench of the FRI final-layer engine, with a behavioural table and arbiter.
module fri_engine_tb;

  localparam realtime CLK_PERIOD_NS = 0.8;
  localparam int FINAL_LAYER_CYCLES = 3908;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_BEATS = 16384;
  localparam int TIMEOUT_CYCLES = 250000;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_FRAMES = 2;          // frames sent one at a time into an idle engine
  localparam int RANDOM_READY_FRAME = 11;  // from this output frame on, cf_tready is random
  localparam int STALL_FRAME = 16;         // from this output frame on, cf_tready has long stalls
  localparam int GRANT_HOLD_FRAME = 13;    // the transform of this frame waits for its grant
  localparam int GRANT_HOLD_CYCLES = 600;
  localparam int ABORT_BEAT = 100;         // beat of the second aborted frame at which reset asserts
  localparam int SLICE_HOLD_MIN = 5;       // cycles that beat 30 of a random-ready frame is held
  localparam int SLICE_HOLD_MAX = 9;

  // VECTORS
  logic [131:0] frame_beats [MAX_BEATS];
  logic [31:0]  frame_info [MAX_FRAMES];
  logic [127:0] expected [MAX_FRAMES * 32];
  logic [63:0]  table_words [256];
  int           frame_start [MAX_FRAMES];
  int           frame_count;

  // SEQUENCE
  // Every generated frame is sent once. Two more frames are then cut off by a core reset in the
  // middle of a transform and of a load, and the first frame is sent again into the idle engine.
  int in_order [MAX_FRAMES + 3];
  int out_order [MAX_FRAMES + 1];
  int in_total;
  int out_total;
  int abort_position;
  int repeat_position;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic [127:0] cw_tdata;
  logic         cw_tvalid;
  logic         cw_tready;
  logic         cw_tlast;
  logic [127:0] cf_tdata;
  logic         cf_tvalid;
  logic         cf_tready;
  logic         cf_tlast;
  logic         cf_tuser;
  logic         transform_request;
  logic         transform_grant;
  logic         table_read;
  logic [7:0]   table_address;
  logic [63:0]  table_data;
  logic         transform_running;
  logic [1:0]   pair_full;
  logic         frame_length_error;
  logic         frame_canonical_error;
  logic         frame_done;

  // TABLE
  logic         table_load;
  logic [7:0]   table_load_address;
  logic         table_enable;
  logic         hold_grant;

  // BENCH STATE
  int   cycle;
  int   errors;
  int   in_position;
  int   in_beat;
  int   out_position;
  int   out_beat;
  int   loaded_position;
  int   length_pulses;
  int   canonical_pulses;
  int   done_pulses;
  int   both_full_cycles;
  int   blocked_cycles;
  int   stalled_beats;
  int   hold_cycles;
  int   hold_count;
  int   reset_start;
  int   held_frames;         // frames whose TLAST went in and whose last beat has not come out
  int   release_edges;       // edges since both held frames became one, 0 when none
  int   release_checks;
  int   slice_hold_phase;
  int   slice_hold_left;
  logic slice_hold_full;
  int   slice_cases;
  int   finish_cycle;
  int   last_in_edge [MAX_FRAMES + 3];
  int   last_out_edge [MAX_FRAMES + 1];
  logic         cf_held;
  logic [129:0] cf_previous;
  logic         running_previous;
  logic         grant_previous;
  logic         accept_previous;
  logic         reset_previous;
  logic         request_dropped;     // the request fell since the last transform start
  logic         finished;

  // LOADER MODEL STATE
  // Each skid entry is {first beat of a frame, TLAST}. A pair is taken from the edge after the
  // loader takes its frame's first beat until the edge after its output's last beat is accepted.
  // It is whole from the edge after the loader takes the frame's TLAST beat.
  logic [1:0]   skid [$];
  logic [1:0]   pair_taken;
  logic [1:0]   pair_whole;
  logic         load_pair;
  logic         release_pair;
  logic         release_pending;     // the last output beat was accepted at the last edge
  logic         port_first;          // the next beat accepted on cw_ starts a frame
  logic         end_previous;        // the loader took a TLAST beat in the last cycle
  int           first_waits;         // cycles in which a first beat waited on its pair

  fri_engine dut (.*);

  // The loader model's state at a core reset: no beat waiting and both pairs free.
  function automatic void clear_loader_model();
    skid.delete();
    pair_taken = 2'b00;
    pair_whole = 2'b00;
    load_pair = 1'b0;
    release_pair = 1'b0;
    release_pending = 1'b0;
    port_first = 1'b1;
    end_previous = 1'b0;
  endfunction

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  // TABLE AND ARBITER
  // Grant follows the engine's request one cycle later unless the bench holds it off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transform_grant <= 1'b0;
    end else begin
      transform_grant <= transform_request & (transform_grant | ~hold_grant);
    end
  end

  assign table_enable = table_load | (transform_grant & table_read);

  sram_256x64 u_table (
    .clk(clk),
    .enable(table_enable),
    .write(table_load),
    .address(table_load ? table_load_address : table_address),
    .write_data(table_words[table_load_address]),
    .read_data(table_data)
  );

  task automatic fail(input string what);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  // FRAME INFORMATION
  function automatic logic info_pass(input int f);
    return frame_info[f][12];
  endfunction

  function automatic logic info_length(input int f);
    return frame_info[f][8];
  endfunction

  function automatic logic info_canonical(input int f);
    return frame_info[f][4];
  endfunction

  function automatic logic info_checked(input int f);
    return frame_info[f][0];
  endfunction

  function automatic int info_beats(input int f);
    return int'(frame_info[f][31:16]);
  endfunction

  // SETUP
  initial begin
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_info[f] = '0;
    end
    $readmemh("tests/cases/fri_table.hex", table_words);
    $readmemh("tests/cases/fri_frames.hex", frame_beats);
    $readmemh("tests/cases/fri_info.hex", frame_info);
    $readmemh("tests/cases/fri_expected.hex", expected);
    frame_count = 0;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      if (frame_info[f] !== '0 && frame_count == f) begin
        frame_start[f] = f == 0 ? 0 : frame_start[f - 1] + info_beats(f - 1);
        frame_count++;
      end
    end
    if (frame_count <= GRANT_HOLD_FRAME + 1) begin
      $fatal(1, "tests/cases/fri_info.hex holds %0d frames, too few", frame_count);
    end
    for (int f = 0; f < frame_count; f++) begin
      in_order[f] = f;
      out_order[f] = f;
    end
    abort_position = frame_count;
    repeat_position = frame_count + 2;
    in_order[frame_count] = frame_count - 2;
    in_order[frame_count + 1] = frame_count - 1;
    in_order[frame_count + 2] = 0;
    out_order[frame_count] = 0;
    in_total = frame_count + 3;
    out_total = frame_count + 1;
    $display("%0d frames", frame_count);
  end

  // STIMULUS AND CHECKS
  // One block samples every output before the edge and drives the inputs after it.
  always @(posedge clk) begin
    logic accept_in;
    logic accept_out;
    logic may_send;
    logic reset_now;
    logic take;
    logic [1:0] head;
    int   waiting;
    int   frame;
    int   out_frame;

    cycle++;
    accept_in = rst_n & cw_tvalid & cw_tready;
    accept_out = rst_n & cf_tvalid & cf_tready;

    // RESET AND TABLE LOAD
    reset_now = cycle < 8 || (reset_start > 0 && cycle < reset_start + RESET_CYCLES);
    rst_n <= ~reset_now;
    if (cycle >= 10 && cycle < 10 + 256) begin
      table_load <= 1'b1;
      table_load_address <= 8'(cycle - 10);
    end else begin
      table_load <= 1'b0;
    end

    // FIRST CYCLE AFTER A RESET
    if (rst_n && !reset_previous && (pair_full != 2'b00 || transform_running || cf_tvalid)) begin
      fail("engine not idle after reset");
    end
    reset_previous = rst_n;

    if (rst_n) begin
      // UNKNOWN CONTROLS
      if ($isunknown({cw_tready, cf_tvalid, cf_tlast, cf_tuser, transform_request, table_read,
                      transform_running, pair_full, frame_length_error, frame_canonical_error,
                      frame_done})) begin
        fail("unknown control output");
      end
      if (table_read && $isunknown(table_address)) begin
        fail("unknown table address");
      end

      // OWNERSHIP
      if (table_read && !transform_grant) begin
        fail("table read without grant");
      end
      if (transform_running && !running_previous && !grant_previous) begin
        fail("transform started without grant");
      end
      if (hold_grant && transform_running && !running_previous) begin
        fail("transform started while the grant was held off");
      end
      if (table_read && !transform_request) begin
        fail("table read after the request dropped");
      end
      if (transform_running && !running_previous) begin
        if (!request_dropped) begin
          fail("transform started without a new request");
        end
        request_dropped = 1'b0;
      end else if (!transform_request) begin
        request_dropped = 1'b1;
      end

      // PAIR STATUS
      if (pair_full !== pair_taken) begin
        fail($sformatf("pair_full %b, expected %b from the beats that the loader took", pair_full,
                       pair_taken));
      end

      // INPUT FLOW CONTROL
      if (pair_whole == 2'b11) begin
        both_full_cycles++;
        if (cw_tready) begin
          fail("cw_tready high while both pairs hold whole frames");
        end
        if (cw_tvalid) begin
          blocked_cycles++;
        end
      end

      // Counted at the ports, so that a pair that the engine frees too early is seen.
      if (held_frames >= 2 && cw_tready) begin
        fail("cw_tready high while two frames are held");
      end
      if (release_edges == 1 && cw_tready) begin
        fail("cw_tready high in the cycle that frees the pair");
      end
      if (release_edges == 2) begin
        if (!cw_tready) begin
          fail("cw_tready low after the pair was freed");
        end
        release_checks++;
      end

      // OUTPUT STABILITY
      if (cf_held && (!cf_tvalid || {cf_tdata, cf_tlast, cf_tuser} !== cf_previous)) begin
        fail("output beat changed before it was accepted");
      end
      cf_held = cf_tvalid & ~cf_tready;
      cf_previous = {cf_tdata, cf_tlast, cf_tuser};
      if (cf_tvalid && !cf_tready) begin
        stalled_beats++;
      end

      // ERROR AND DONE PULSES
      // The pulses come in the cycle after the loader takes the frame's TLAST beat.
      length_pulses += int'(frame_length_error);
      canonical_pulses += int'(frame_canonical_error);
      done_pulses += int'(frame_done);
      if (end_previous) begin
        frame = in_order[loaded_position];
        if (frame_length_error !== info_length(frame) || frame_canonical_error !== info_canonical(frame)) begin
          fail($sformatf("frame %0d error pulses %b/%b, expected %b/%b", frame, frame_length_error,
                         frame_canonical_error, info_length(frame), info_canonical(frame)));
        end
        loaded_position++;
      end else if (frame_length_error || frame_canonical_error) begin
        fail("error pulse without a TLAST beat taken in the cycle before");
      end
      if (frame_done !== accept_previous) begin
        fail("frame_done is not the cycle after the last output beat");
      end
      accept_previous = accept_out & cf_tlast;

      // LOADER MODEL
      // The state after this edge. A beat accepted on cw_ is taken in a later cycle, when it is at
      // the head of the skid buffer and the load pair holds no whole frame. Only a first beat can
      // wait on the pair, because the pair stays free while its own frame loads.
      waiting = skid.size();
      take = waiting > 0 && !pair_whole[load_pair];
      if (waiting > 0 && !take) begin
        first_waits++;
      end
      end_previous = 1'b0;
      if (take) begin
        head = skid.pop_front();
        if (head[1]) begin
          pair_taken[load_pair] = 1'b1;
        end
        if (head[0]) begin
          pair_whole[load_pair] = 1'b1;
          load_pair = ~load_pair;
          end_previous = 1'b1;
        end
      end
      if (release_pending) begin
        pair_taken[release_pair] = 1'b0;
        pair_whole[release_pair] = 1'b0;
        release_pair = ~release_pair;
      end
      release_pending = accept_out & cf_tlast;
      if (accept_in) begin
        if (waiting == 2) begin
          fail("cw_ accepted a beat with two beats waiting in the skid buffer");
        end
        skid.push_back({port_first, cw_tlast});
        port_first = cw_tlast;
      end
    end else begin
      cf_held = 1'b0;
      accept_previous = 1'b0;
      request_dropped = 1'b1;
      held_frames = 0;
      release_edges = 0;
      slice_hold_phase = 0;
      clear_loader_model();
    end
    running_previous = transform_running;
    grant_previous = transform_grant;

    // INPUT STREAM
    if (accept_in) begin
      if (cw_tlast) begin
        last_in_edge[in_position] = cycle;
        in_position++;
        in_beat = 0;
      end else begin
        in_beat++;
      end
    end

    // CORE RESET IN MID-TRAFFIC
    if (reset_start == 0 && in_position == abort_position + 1 && in_beat == ABORT_BEAT) begin
      if (!transform_running) begin
        fail("the reset does not meet a running transform");
      end
      reset_start = cycle;
      in_position = repeat_position;
      in_beat = 0;
      loaded_position = repeat_position;
    end
    if (reset_start > 0 && cycle < reset_start + RESET_CYCLES) begin
      reset_now = 1'b1;
      rst_n <= 1'b0;
    end

    // OUTPUT STREAM
    if (accept_out) begin
      if (out_position >= out_total) begin
        fail("output frame without an input frame");
      end else begin
        out_frame = out_order[out_position];
        if (cf_tuser !== info_pass(out_frame)) begin
          fail($sformatf("frame %0d pass flag %b, expected %b", out_frame, cf_tuser, info_pass(out_frame)));
        end
        if (cf_tlast !== (out_beat == 31)) begin
          fail($sformatf("frame %0d beat %0d tlast %b", out_frame, out_beat, cf_tlast));
        end
        if (info_checked(out_frame) && cf_tdata !== expected[out_frame * 32 + out_beat]) begin
          fail($sformatf("frame %0d coefficient %0d is %h, expected %h", out_frame, out_beat, cf_tdata,
                         expected[out_frame * 32 + out_beat]));
        end
      end
      if (out_beat == 31) begin
        last_out_edge[out_position] = cycle;
        out_position++;
        out_beat = 0;
      end else begin
        out_beat++;
      end
    end

    // HELD FRAMES
    if (release_edges > 0) begin
      release_edges = release_edges == 2 ? 0 : release_edges + 1;
    end
    if (accept_out && cf_tlast && !(accept_in && cw_tlast)) begin
      if (held_frames == 2) begin
        release_edges = 1;
      end
      held_frames--;
    end else if (accept_in && cw_tlast && !(accept_out && cf_tlast)) begin
      held_frames++;
    end

    // NEXT INPUT BEAT
    // The first frames, the first aborted frame and the repeated frame start only when every
    // earlier output frame has left, so the engine is idle.
    may_send = !reset_now && cycle > 300 && in_position < in_total && !(reset_start > 0 && in_position < repeat_position);
    if (in_beat == 0 && (in_position <= IDLE_FRAMES || in_position == abort_position || in_position == repeat_position)) begin
      may_send = may_send && out_position == (in_position > abort_position ? abort_position : in_position)
                 && !(accept_in && cw_tlast);
    end
    if (may_send && (in_position <= IDLE_FRAMES || in_position >= abort_position || $urandom_range(7) != 0)) begin
      frame = in_order[in_position];
      cw_tvalid <= 1'b1;
      cw_tdata <= frame_beats[frame_start[frame] + in_beat][127:0];
      cw_tlast <= frame_beats[frame_start[frame] + in_beat][128];
    end else begin
      cw_tvalid <= 1'b0;
      cw_tdata <= 'x;
      cw_tlast <= 1'bx;
    end

    // LAST BEAT HELD IN THE SLICE
    // Beat 30 of a random-ready frame is held with cf_tready low, so the last beat enters the
    // output slice and waits there. It must follow beat 30 in the next cycle.
    if (slice_hold_phase == 3 && accept_out) begin
      slice_hold_phase = 4;
    end else if (slice_hold_phase == 4) begin
      if (!(cf_tvalid && cf_tlast)) begin
        fail("beat 31 did not wait in the output slice");
      end else if (slice_hold_full) begin
        slice_cases++;
      end
      slice_hold_phase = 5;
    end
    if (slice_hold_phase == 5 && out_beat == 0) begin
      slice_hold_phase = 0;
    end
    if (slice_hold_phase == 0 && out_beat == 30 && out_position >= RANDOM_READY_FRAME && out_position < STALL_FRAME) begin
      slice_hold_phase = 1;
      slice_hold_left = $urandom_range(SLICE_HOLD_MAX, SLICE_HOLD_MIN);
    end else if (slice_hold_phase == 1 && cf_tvalid) begin
      slice_hold_phase = 2;
    end
    if (slice_hold_phase == 2) begin
      slice_hold_left--;
      if (slice_hold_left == 0) begin
        slice_hold_full = held_frames == 2 && cw_tvalid;
        slice_hold_phase = 3;
      end
    end

    // OUTPUT READY
    if (reset_now) begin
      cf_tready <= 1'b0;
    end else if (slice_hold_phase == 1 || slice_hold_phase == 2) begin
      cf_tready <= 1'b0;
    end else if (slice_hold_phase == 3) begin
      cf_tready <= 1'b1;
    end else if (out_position >= STALL_FRAME && out_position < frame_count) begin
      cf_tready <= ($urandom_range(99) < 3) ? ~cf_tready : cf_tready;
    end else if (out_position >= RANDOM_READY_FRAME && out_position < frame_count) begin
      cf_tready <= $urandom_range(1) == 1;
    end else begin
      cf_tready <= 1'b1;
    end

    // GRANT HOLD
    // The hold is set while a transform runs, so the next pair's request finds the grant low.
    if (!hold_grant && hold_count == 0 && in_position > GRANT_HOLD_FRAME && transform_running) begin
      hold_grant <= 1'b1;
      hold_count = 1;
    end else if (hold_grant && transform_request && !transform_running) begin
      hold_cycles++;
      if (hold_cycles == GRANT_HOLD_CYCLES) begin
        hold_grant <= 1'b0;
      end
    end else if (hold_grant && hold_cycles > 0) begin
      fail("transform request dropped while waiting for the grant");
    end

    // END
    if (!finished && out_position == out_total) begin
      finished = 1'b1;
      finish_cycle = cycle + 8;
    end
    if (finished && cycle == finish_cycle) begin
      finish_run();
    end
    if (cycle == TIMEOUT_CYCLES) begin
      fail($sformatf("timeout with %0d of %0d frames in and %0d of %0d out", in_position, in_total,
                     out_position, out_total));
      finish_run();
    end
  end

  task automatic finish_run();
    int count;

    for (int position = 0; position < out_total; position++) begin
      if (position < IDLE_FRAMES || position == abort_position) begin
        count = last_out_edge[position] - last_in_edge[position == abort_position ? repeat_position : position];
        $display("FIGURE fri_final_layer_cycles %0d (output frame %0d)", count, position);
        if (count != FINAL_LAYER_CYCLES) begin
          fail($sformatf("final layer of output frame %0d took %0d cycles, expected %0d", position, count,
                         FINAL_LAYER_CYCLES));
        end
      end
    end
    if (done_pulses != out_total) begin
      fail($sformatf("%0d frame_done pulses for %0d output frames", done_pulses, out_total));
    end
    if (loaded_position != in_total) begin
      fail($sformatf("%0d frames loaded of %0d", loaded_position, in_total));
    end
    if (both_full_cycles == 0 || blocked_cycles == 0) begin
      fail("both pairs never held whole frames with input waiting");
    end
    if (stalled_beats == 0) begin
      fail("cf_tready never held an output beat");
    end
    if (hold_count == 0) begin
      fail("the grant was never held off");
    end
    if (reset_start == 0) begin
      fail("the reset in mid-traffic never happened");
    end
    if (release_checks == 0) begin
      fail("a pair was never freed with the next frame waiting");
    end
    if (slice_cases == 0) begin
      fail("the last beat never waited in the output slice with both pairs taken");
    end
    $display("%0d output frames, %0d length and %0d limb error pulses, %0d cycles with both pairs full",
             out_position, length_pulses, canonical_pulses, both_full_cycles);
    $display("%0d cycles in which a first beat waited on its pair", first_waits);
    $display("%0d stalled output beats, grant held off %0d cycles, reset at cycle %0d", stalled_beats,
             hold_cycles, reset_start);
    $display("%0d last beats held in the slice with both pairs taken, %0d pair releases timed", slice_cases,
             release_checks);
    if (errors == 0) begin
      $display("PASS fri_engine_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL fri_engine_tb: %0d errors", errors);
    end
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    in_position = 0;
    in_beat = 0;
    out_position = 0;
    out_beat = 0;
    loaded_position = 0;
    length_pulses = 0;
    canonical_pulses = 0;
    done_pulses = 0;
    both_full_cycles = 0;
    blocked_cycles = 0;
    stalled_beats = 0;
    hold_cycles = 0;
    hold_count = 0;
    reset_start = 0;
    held_frames = 0;
    release_edges = 0;
    release_checks = 0;
    slice_hold_phase = 0;
    slice_hold_left = 0;
    slice_hold_full = 1'b0;
    slice_cases = 0;
    finish_cycle = 0;
    clear_loader_model();
    first_waits = 0;
    cf_held = 1'b0;
    running_previous = 1'b0;
    grant_previous = 1'b0;
    accept_previous = 1'b0;
    reset_previous = 1'b0;
    request_dropped = 1'b1;
    finished = 1'b0;
    rst_n = 1'b0;
    cw_tvalid = 1'b0;
    cw_tdata = '0;
    cw_tlast = 1'b0;
    cf_tready = 1'b1;
    table_load = 1'b0;
    table_load_address = '0;
    hold_grant = 1'b0;
  end

endmodule
