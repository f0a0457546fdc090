// Grinder tile: command and result chain stages around LANES_PER_TILE Keccak lanes.
module grind_tile
  import madrone_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_in_n,
  output logic                       rst_out_n,

  input  logic                       cmd_in_valid,
  input  logic                       cmd_in_stop,
  input  logic [DIGEST_BITS-1:0]     cmd_in_digest,
  input  logic [BASE_BITS-1:0]       cmd_in_base,
  input  logic [DIFFICULTY_BITS-1:0] cmd_in_difficulty,
  output logic                       cmd_out_valid,
  output logic                       cmd_out_stop,
  output logic [DIGEST_BITS-1:0]     cmd_out_digest,
  output logic [BASE_BITS-1:0]       cmd_out_base,
  output logic [DIFFICULTY_BITS-1:0] cmd_out_difficulty,

  input  logic                       res_in_valid,
  input  logic                       res_in_hit,
  input  logic [NONCE_BITS-1:0]      res_in_nonce,
  output logic                       res_out_valid,
  output logic                       res_out_hit,
  output logic [NONCE_BITS-1:0]      res_out_nonce,

  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int LANES = LANES_PER_TILE;
  localparam logic [4:0] LAST_ROUND = 5'(KECCAK_ROUNDS - 1);

  logic                       rst_q;
  logic                       control_rst_n;

  logic                       cmd_q_valid;
  logic                       cmd_q_stop;
  logic [DIGEST_BITS-1:0]     cmd_q_digest;
  logic [DIFFICULTY_BITS-1:0] cmd_q_difficulty;
  logic [BASE_BITS-1:0]       lane_base_d [LANES];
  logic [BASE_BITS-1:0]       lane_base_q [LANES];   // lane l starts at base + l
  logic [NONCE_BITS:0]        next_sum;
  logic [BASE_BITS-1:0]       next_base_d;
  logic [BASE_BITS-1:0]       next_base_q;

  logic                       start;
  logic                       lane_enable;
  logic                       busy_q;                // rounds 1 to 23 still to run
  logic [4:0]                 round_q;
  logic                       final_q;               // state register holds a finished hash
  logic                       compare_valid;
  logic [4:0]                 round_index;
  logic [63:0]                round_constant;
  logic [DIFFICULTY_BITS-1:0] hash_difficulty_q;
  logic [63:0]                target_mask;

  logic [LANES-1:0]           lane_hit;
  logic [NONCE_BITS-1:0]      lane_nonce [LANES];
  logic                       incoming_hit;
  logic                       merged_hit;
  logic [NONCE_BITS-1:0]      lowest_nonce;
  logic [NONCE_BITS-1:0]      merged_nonce;

  // RESET CHAIN
  // In test mode the pin bypasses the flop, so a tester's reset reaches every tile of a column at once.
  always_ff @(posedge clk) begin
    rst_q <= rst_in_n;
  end

  assign control_rst_n = test_mode ? rst_in_n : rst_q;
  assign rst_out_n = control_rst_n;

  // COMMAND CHAIN
  // The lane nonces and the forwarded base are summed ahead of the register, to keep adders out of the round.
  for (genvar l = 0; l < LANES; l++) begin : g_lane_base
    logic [NONCE_BITS:0] sum;

    assign sum = {1'b0, cmd_in_base[NONCE_BITS-1:0]} + (NONCE_BITS + 1)'(l);
    assign lane_base_d[l] = {cmd_in_base[NONCE_BITS] | sum[NONCE_BITS], sum[NONCE_BITS-1:0]};
  end

  assign next_sum = {1'b0, cmd_in_base[NONCE_BITS-1:0]} + (NONCE_BITS + 1)'(LANES);
  assign next_base_d = {cmd_in_base[NONCE_BITS] | next_sum[NONCE_BITS], next_sum[NONCE_BITS-1:0]};

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      cmd_q_valid <= 1'b0;
      cmd_q_stop <= 1'b0;
    end else begin
      cmd_q_valid <= cmd_in_valid;
      cmd_q_stop <= cmd_in_stop;
    end
  end

  always_ff @(posedge clk) begin
    cmd_q_digest <= cmd_in_digest;
    cmd_q_difficulty <= cmd_in_difficulty;
    lane_base_q <= lane_base_d;
    next_base_q <= next_base_d;
  end

  assign cmd_out_valid = cmd_q_valid;
  assign cmd_out_stop = cmd_q_stop;
  assign cmd_out_digest = cmd_q_digest;
  assign cmd_out_base = next_base_q;
  assign cmd_out_difficulty = cmd_q_difficulty;

  // ROUND CONTROL
  // A stop word ends the hash in flight, including one in its compare cycle, and starts nothing.
  // A valid word that arrives while a hash runs abandons that hash and starts from round 0.
  assign start = cmd_q_valid & ~cmd_q_stop;
  assign lane_enable = cmd_q_valid | busy_q;
  assign compare_valid = final_q & ~cmd_q_stop;

  always_ff @(posedge clk) begin
    if (!control_rst_n || cmd_q_stop) begin
      busy_q <= 1'b0;
      round_q <= 5'd0;
      final_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
      round_q <= 5'd1;
      final_q <= 1'b0;
    end else if (busy_q && round_q == LAST_ROUND) begin
      busy_q <= 1'b0;
      round_q <= 5'd0;
      final_q <= 1'b1;
    end else begin
      round_q <= busy_q ? round_q + 5'd1 : round_q;
      final_q <= 1'b0;
    end
  end

  assign round_index = cmd_q_valid ? 5'd0 : round_q;

  keccak_round_constant u_round_constant (
    .round_index(round_index),
    .round_constant(round_constant)
  );

  // DIFFICULTY MASK
  // The difficulty is kept with the hash, because the command register moves on before the compare cycle.
  always_ff @(posedge clk) begin
    if (start) begin
      hash_difficulty_q <= cmd_q_difficulty;
    end
  end

  assign target_mask[0] = 1'b0;

  for (genvar i = 1; i < 64; i++) begin : g_mask
    assign target_mask[i] = {1'b0, hash_difficulty_q} >= 7'(64 - i);
  end

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic hit;

    grind_lane u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .enable(lane_enable),
      .load_next(cmd_in_valid),
      .digest(cmd_q_digest),
      .nonce(lane_base_q[l]),
      .round_constant(round_constant),
      .target_mask(target_mask),
      .hit(hit),
      .hit_nonce(lane_nonce[l])
    );

    assign lane_hit[l] = compare_valid & hit;
  end

  // RESULT MERGE
  // The incoming slot holds smaller nonces of the same batch, so it wins over this tile's lanes.
  always_comb begin
    lowest_nonce = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_hit[l]) begin
        lowest_nonce = lane_nonce[l];
      end
    end
  end

  assign incoming_hit = res_in_valid & res_in_hit;
  assign merged_hit = compare_valid & (incoming_hit | |lane_hit);
  assign merged_nonce = incoming_hit ? res_in_nonce : lowest_nonce;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      res_out_valid <= 1'b0;
      res_out_hit <= 1'b0;
    end else begin
      res_out_valid <= compare_valid;
      res_out_hit <= merged_hit;
    end
  end

  always_ff @(posedge clk) begin
    res_out_nonce <= merged_hit ? merged_nonce : '0;
  end

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

endmodule
