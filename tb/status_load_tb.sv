// STATUS pair bits while a frame loads, and a table change between frames, on madrone_fri.
module status_load_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import madrone_pkg::*;

  // TIMING
  localparam real CLK_PERIOD_NS = 0.8;
  localparam real CLK_DRIVE_NS = 0.2;
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS = 1.37;    // keeps reg_clk edges off the clk grid
  localparam real REG_DRIVE_NS = 1.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int REG_WAIT_CYCLES = 1000;    // reg_clk cycles for one transform and the crossing
  localparam int OUTPUT_WAIT_CYCLES = 20000;
  localparam int STALL_LIMIT = 100;          // clk edges that one beat may wait on cw_tready
  localparam real RUN_LIMIT_NS = 300000.0;

  // TESTS
  localparam int HELD_BEATS = 100;     // beats accepted before STATUS is read
  localparam int STATUS_POLLS = 6;
  localparam int STOP_BEAT = 40;       // beats of the in-flight frame accepted when the stream stops
  localparam int GAP_MAX = 15;         // idle cycles after a beat of the in-flight frame
  localparam int DRAIN_POLLS = 400;
  localparam logic [31:0] STATUS_PAIR0 = 32'h0000_0002;

  // VECTORS
  localparam int FRAMES = 3;
  localparam int FRAME_READ = 0;
  localparam int FRAME_IN_FLIGHT = 1;
  localparam int FRAME_NEW_TABLE = 2;
  logic [63:0] table_words [2 * CODEWORD_LENGTH];
  logic [128:0] frame_beats [FRAMES * CODEWORD_LENGTH];
  logic [127:0] frame_coefficients [FRAMES * COEFFICIENTS_OUT];
  logic [0:0] frame_pass [FRAMES];

  initial begin
    $readmemh("tests/cases/status_load_tables.hex", table_words);
    $readmemh("tests/cases/status_load_beats.hex", frame_beats);
    $readmemh("tests/cases/status_load_coefficients.hex", frame_coefficients);
    $readmemh("tests/cases/status_load_pass.hex", frame_pass);
    if ($isunknown(table_words[2 * CODEWORD_LENGTH - 1]) || $isunknown(frame_beats[FRAMES * CODEWORD_LENGTH - 1]) ||
        $isunknown(frame_coefficients[FRAMES * COEFFICIENTS_OUT - 1]) || $isunknown(frame_pass[FRAMES - 1])) begin
      $fatal(1, "FAIL status_load_tb: tests/cases/status_load_*.hex missing or short");
    end
  end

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
  logic gr_tready = 1'b1;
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
  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // FAILURES
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle++;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endfunction

  initial begin
    #(RUN_LIMIT_NS);
    $fatal(1, "FAIL status_load_tb: not finished after %0.0f ns, %0d errors before", RUN_LIMIT_NS, errors);
  end

  // RANDOM GAPS
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  // OUTPUT MONITOR
  // Every beat accepted on cf_ is kept as {tuser, tlast, data}.
  logic [129:0] cf_seen [$];

  always @(posedge clk) begin
    if (cf_tvalid === 1'b1 && cf_tready === 1'b1) begin
      cf_seen.push_back({cf_tuser, cf_tlast, cf_tdata});
    end
  end

  task automatic check_output(input int frame, input string what);
    logic [129:0] beat;
    int waited;
    waited = 0;
    while (cf_seen.size() < COEFFICIENTS_OUT && waited < OUTPUT_WAIT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (cf_seen.size() < COEFFICIENTS_OUT) begin
      fail($sformatf("%s: %0d of 32 output beats after %0d cycles", what, cf_seen.size(), waited));
      cf_seen.delete();
      return;
    end
    for (int i = 0; i < COEFFICIENTS_OUT; i++) begin
      beat = cf_seen.pop_front();
      if (beat[127:0] !== frame_coefficients[frame * COEFFICIENTS_OUT + i]) begin
        fail($sformatf("%s: coefficient %0d is %h, expected %h", what, i, beat[127:0],
                       frame_coefficients[frame * COEFFICIENTS_OUT + i]));
      end
      if (beat[129] !== frame_pass[frame][0]) begin
        fail($sformatf("%s: beat %0d pass flag %b, expected %b", what, i, beat[129], frame_pass[frame][0]));
      end
      if (beat[128] !== (i == COEFFICIENTS_OUT - 1)) begin
        fail($sformatf("%s: beat %0d tlast %b, expected %b", what, i, beat[128], i == COEFFICIENTS_OUT - 1));
      end
    end
  endtask

  // CODEWORD SOURCE
  // With gap_max zero every beat must be accepted at the edge after the one before.
  task automatic send_beats(input int frame, input int first, input int count, input int gap_max);
    int beat;
    int stalled;
    for (int k = 0; k < count; k++) begin
      beat = first + k;
      cw_tvalid = 1'b1;
      cw_tdata = frame_beats[frame * CODEWORD_LENGTH + beat][127:0];
      cw_tlast = frame_beats[frame * CODEWORD_LENGTH + beat][128];
      stalled = 0;
      forever begin
        @(posedge clk);
        if (cw_tready === 1'b1) break;
        stalled++;
        if (gap_max == 0 && stalled == 1) begin
          fail($sformatf("frame %0d beat %0d waited on cw_tready, expected a beat accepted at every edge",
                         frame, beat + 1));
        end
        if (stalled == STALL_LIMIT) begin
          fail($sformatf("frame %0d beat %0d not accepted after %0d cycles", frame, beat + 1, stalled));
          break;
        end
      end
      #(CLK_DRIVE_NS);
      if (gap_max > 0) begin
        cw_tvalid = 1'b0;
        cw_tlast = 1'b0;
        repeat (random32() % (gap_max + 1)) @(posedge clk);
        #(CLK_DRIVE_NS);
      end
    end
    cw_tvalid = 1'b0;
    cw_tlast = 1'b0;
  endtask

  // REGISTER MASTER
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_WAIT_CYCLES);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("%s of 0x%03h not acknowledged after %0d reg_clk cycles", write ? "write" : "read",
                     address, waited));
    end
    rdata = reg_rdata;
    #(REG_DRIVE_NS);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_WAIT_CYCLES);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack still high %0d reg_clk cycles after the request fell", waited));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s read 0x%08h, expected 0x%08h", what, data, expected));
    end
  endtask

  // number 0 loads the first table, 1 the second
  task automatic load_table(input int number);
    logic [63:0] word;
    for (int i = 0; i < CODEWORD_LENGTH; i++) begin
      word = table_words[number * CODEWORD_LENGTH + i];
      reg_write(12'h200 + 12'(2 * i), word[31:0]);
      reg_write(12'h201 + 12'(2 * i), word[63:32]);
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] status;
    int polls;

    // POWER-UP
    // Both resets fall together and are held for their minimum lengths.
    #0.05;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(CLK_DRIVE_NS);
        rst_n = 1'b1;
        cf_tready = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(REG_DRIVE_NS);
        reg_rst_n = 1'b1;
      end
    join

    // BRING-UP
    reg_expect(REG_ID, BLOCK_ID, "ID");
    load_table(0);
    reg_write(REG_ERROR, 32'h7);
    @(posedge clk);
    #(CLK_DRIVE_NS);

    // STATUS WHILE A FRAME LOADS
    // The pair is taken from the frame's first beat, so STATUS[1] is high with 100 beats in.
    send_beats(FRAME_READ, 0, HELD_BEATS, 0);
    reg_expect(REG_STATUS, STATUS_PAIR0, "STATUS with 100 beats of the first frame in");
    for (int i = 0; i < STATUS_POLLS; i++) begin
      reg_read(REG_STATUS, status);
      if (status[1] !== 1'b1) begin
        fail($sformatf("STATUS poll %0d with 100 beats in read 0x%08h, expected bit 1 high", i + 1, status));
      end
    end
    send_beats(FRAME_READ, HELD_BEATS, CODEWORD_LENGTH - HELD_BEATS, 0);
    check_output(FRAME_READ, "first frame");

    // TABLE CHANGE
    // The stream is told to stop while a frame arrives, and the source finishes that frame with
    // gaps. Firmware waits for STATUS[2:0] to read zero before it loads the second table.
    @(posedge clk);
    #(CLK_DRIVE_NS);
    send_beats(FRAME_IN_FLIGHT, 0, STOP_BEAT, GAP_MAX);
    fork
      send_beats(FRAME_IN_FLIGHT, STOP_BEAT, CODEWORD_LENGTH - STOP_BEAT, GAP_MAX);
      begin
        polls = 0;
        do begin
          reg_read(REG_STATUS, status);
          polls++;
        end while (status[2:0] !== 3'b000 && polls < DRAIN_POLLS);
        if (status[2:0] !== 3'b000) begin
          fail($sformatf("STATUS still 0x%08h after %0d polls, expected bits 2 to 0 to fall", status, polls));
        end
        load_table(1);
      end
    join
    check_output(FRAME_IN_FLIGHT, "frame in flight at the table change (first table)");
    @(posedge clk);
    #(CLK_DRIVE_NS);
    send_beats(FRAME_NEW_TABLE, 0, CODEWORD_LENGTH, 0);
    check_output(FRAME_NEW_TABLE, "frame after the table change (second table)");

    // END
    repeat (64) @(posedge clk);
    if (cf_seen.size() != 0) begin
      fail($sformatf("%0d output beats without an input frame", cf_seen.size()));
    end
    $display("%0d STATUS polls until bits 2 to 0 read zero, run ended at cycle %0d", polls, cycle);
    if (errors == 0) begin
      $display("PASS status_load_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL status_load_tb: %0d errors", errors);
    end
  end

endmodule
