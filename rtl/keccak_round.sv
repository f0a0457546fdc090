// One Keccak-f[1600] round, combinational.
module keccak_round (
  input  logic [1599:0] state_in,         // lane x + 5y at bits 64(x + 5y) + 63 to 64(x + 5y)
  input  logic [63:0]   round_constant,
  output logic [1599:0] state_out
);

  // RHO OFFSETS, INDEXED x + 5y
  localparam int ROTATION [25] = '{
     0,  1, 62, 28, 27,
    36, 44,  6, 55, 20,
     3, 10, 43, 25, 39,
    41, 45, 15, 21,  8,
    18,  2, 61, 56, 14
  };

  logic [63:0] lane_in [25];
  logic [63:0] parity [5];
  logic [63:0] mix [5];
  logic [63:0] theta [25];
  logic [63:0] permuted [25];
  logic [63:0] chi [25];

  for (genvar i = 0; i < 25; i++) begin : g_unpack
    assign lane_in[i] = state_in[64 * i +: 64];
  end

  // THETA
  for (genvar x = 0; x < 5; x++) begin : g_parity
    assign parity[x] = lane_in[x] ^ lane_in[x + 5] ^ lane_in[x + 10] ^ lane_in[x + 15] ^ lane_in[x + 20];
  end

  for (genvar x = 0; x < 5; x++) begin : g_mix
    assign mix[x] = parity[(x + 4) % 5] ^ {parity[(x + 1) % 5][62:0], parity[(x + 1) % 5][63]};
  end

  for (genvar i = 0; i < 25; i++) begin : g_theta
    assign theta[i] = lane_in[i] ^ mix[i % 5];
  end

  // RHO AND PI
  // Lane (x, y) is rotated and moves to (y, 2x + 3y).
  for (genvar x = 0; x < 5; x++) begin : g_pi_x
    for (genvar y = 0; y < 5; y++) begin : g_pi_y
      localparam int SOURCE = x + 5 * y;
      localparam int TARGET = y + 5 * ((2 * x + 3 * y) % 5);
      localparam int SHIFT = ROTATION[SOURCE];

      if (SHIFT == 0) begin : g_plain
        assign permuted[TARGET] = theta[SOURCE];
      end else begin : g_rotate
        assign permuted[TARGET] = {theta[SOURCE][63 - SHIFT:0], theta[SOURCE][63:64 - SHIFT]};
      end
    end
  end

  // CHI
  for (genvar x = 0; x < 5; x++) begin : g_chi_x
    for (genvar y = 0; y < 5; y++) begin : g_chi_y
      assign chi[x + 5 * y] = permuted[x + 5 * y] ^ (~permuted[(x + 1) % 5 + 5 * y] & permuted[(x + 2) % 5 + 5 * y]);
    end
  end

  // IOTA
  assign state_out[63:0] = chi[0] ^ round_constant;

  for (genvar i = 1; i < 25; i++) begin : g_pack
    assign state_out[64 * i +: 64] = chi[i];
  end

endmodule
