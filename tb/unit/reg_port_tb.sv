// Unit testbench of the register port across both clocks, with the table and a stand-in for the transform.
module reg_port_tb;
  timeunit 1ps;
  timeprecision 100fs;

  import madrone_pkg::*;

  localparam realtime CLK_PERIOD = 800.0;
  localparam realtime REG_CLK_PERIOD = 5000.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int TIMEOUT_CYCLES = 2000;   // reg_clk cycles for one access
  localparam logic [11:0] TABLE_BASE = 12'h200;
  localparam logic [11:0] REG_GRIND_ABORT = 12'h005;

  // CLOCKS AND RESET PINS
  logic clk = 1'b0;
  logic clk_running = 1'b1;
  logic reg_clk = 1'b0;
  logic rst_pin_n;
  logic reg_rst_n;
  logic test_mode = 1'b0;
  logic core_rst_async_n;
  logic core_rst_n;
  realtime reg_clk_phase;

  // REGISTER PORT
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // CROSSING
  logic request_level;
  logic request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic acknowledge_level;
  logic [31:0] acknowledge_rdata;

  // STATUS
  logic transform_running;
  logic [1:0] pair_full;
  logic grind_busy;
  logic grind_open;
  logic frame_length_error;
  logic frame_canonical_error;
  logic grind_bad_command;
  logic frame_done;
  logic grind_done;
  logic collide_clear;   // raise grind_bad_command in the cycle that performs a register write
  logic grind_abort;

  // TABLE
  logic access_request;
  logic access_write;
  logic [8:0] access_index;
  logic [31:0] access_wdata;
  logic access_grant;
  logic access_done;
  logic [31:0] access_rdata;
  logic table_access_waiting;
  logic transform_request;
  logic transform_grant;
  logic table_read;
  logic [7:0] table_address;
  logic [63:0] table_data;

  // SCOREBOARD
  logic [63:0] table_model [256];
  logic [1:0] table_known [256];
  int checks;
  int failures;
  int captures;
  int table_requests;
  int table_writes;
  int collisions;
  bit x_check_enabled;
  logic [31:0] read_word;

  // DESIGN
  reset_sync u_core_reset (
    .clk(clk),
    .rst_pin_n(rst_pin_n),
    .test_mode(test_mode),
    .rst_async_n(core_rst_async_n),
    .rst_sync_n(core_rst_n),
    .rst_early_n()
  );

  reg_front u_front (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request_level(request_level),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .acknowledge_level(acknowledge_level),
    .acknowledge_rdata(acknowledge_rdata)
  );

  reg_core u_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .request_level(request_level),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .acknowledge_level(acknowledge_level),
    .acknowledge_rdata(acknowledge_rdata),
    .transform_running(transform_running),
    .pair_full(pair_full),
    .grind_busy(grind_busy),
    .grind_open(grind_open),
    .frame_length_error(frame_length_error),
    .frame_canonical_error(frame_canonical_error),
    .grind_bad_command(grind_bad_command | (collide_clear & u_core.register_write)),
    .frame_done(frame_done),
    .grind_done(grind_done),
    .grind_abort(grind_abort),
    .access_request(access_request),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_grant(access_grant),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .table_access_waiting(table_access_waiting)
  );

  fri_table u_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .transform_request(transform_request),
    .transform_grant(transform_grant),
    .table_read(table_read),
    .table_address(table_address),
    .table_data(table_data),
    .access_request(access_request),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .table_access_waiting(table_access_waiting),
    .access_grant(access_grant),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  // CLOCK GENERATION
  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = clk_running ? ~clk : 1'b0;
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    reg_clk_phase = real'($urandom_range(49999, 0)) / 10.0;
    #(reg_clk_phase);
    forever begin
      #(REG_CLK_PERIOD / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // CHECK HELPERS
  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $error("%0t: %s", $realtime, message);
    end
  endtask

  function automatic logic [31:0] table_half(input logic [8:0] index);
    return index[0] ? table_model[index[8:1]][63:32] : table_model[index[8:1]][31:0];
  endfunction

  // MONITORS IN THE CORE DOMAIN
  // Monitors sample in the middle of the cycle, away from the edges that the design and the
  // stimulus share.
  logic last_acknowledge;
  logic last_request_sync;

  always @(negedge clk) begin
    if (u_core.capture === 1'b1) begin
      captures++;
    end
    if (access_request === 1'b1) begin
      table_requests++;
    end
    if (u_table.sram_write === 1'b1) begin
      table_writes++;
    end

    // exclusive ownership of the table
    if (transform_grant === 1'b1) begin
      check(access_request === 1'b0 && u_table.merge_q === 1'b0, "register access on the table during a transform");
    end

    // an acknowledge falls only after the synchronized request fell
    if (x_check_enabled && last_acknowledge === 1'b1 && acknowledge_level === 1'b0) begin
      check(last_request_sync === 1'b0, "core acknowledge cut short");
    end
    last_acknowledge = acknowledge_level;
    last_request_sync = u_core.request_sync;

    if (x_check_enabled) begin
      check(!$isunknown({acknowledge_level, request_level, access_request, access_done, access_grant, transform_grant, table_access_waiting, grind_abort}), "unknown control in the core domain");
    end
  end

  // grind abort pulses
  int abort_pulses;
  logic last_grind_abort = 1'b0;

  always @(negedge clk) begin
    if (grind_abort === 1'b1) begin
      abort_pulses++;
      check(last_grind_abort !== 1'b1, "grind_abort high for more than one cycle");
    end
    last_grind_abort = grind_abort;
  end

  // no access is taken while the core is in reset
  always @(negedge clk) begin
    if (core_rst_n === 1'b0) begin
      check(u_core.capture !== 1'b1 && u_core.table_accept !== 1'b1, "access taken during a core reset");
    end
  end

  // a request held through a core reset is taken in the first cycle after it
  logic last_core_rst_n = 1'b0;
  int first_cycle_accepts;

  always @(negedge clk) begin
    if (last_core_rst_n === 1'b0 && core_rst_n === 1'b1 && u_core.request_sync === 1'b1 && u_core.state == 3'd0) begin
      check(u_core.capture === 1'b1, "held request not taken in the first cycle after a core reset");
      first_cycle_accepts++;
    end
    last_core_rst_n = core_rst_n;
  end

  // cycle marks for the arbitration
  int core_cycle = 0;
  int last_done_cycle = 0;
  int last_grant_rise_cycle = 0;
  logic last_transform_grant = 1'b0;

  always @(negedge clk) begin
    core_cycle++;
    if (access_done === 1'b1) begin
      last_done_cycle = core_cycle;
    end
    if (last_transform_grant === 1'b0 && transform_grant === 1'b1) begin
      last_grant_rise_cycle = core_cycle;
    end
    last_transform_grant = transform_grant;
  end

  // table wins a tie with a transform start
  logic tie_pending = 1'b0;

  always @(negedge clk) begin
    if (tie_pending) begin
      check(access_request === 1'b1 && transform_grant === 1'b0, "transform start beat a waiting table access");
    end
    tie_pending = (u_table.table_idle === 1'b1) && (transform_request === 1'b1) && (table_access_waiting === 1'b1);
    if (tie_pending) begin
      collisions++;
    end
  end

  // MONITORS IN THE REGISTER DOMAIN
  logic last_reg_ack = 1'b0;
  logic last_reg_req = 1'b0;

  always @(negedge reg_clk) begin
    if (x_check_enabled) begin
      check(!$isunknown({reg_ack, request_level}), "unknown control in the register domain");
    end
    if (last_reg_ack === 1'b0 && reg_ack === 1'b1) begin
      check(last_reg_req === 1'b1, "reg_ack rose without a request");
    end
    last_reg_ack = reg_ack;
    last_reg_req = reg_req;
  end

  // REQUEST GATE INPUTS
  // request_level is request_q AND rst_sync_n. If the two move in opposite directions at one
  // reg_clk edge, the gate can put a runt pulse on the core's synchronizer, which zero-delay
  // simulation never shows at the ports, so the front's own signals are checked here.
  logic last_request_q;
  logic last_rst_sync_n;
  logic last_capture_open;   // reg_req would be taken, the reset aside
  int pending_at_reset_edge;

  always @(negedge reg_clk) begin
    if (last_rst_sync_n === 1'b1 && u_front.rst_sync_n === 1'b0) begin
      check(last_request_q === 1'b1 || u_front.request_q !== 1'b1, "request_q rose at the reg_clk edge at which rst_sync_n fell, expected no request taken once a register reset has begun");
      if (last_capture_open === 1'b1) begin
        pending_at_reset_edge++;
      end
    end
    if (last_rst_sync_n === 1'b0 && u_front.rst_sync_n === 1'b1) begin
      check(last_request_q === 1'b0 && u_front.request_q === 1'b0, "request_q high at the reg_clk edge at which rst_sync_n rose, expected low");
    end
    last_request_q = u_front.request_q;
    last_rst_sync_n = u_front.rst_sync_n;
    last_capture_open = reg_req === 1'b1 && u_front.request_q === 1'b0 && u_front.acknowledge_q === 1'b0 && u_front.acknowledge_sync === 1'b0;
  end

  always @(negedge reg_rst_n) begin
    #1;
    check(reg_ack === 1'b0, "reg_ack still high after reg_rst_n fell");
  end

  always @(negedge reg_clk) begin
    #1;
    if (reg_rst_n === 1'b0) begin
      check(reg_ack === 1'b0, "reg_ack high while reg_rst_n is low");
    end
  end

  // STIMULUS STEPS
  // Stimulus changes 1 ps after an edge, so that no simulator can order it against the design.
  task automatic next_clk();
    @(posedge clk);
    #1;
  endtask

  task automatic next_reg_clk();
    @(posedge reg_clk);
    #1;
  endtask

  // counts of frame_done pulses at the handshake edges
  int frames_issued;
  int counter_at_request;
  int counter_at_acknowledge;

  always @(posedge reg_req) begin
    counter_at_request = frames_issued;
  end

  always @(posedge reg_ack) begin
    counter_at_acknowledge = frames_issued;
  end

  // REGISTER MASTER
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    next_reg_clk();
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      next_reg_clk();
      waited++;
    end while (reg_ack !== 1'b1 && waited < TIMEOUT_CYCLES);
    check(reg_ack === 1'b1, $sformatf("no acknowledge for address 0x%03h", address));
    rdata = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      next_reg_clk();
      waited++;
    end while (reg_ack !== 1'b0 && waited < TIMEOUT_CYCLES);
    check(reg_ack === 1'b0, "acknowledge never fell");
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] ignored;
    reg_access(1'b1, address, wdata, ignored);
    check(ignored === 32'd0, "write returned nonzero data");
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_access(1'b0, address, 32'd0, value);
    check(value === expected, $sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  task automatic table_write(input logic [8:0] index, input logic [31:0] value);
    reg_write(TABLE_BASE | {3'd0, index}, value);
    if (index[0]) begin
      table_model[index[8:1]][63:32] = value;
    end else begin
      table_model[index[8:1]][31:0] = value;
    end
    table_known[index[8:1]][index[0]] = 1'b1;
  endtask

  task automatic table_expect(input logic [8:0] index);
    reg_expect(TABLE_BASE | {3'd0, index}, table_half(index));
  endtask

  function automatic logic [8:0] known_index();
    int word;
    do begin
      word = $urandom_range(255, 0);
    end while (table_known[word] != 2'b11);
    return {word[7:0], 1'($urandom_range(1, 0))};
  endfunction

  task automatic expect_all_known_halves();
    for (int word = 0; word < 256; word++) begin
      for (int half = 0; half < 2; half++) begin
        if (table_known[word][half]) begin
          table_expect({word[7:0], half[0]});
        end
      end
    end
  endtask

  // TRANSFORM STAND-IN
  task automatic transform_acquire();
    next_clk();
    transform_request <= 1'b1;
    do begin
      next_clk();
    end while (transform_grant !== 1'b1);
  endtask

  task automatic transform_release();
    table_read <= 1'b0;
    transform_request <= 1'b0;
    next_clk();
  endtask

  task automatic transform_busy(input int cycles);
    repeat (cycles) begin
      table_read <= 1'($urandom_range(1, 0));
      table_address <= 8'($urandom_range(255, 0));
      next_clk();
    end
  endtask

  // the engine's own view of whole words
  task automatic transform_expect_words();
    transform_acquire();
    for (int word = 0; word < 256; word++) begin
      if (table_known[word] == 2'b11) begin
        table_read <= 1'b1;
        table_address <= 8'(word);
        next_clk();
        check(table_data === table_model[word], $sformatf("engine read of word %0d gave 0x%016h, expected 0x%016h", word, table_data, table_model[word]));
      end
    end
    transform_release();
  endtask

  // RESETS
  task automatic pulse_core_reset();
    rst_pin_n = 1'b0;
    #(CORE_RESET_CYCLES * CLK_PERIOD);
    rst_pin_n = 1'b1;
  endtask

  // The master shares reg_rst_n, so it drops its request with the pin.
  task automatic pulse_reg_reset();
    reg_rst_n = 1'b0;
    reg_req <= 1'b0;
    #(REG_RESET_CYCLES * REG_CLK_PERIOD);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_core_reset_released();
    do begin
      next_clk();
    end while (core_rst_n !== 1'b1);
  endtask

  task automatic idle_status();
    transform_running = 1'b0;
    pair_full = 2'b00;
    grind_busy = 1'b0;
    grind_open = 1'b0;
    frame_length_error = 1'b0;
    frame_canonical_error = 1'b0;
    grind_bad_command = 1'b0;
    frame_done = 1'b0;
    grind_done = 1'b0;
  endtask

  // TESTS
  task automatic test_registers();

    reg_expect(REG_ID, BLOCK_ID);

    for (int pattern = 0; pattern < 32; pattern++) begin
      transform_running = pattern[0];
      pair_full = pattern[2:1];
      grind_busy = pattern[3];
      grind_open = pattern[4];
      reg_expect(REG_STATUS, 32'(pattern));
    end
    idle_status();

    // read-only and unmapped writes are ignored
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_FRAMES, 32'hFFFF_FFFF);
    reg_write(REG_GRINDS, 32'hFFFF_FFFF);
    reg_write(12'h1FF, 32'hFFFF_FFFF);
    reg_write(12'h400, 32'hFFFF_FFFF);
    reg_write(12'hFFF, 32'hFFFF_FFFF);
    reg_expect(REG_ID, BLOCK_ID);
    reg_expect(REG_FRAMES, 32'd0);
    reg_expect(REG_GRINDS, 32'd0);
    reg_expect(12'h005, 32'd0);
    reg_expect(12'h1FF, 32'd0);
    reg_expect(12'h400, 32'd0);
    reg_expect(12'hC00, 32'd0);
    reg_expect(12'hFFF, 32'd0);
    check(abort_pulses == 0, "grind_abort pulsed for a write to another address");

    // GRIND_ABORT: a write with bit 0 set gives one pulse, and reads return zero
    reg_write(REG_GRIND_ABORT, 32'hFFFF_FFFE);
    reg_write(12'h405, 32'h1);
    reg_write(12'h805, 32'h1);
    reg_write(12'h015, 32'h1);
    check(abort_pulses == 0, "grind_abort pulsed for a write with bit 0 clear or to an alias");
    reg_write(REG_GRIND_ABORT, 32'hFFFF_FFFF);
    check(abort_pulses == 1, $sformatf("%0d grind_abort pulses after one write of all ones", abort_pulses));
    reg_write(REG_GRIND_ABORT, 32'h1);
    check(abort_pulses == 2, $sformatf("%0d grind_abort pulses after a second write", abort_pulses));
    reg_expect(REG_GRIND_ABORT, 32'd0);
    check(abort_pulses == 2, "grind_abort pulsed for a read");

    // sticky errors, write 1 to clear
    reg_expect(REG_ERROR, 32'd0);
    next_clk();
    frame_length_error <= 1'b1;
    next_clk();
    frame_length_error <= 1'b0;
    reg_expect(REG_ERROR, 32'd1);
    next_clk();
    frame_canonical_error <= 1'b1;
    grind_bad_command <= 1'b1;
    next_clk();
    frame_canonical_error <= 1'b0;
    grind_bad_command <= 1'b0;
    reg_expect(REG_ERROR, 32'd7);
    reg_write(REG_ERROR, 32'hFFFF_FFFA);
    reg_expect(REG_ERROR, 32'd5);
    reg_write(REG_ERROR, 32'd1);
    reg_expect(REG_ERROR, 32'd4);

    // a new error wins over a clear in the same cycle
    collide_clear = 1'b1;
    reg_write(REG_ERROR, 32'd4);
    collide_clear = 1'b0;
    reg_expect(REG_ERROR, 32'd4);
    reg_write(REG_ERROR, 32'd4);
    reg_expect(REG_ERROR, 32'd0);

    // counters
    next_clk();
    repeat (5) begin
      frame_done <= 1'b1;
      grind_done <= 1'b0;
      next_clk();
      frame_done <= 1'b0;
      grind_done <= 1'b1;
      next_clk();
    end
    grind_done <= 1'b0;
    repeat (3) begin
      grind_done <= 1'b1;
      next_clk();
    end
    grind_done <= 1'b0;
    reg_expect(REG_FRAMES, 32'd5);
    reg_expect(REG_GRINDS, 32'd8);

    // wrap at 16 bits
    next_clk();
    frame_done <= 1'b1;
    repeat (65535) begin
      next_clk();
    end
    frame_done <= 1'b0;
    reg_expect(REG_FRAMES, 32'd4);

    // a counter read while it counts lies between its values at reg_req and at reg_ack
    frames_issued = 4;
    fork
      begin
        repeat (6000) begin
          frame_done <= 1'($urandom_range(1, 0));
          next_clk();
          frames_issued += frame_done;
        end
        frame_done <= 1'b0;
      end
      begin
        repeat (10) begin
          reg_access(1'b0, REG_FRAMES, 32'd0, read_word);
          check(read_word >= counter_at_request && read_word <= counter_at_acknowledge, $sformatf("FRAMES read %0d outside %0d to %0d", read_word, counter_at_request, counter_at_acknowledge));
        end
      end
    join

    // a core reset clears them all
    next_clk();
    frame_length_error <= 1'b1;
    next_clk();
    frame_length_error <= 1'b0;
    reg_expect(REG_ERROR, 32'd1);
    pulse_core_reset();
    wait_core_reset_released();
    reg_expect(REG_ERROR, 32'd0);
    reg_expect(REG_FRAMES, 32'd0);
    reg_expect(REG_GRINDS, 32'd0);
    reg_expect(REG_ID, BLOCK_ID);
  endtask

  task automatic test_table();
    logic [8:0] index;

    // both halves of a spread of words
    for (int word = 0; word < 256; word += 17) begin
      table_write({word[7:0], 1'b0}, $urandom());
      table_write({word[7:0], 1'b1}, $urandom());
    end
    table_write(9'h1FE, 32'h1234_5678);
    table_write(9'h1FF, 32'h9ABC_DEF0);
    expect_all_known_halves();

    // one half alone leaves the other as it was
    table_write({8'd34, 1'b1}, 32'hCAFE_0001);
    table_expect({8'd34, 1'b0});
    table_expect({8'd34, 1'b1});
    table_write({8'd51, 1'b0}, 32'h0BAD_F00D);
    table_expect({8'd51, 1'b1});
    table_expect({8'd51, 1'b0});

    // a core reset between two half-writes keeps the table
    table_write({8'd68, 1'b0}, 32'h1111_2222);
    pulse_core_reset();
    wait_core_reset_released();
    table_write({8'd68, 1'b1}, 32'h3333_4444);
    transform_expect_words();
    expect_all_known_halves();

    // random single halves
    repeat (40) begin
      index = 9'($urandom_range(511, 0));
      table_write(index, $urandom());
      if ($urandom_range(1, 0) == 1) begin
        table_expect(index);
      end
    end
    transform_expect_words();
  endtask

  task automatic test_table_during_transform();
    int collisions_before;
    int requests_before;

    collisions_before = collisions;
    requests_before = table_requests;
    transform_acquire();
    fork
      begin
        transform_busy(600);
        // end the transform and ask for the next one at once
        table_read <= 1'b0;
        transform_request <= 1'b0;
        next_clk();
        transform_request <= 1'b1;
        do begin
          next_clk();
        end while (transform_grant !== 1'b1);
        transform_busy(20);
        transform_release();
      end
      begin
        repeat (40) begin
          next_clk();
        end
        table_write({8'd85, 1'b1}, 32'h5555_AAAA);
      end
    join
    check(collisions > collisions_before, "no tie of a table access and a transform start was seen");
    check(last_grant_rise_cycle > last_done_cycle && last_grant_rise_cycle <= last_done_cycle + 2, $sformatf("transform granted %0d cycles after the table access", last_grant_rise_cycle - last_done_cycle));
    check(table_requests == requests_before + 1, "table access not performed exactly once");
    table_expect({8'd85, 1'b1});
    table_expect({8'd85, 1'b0});
  endtask

  // reg_rst_n alone while a table write waits for a transform, then an access in the first reg_clk cycle
  task automatic test_reg_reset_during_table_wait(input bit next_is_table);
    int waited;
    int captures_before;
    int requests_before;

    captures_before = captures;
    requests_before = table_requests;
    transform_acquire();
    fork
      begin
        transform_busy(300);
        transform_release();
      end
      begin
        next_reg_clk();
        reg_we <= 1'b1;
        reg_addr <= TABLE_BASE | {3'd0, 8'd102, 1'b0};
        reg_wdata <= 32'hDEAD_BEEF;
        reg_req <= 1'b1;
        waited = 0;
        do begin
          next_clk();
          waited++;
        end while (table_access_waiting !== 1'b1 && waited < 1000);
        check(table_access_waiting === 1'b1, "table access never waited");
        repeat ($urandom_range(20, 1)) begin
          next_clk();
        end
        #($urandom_range(1000, 0));
        pulse_reg_reset();
        next_reg_clk();
        if (next_is_table) begin
          table_write({8'd119, 1'b0}, 32'h7777_0000);
        end else begin
          reg_expect(REG_ID, BLOCK_ID);
        end
      end
    join
    check(captures == captures_before + 2, "captures around a register reset");
    check(table_requests == requests_before + (next_is_table ? 1 : 0), "abandoned table write was performed");
    expect_all_known_halves();
  endtask

  // reg_rst_n alone while the core holds an acknowledge, then an access in the first cycle
  task automatic test_reg_reset_during_acknowledge();
    int waited;
    next_reg_clk();
    reg_we <= 1'b0;
    reg_addr <= REG_ID;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      next_clk();
      waited++;
    end while (acknowledge_level !== 1'b1 && waited < 1000);
    repeat ($urandom_range(12, 0)) begin
      next_clk();
    end
    pulse_reg_reset();
    next_reg_clk();
    reg_expect(REG_ERROR, 32'd0);
    reg_expect(REG_ID, BLOCK_ID);
  endtask

  // A read of ID that the core acknowledges, then the core clock stops and reg_rst_n
  // pulses, so the old acknowledge stays high in the core while the front leaves reset.
  task automatic stop_core_after_read_acknowledge();
    int waited;
    next_reg_clk();
    reg_we <= 1'b0;
    reg_addr <= REG_ID;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      next_clk();
      waited++;
    end while (acknowledge_level !== 1'b1 && waited < 1000);
    clk_running = 1'b0;
    pulse_reg_reset();
    next_reg_clk();
  endtask

  // reg_rst_n alone while a stopped core clock holds an old acknowledge high
  task automatic test_reg_reset_with_core_clock_stopped();
    bit early_acknowledge;

    next_clk();
    frame_length_error <= 1'b1;
    next_clk();
    frame_length_error <= 1'b0;
    stop_core_after_read_acknowledge();
    early_acknowledge = 1'b0;
    fork
      reg_expect(REG_ERROR, 32'd1);
      begin
        repeat (40) begin
          next_reg_clk();
          early_acknowledge |= reg_ack === 1'b1;
        end
        clk_running = 1'b1;
      end
    join
    check(!early_acknowledge, "a new access took the acknowledge of an old one");
    reg_write(REG_ERROR, 32'd1);
  endtask

  // reg_rst_n alone with a GRIND_ABORT write pending at the edge at which rst_sync_n falls
  // The write either waited for the old acknowledge to fall or is raised one edge after
  // reg_rst_n fell. The master does not share reg_rst_n here: it holds the request through
  // the reset, or drops it while the reset is low.
  task automatic test_reg_reset_with_pending_request(input bit after_old_acknowledge, input bit held_through_reset);
    int waited;
    int pending_before;
    int captures_before;
    int pulses_before;
    int captures_at_release;
    int pulses_at_release;
    realtime reset_fall;
    bit idle;

    pending_before = pending_at_reset_edge;

    // old read, acknowledged while the core clock stops
    if (after_old_acknowledge) begin
      stop_core_after_read_acknowledge();
    end
    captures_before = captures;
    pulses_before = abort_pulses;

    // reg_rst_n falls one cycle before the write could first be taken
    if (after_old_acknowledge) begin
      reg_we <= 1'b1;
      reg_addr <= REG_GRIND_ABORT;
      reg_wdata <= 32'h1;
      reg_req <= 1'b1;
      repeat ($urandom_range(3, 1)) begin
        next_reg_clk();
      end
      clk_running = 1'b1;
      waited = 0;
      do begin
        next_reg_clk();
        waited++;
      end while (u_front.u_acknowledge_sync.first_qn !== 1'b1 && waited < 100);
      check(u_front.u_acknowledge_sync.first_qn === 1'b1, "old acknowledge never fell");
    end else begin
      next_reg_clk();
    end
    #($urandom_range(int'(REG_CLK_PERIOD) - 3, 0));
    reg_rst_n = 1'b0;
    reset_fall = $realtime;
    next_reg_clk();
    if (!after_old_acknowledge) begin
      reg_we <= 1'b1;
      reg_addr <= REG_GRIND_ABORT;
      reg_wdata <= 32'h1;
      reg_req <= 1'b1;
    end

    // rst_sync_n falls at the next edge
    next_reg_clk();
    if (!held_through_reset) begin
      repeat ($urandom_range(1, 0)) begin
        next_reg_clk();
      end
      reg_req <= 1'b0;
    end
    #(reset_fall + REG_RESET_CYCLES * REG_CLK_PERIOD - $realtime);
    reg_rst_n = 1'b1;
    captures_at_release = captures;
    pulses_at_release = abort_pulses;

    if (held_through_reset) begin
      waited = 0;
      do begin
        next_reg_clk();
        waited++;
      end while (reg_ack !== 1'b1 && waited < TIMEOUT_CYCLES);
      check(reg_ack === 1'b1, "no acknowledge for a write held through a register reset");
      reg_req <= 1'b0;
      waited = 0;
      do begin
        next_reg_clk();
        waited++;
      end while (reg_ack !== 1'b0 && waited < TIMEOUT_CYCLES);
      check(reg_ack === 1'b0, "acknowledge never fell");
      check(captures == captures_at_release + 1, $sformatf("write held through a register reset taken %0d times after it, expected once", captures - captures_at_release));
      check(abort_pulses == pulses_at_release + 1, $sformatf("write held through a register reset performed %0d times after it, expected once", abort_pulses - pulses_at_release));
    end else begin
      idle = 1'b1;
      repeat (12) begin
        next_reg_clk();
        idle &= reg_ack === 1'b0 && request_level === 1'b0;
      end
      check(idle, "port busy after a register reset cut the write, expected reg_ack and request_level low");
      check(captures == captures_at_release, $sformatf("write cut by a register reset taken %0d times after it, expected never", captures - captures_at_release));
      check(abort_pulses == pulses_at_release, $sformatf("write cut by a register reset performed %0d times after it, expected never", abort_pulses - pulses_at_release));
    end
    check(captures_at_release <= captures_before + 1, $sformatf("write cut by a register reset taken %0d times, expected at most once", captures_at_release - captures_before));
    check(pulses_at_release <= pulses_before + 1, $sformatf("write cut by a register reset performed %0d times, expected at most once", pulses_at_release - pulses_before));
    check(pending_at_reset_edge == pending_before + 1, "write not pending at the edge at which rst_sync_n fell, expected it pending there");
    reg_expect(REG_ID, BLOCK_ID);
  endtask

  // rst_n alone, asserted in each core cycle of an access
  task automatic test_core_reset_sweep(input int kind);
    int length;
    int captures_before;
    int requests_before;
    int writes_before;
    logic [8:0] index;
    logic [31:0] value;

    // measure one access in core cycles
    length = 0;
    fork
      reg_expect(REG_ID, BLOCK_ID);
      begin
        @(posedge reg_req);
        while (reg_req === 1'b1 || reg_ack === 1'b1) begin
          next_clk();
          length++;
        end
      end
    join

    for (int offset = 0; offset < length + 6; offset++) begin
      index = known_index();
      value = $urandom();
      captures_before = captures;
      requests_before = table_requests;
      writes_before = table_writes;
      fork
        begin
          case (kind)
            0: table_write(index, value);
            1: table_expect(index);
            default: reg_expect(REG_ID, BLOCK_ID);
          endcase
        end
        begin
          @(posedge reg_req);
          repeat (offset) begin
            next_clk();
          end
          #($urandom_range(800, 0));
          pulse_core_reset();
        end
      join
      wait_core_reset_released();
      check(captures == captures_before + 1, $sformatf("core reset at cycle %0d: access taken %0d times", offset, captures - captures_before));
      if (kind < 2) begin
        check(table_requests == requests_before + 1, $sformatf("core reset at cycle %0d: table access ran %0d times", offset, table_requests - requests_before));
      end
      check(table_writes == writes_before + (kind == 0 ? 1 : 0), $sformatf("core reset at cycle %0d: %0d table writes", offset, table_writes - writes_before));
      if (kind == 0) begin
        table_expect(index);
        table_expect(index ^ 9'd1);
      end
    end
  endtask

  // both resets at their minimum length in random traffic
  task automatic test_both_resets();
    logic [8:0] index;
    logic [31:0] value;

    repeat (20) begin
      index = known_index();
      value = $urandom();
      fork
        begin
          // this access may or may not complete
          next_reg_clk();
          reg_we <= 1'b1;
          reg_addr <= TABLE_BASE | {3'd0, index};
          reg_wdata <= value;
          reg_req <= 1'b1;
        end
        begin
          #($urandom_range(60000, 0));
          fork
            pulse_core_reset();
            pulse_reg_reset();
          join
        end
      join
      wait_core_reset_released();
      next_reg_clk();
      // a write that was cut by the reset lands whole or not at all, and never touches the other half
      reg_access(1'b0, TABLE_BASE | {3'd0, index}, 32'd0, read_word);
      check(read_word === value || read_word === table_half(index), "half cut by both resets is neither old nor new");
      if (index[0]) begin
        table_model[index[8:1]][63:32] = read_word;
      end else begin
        table_model[index[8:1]][31:0] = read_word;
      end
      table_expect(index ^ 9'd1);
      reg_expect(REG_ID, BLOCK_ID);
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    checks = 0;
    failures = 0;
    captures = 0;
    table_requests = 0;
    table_writes = 0;
    collisions = 0;
    first_cycle_accepts = 0;
    pending_at_reset_edge = 0;
    x_check_enabled = 1'b0;
    collide_clear = 1'b0;
    for (int word = 0; word < 256; word++) begin
      table_known[word] = 2'b00;
    end
    idle_status();
    transform_request = 1'b0;
    table_read = 1'b0;
    table_address = 8'd0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;

    // power-up: both resets together, each at its minimum length
    rst_pin_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      #(CORE_RESET_CYCLES * CLK_PERIOD) rst_pin_n = 1'b1;
      #(REG_RESET_CYCLES * REG_CLK_PERIOD) reg_rst_n = 1'b1;
    join
    wait_core_reset_released();
    repeat (4) begin
      next_reg_clk();
    end
    x_check_enabled = 1'b1;
    check(!$isunknown({reg_ack, request_level, acknowledge_level, access_request, transform_grant}), "unknown control after power-up reset");

    test_registers();
    test_table();
    test_table_during_transform();
    test_reg_reset_during_table_wait(1'b0);
    test_reg_reset_during_table_wait(1'b1);
    repeat (5) begin
      test_reg_reset_during_acknowledge();
    end
    test_reg_reset_with_core_clock_stopped();
    repeat (4) begin
      test_reg_reset_with_pending_request(1'b0, 1'b0);
      test_reg_reset_with_pending_request(1'b0, 1'b1);
      test_reg_reset_with_pending_request(1'b1, 1'b0);
      test_reg_reset_with_pending_request(1'b1, 1'b1);
    end
    test_core_reset_sweep(0);
    test_core_reset_sweep(1);
    test_core_reset_sweep(2);
    check(first_cycle_accepts > 0, "no request was held through a core reset");
    test_both_resets();
    expect_all_known_halves();
    transform_expect_words();

    if (failures != 0) begin
      $fatal(1, "reg_port_tb: FAIL, %0d of %0d checks", failures, checks);
    end
    $display("reg_port_tb: PASS, %0d checks, %0d table ties, reg_clk phase %0.1f ps", checks, collisions, reg_clk_phase);
    $finish;
  end

endmodule
