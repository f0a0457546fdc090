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

  localparam logic [4:0] COMPLEMENTED = 5'b01010;   // by chi column

  // Synthesis keeps theta and the chi terms as written. Left free, it maps chi to AO332
  // cells with an inverter on every lane bit.
  logic [63:0] lane_in [25];
  logic [63:0] parity [5];
  logic [63:0] mix [5];
  (* keep *) logic [63:0] theta [25];
  logic [63:0] permuted [25];
  (* keep *) logic [63:0] term [25];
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

  // Lanes that move to chi columns 1 and 3 leave theta complemented, which its last XOR
  // gives at no cost. Four of the five chi terms in a row then take one true and one
  // complemented lane.
  for (genvar i = 0; i < 25; i++) begin : g_theta
    if (COMPLEMENTED[i / 5]) begin : g_complemented
      assign theta[i] = ~(lane_in[i] ^ mix[i % 5]);
    end else begin : g_true
      assign theta[i] = lane_in[i] ^ mix[i % 5];
    end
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
  // Columns 0 and 2 form the complement of their term with a NAND, columns 1 and 4 the
  // term with a NOR. Both inputs of column 3 are true, so it takes the row's inverter.
  for (genvar x = 0; x < 5; x++) begin : g_chi_x
    for (genvar y = 0; y < 5; y++) begin : g_chi_y
      localparam int SELF = x + 5 * y;
      localparam int NEXT = (x + 1) % 5 + 5 * y;
      localparam int AFTER = (x + 2) % 5 + 5 * y;

      case (x)
        0, 2: begin : g_nand
          assign term[SELF] = ~(permuted[NEXT] & permuted[AFTER]);
          assign chi[SELF] = ~(permuted[SELF] ^ term[SELF]);
        end
        1: begin : g_nor
          assign term[SELF] = ~(permuted[NEXT] | permuted[AFTER]);
          assign chi[SELF] = ~(permuted[SELF] ^ term[SELF]);
        end
        3: begin : g_inverter
          assign term[SELF] = ~(permuted[NEXT] | ~permuted[AFTER]);
          assign chi[SELF] = ~(permuted[SELF] ^ term[SELF]);
        end
        default: begin : g_nor_true
          assign term[SELF] = ~(permuted[NEXT] | permuted[AFTER]);
          assign chi[SELF] = permuted[SELF] ^ term[SELF];
        end
      endcase
    end
  end

  // IOTA
  assign state_out[63:0] = chi[0] ^ round_constant;

  for (genvar i = 1; i < 25; i++) begin : g_pack
    assign state_out[64 * i +: 64] = chi[i];
  end

endmodule
