// One grinder lane: Keccak state register, one round a cycle, and the difficulty compare.
module grind_lane (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,           // lane clock runs for a new hash and rounds 1 to 23
  input  logic         load_next,        // round input takes the initial state in the next cycle
  input  logic [255:0] digest,
  input  logic [64:0]  nonce,            // bit 64 is the overflow bit
  input  logic [63:0]  round_constant,
  input  logic [63:0]  target_mask,      // top d bits set
  output logic         hit,
  output logic [63:0]  hit_nonce
);

  logic         lane_clk;
  logic [24:0]  load_q;                  // one copy for each Keccak lane
  logic [1599:0] initial_state;
  (* keep *) logic [1599:0] round_in;    // kept true, so each select is a NOR with the flop's QN
  logic [1599:0] round_out;
  logic [1599:0] state_q;
  logic [64:0]  nonce_q;
  logic [63:0]  output_word;

  // LANE CLOCK GATE
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(lane_clk)
  );

  // INITIAL STATE
  // The select is registered once for each Keccak lane, because a single flop driving 1600 mux
  // inputs would put a deep buffer tree in front of the round.
  always_ff @(posedge clk) begin
    load_q <= {25{load_next}};
  end

  // One block absorbed into the zero state, so all lanes but 0 to 5 and 16 are constant zero.
  always_comb begin
    initial_state = '0;
    initial_state[255:0] = digest;
    initial_state[4 * 64 +: 64] = nonce[63:0];
    initial_state[5 * 64 +: 64] = 64'h0000_0000_0000_0006;
    initial_state[16 * 64 +: 64] = 64'h8000_0000_0000_0000;
  end

  for (genvar i = 0; i < 25; i++) begin : g_select
    assign round_in[64 * i +: 64] = load_q[i] ? initial_state[64 * i +: 64] : state_q[64 * i +: 64];
  end

  // ROUND
  keccak_round u_round (
    .state_in(round_in),
    .round_constant(round_constant),
    .state_out(round_out)
  );

  // STATE AND NONCE
  always_ff @(posedge lane_clk) begin
    state_q <= round_out;
  end

  always_ff @(posedge lane_clk) begin
    if (load_q[4]) begin
      nonce_q <= nonce;
    end
  end

  // COMPARE
  // Byte 0 of the hash is its most significant byte, so lane 0 is byte-swapped.
  for (genvar i = 0; i < 8; i++) begin : g_swap
    assign output_word[8 * i +: 8] = state_q[8 * (7 - i) +: 8];
  end

  assign hit = ~nonce_q[64] & ~|(output_word & target_mask);
  assign hit_nonce = nonce_q[63:0];

endmodule
