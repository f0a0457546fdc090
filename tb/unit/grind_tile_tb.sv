// Unit testbench of the grinder tile, driven cycle by cycle from generated vectors.
module grind_tile_tb;
  import madrone_pkg::*;

  localparam int LINE_BITS = 1048;
  localparam int MAX_LINES = 4096;

  logic [LINE_BITS-1:0] vectors [MAX_LINES];
  logic [LINE_BITS-1:0] line;
  logic [LINE_BITS-1:0] previous;

  logic                       clk;
  logic                       rst_in_n;
  logic                       rst_out_n;
  logic                       cmd_in_valid;
  logic                       cmd_in_stop;
  logic [DIGEST_BITS-1:0]     cmd_in_digest;
  logic [BASE_BITS-1:0]       cmd_in_base;
  logic [DIFFICULTY_BITS-1:0] cmd_in_difficulty;
  logic                       cmd_out_valid;
  logic                       cmd_out_stop;
  logic [DIGEST_BITS-1:0]     cmd_out_digest;
  logic [BASE_BITS-1:0]       cmd_out_base;
  logic [DIFFICULTY_BITS-1:0] cmd_out_difficulty;
  logic                       res_in_valid;
  logic                       res_in_hit;
  logic [NONCE_BITS-1:0]      res_in_nonce;
  logic                       res_out_valid;
  logic                       res_out_hit;
  logic [NONCE_BITS-1:0]      res_out_nonce;
  logic                       scan_en;
  logic                       test_mode;
  logic [TILE_SCAN_CHAINS-1:0] scan_in;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  int errors;
  int result_checks;
  int result_hits;
  int lane_checks;
  int lane_hits;

  grind_tile dut (.*);

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // LINE FIELDS
  function automatic logic [255:0] lane_state(input logic [LINE_BITS-1:0] word, input int lane);
    return word[465 + 256 * lane +: 256];
  endfunction

  task automatic fail(input string what, input int cycle);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  // The lane checks look inside the tile. The sign-off's mutant runs take this bench
  // with PORTS_ONLY defined, since a bench there may only watch the ports.
  task automatic check_lanes(input int cycle);
`ifndef PORTS_ONLY
    logic [255:0] state [LANES_PER_TILE];
    logic         hit [LANES_PER_TILE];

    state[0] = dut.g_lane[0].u_lane.state_q[255:0];
    state[1] = dut.g_lane[1].u_lane.state_q[255:0];
    hit[0] = dut.g_lane[0].u_lane.hit;
    hit[1] = dut.g_lane[1].u_lane.hit;
    for (int l = 0; l < LANES_PER_TILE; l++) begin
      lane_checks++;
      if (state[l] !== lane_state(line, l)) begin
        fail($sformatf("lane %0d hash %h, expected %h", l, state[l], lane_state(line, l)), cycle);
      end
      if (hit[l] !== line[463 + l]) begin
        fail($sformatf("lane %0d hit %b, expected %b", l, hit[l], line[463 + l]), cycle);
      end
      lane_hits += int'(line[463 + l]);
    end
`endif
  endtask

  task automatic check_outputs(input int cycle);
    if (line[1045]) begin
      if ($isunknown({rst_out_n, cmd_out_valid, cmd_out_stop, res_out_valid, res_out_hit, res_out_nonce})) begin
        fail("unknown control or result output", cycle);
      end
      if (rst_out_n !== line[1044]) begin
        fail("rst_out_n", cycle);
      end
      if (cmd_out_valid !== line[1042] || cmd_out_stop !== line[1043]) begin
        fail($sformatf("cmd_out valid/stop %b%b, expected %b%b", cmd_out_valid, cmd_out_stop, line[1042], line[1043]), cycle);
      end
      if (res_out_valid !== line[396]) begin
        fail($sformatf("res_out_valid %b, expected %b", res_out_valid, line[396]), cycle);
      end
      if (line[396]) begin
        result_checks++;
        if (res_out_hit !== line[397]) begin
          fail($sformatf("res_out_hit %b, expected %b", res_out_hit, line[397]), cycle);
        end
        if (line[397]) begin
          result_hits++;
          if (res_out_nonce !== line[398 +: 64]) begin
            fail($sformatf("res_out_nonce %h, expected %h", res_out_nonce, line[398 +: 64]), cycle);
          end
        end
      end
    end

    if (cycle > 0) begin
      if (cmd_out_base !== line[977 +: 65]) begin
        fail($sformatf("cmd_out_base %h, expected %h", cmd_out_base, line[977 +: 65]), cycle);
      end
      if (cmd_out_digest !== previous[74 +: 256] || cmd_out_difficulty !== previous[68 +: 6]) begin
        fail("cmd_out digest or difficulty not forwarded", cycle);
      end
    end

    if (line[462]) begin
      check_lanes(cycle);
    end
  endtask

  task automatic drive(input logic [LINE_BITS-1:0] word);
    rst_in_n = word[0];
    cmd_in_valid = word[1];
    cmd_in_stop = word[2];
    cmd_in_base = word[3 +: 65];
    cmd_in_difficulty = word[68 +: 6];
    cmd_in_digest = word[74 +: 256];
    res_in_valid = word[330];
    res_in_hit = word[331];
    res_in_nonce = word[332 +: 64];
  endtask

  // STIMULUS AND CHECKS
  // Inputs change and outputs are sampled at the falling edge, half a cycle away from the tile's flops.
  initial begin
    int cycle;

    errors = 0;
    result_checks = 0;
    result_hits = 0;
    lane_checks = 0;
    lane_hits = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    previous = '0;
    $readmemh("tests/cases/tile_vectors.hex", vectors);

    if (LANES_PER_TILE != 2) begin
      $fatal(1, "vectors are written for two lanes a tile");
    end

    cycle = 0;
    while (cycle < MAX_LINES && vectors[cycle][1046] === 1'b1) begin
      @(negedge clk);
      line = vectors[cycle];
      check_outputs(cycle);
      drive(line);
      previous = line;
      cycle++;
    end

    // TEST MODE RESET BYPASS
    @(negedge clk);
    test_mode = 1'b1;
    rst_in_n = 1'b0;
    #1;
    if (rst_out_n !== 1'b0) begin
      fail("rst_out_n does not follow rst_in_n in test mode", cycle);
    end
    rst_in_n = 1'b1;
    #1;
    if (rst_out_n !== 1'b1) begin
      fail("rst_out_n does not release with rst_in_n in test mode", cycle);
    end
    if (scan_out !== '0) begin
      fail("scan_out is not tied low", cycle);
    end

    $display("cycles %0d, result checks %0d (hits %0d), lane checks %0d (hits %0d), errors %0d", cycle, result_checks, result_hits, lane_checks, lane_hits, errors);
    if (cycle < 100 || result_checks < 20 || result_hits < 10) begin
      $fatal(1, "too few vectors were checked");
    end
`ifndef PORTS_ONLY
    if (lane_checks < 40 || lane_hits < 10) begin
      $fatal(1, "too few lane states were checked");
    end
`endif
    if (errors != 0) begin
      $fatal(1, "grind_tile unit test failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
