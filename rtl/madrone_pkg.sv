// Sizes and codes shared by the prover block's units.
package madrone_pkg;

  // GRINDER
  localparam int LANES_PER_TILE = 2;
  localparam int TILE_ROWS = 4;
  localparam int TILE_COLUMNS = 2;
  localparam int BATCH_NONCES = TILE_COLUMNS * TILE_ROWS * LANES_PER_TILE;
  localparam int COLUMN_NONCES = TILE_ROWS * LANES_PER_TILE;
  localparam int KECCAK_ROUNDS = 24;
  localparam int DIGEST_BITS = 256;
  localparam int NONCE_BITS = 64;
  localparam int BASE_BITS = 65;        // nonce and its overflow bit
  localparam int DIFFICULTY_BITS = 6;
  localparam int DIFFICULTY_MAX = 40;

  // GRIND RESULT STATUS (gr_tuser)
  localparam logic [1:0] GRIND_FOUND = 2'd0;
  localparam logic [1:0] GRIND_EXHAUSTED = 2'd1;
  localparam logic [1:0] GRIND_BAD_COMMAND = 2'd2;

  // FIELD
  localparam logic [30:0] FIELD_PRIME = 31'h7800_0001;
  localparam int LIMB_BITS = 31;
  localparam int WORD_BITS = 128;
  localparam int CODEWORD_LENGTH = 256;
  localparam int COEFFICIENTS_OUT = 32;

  // SCAN
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int CORE_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = TILE_COLUMNS * TILE_SCAN_CHAINS + CORE_SCAN_CHAINS + 1;

  // REGISTER MAP (word addresses)
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h001;
  localparam logic [11:0] REG_ERROR = 12'h002;
  localparam logic [11:0] REG_FRAMES = 12'h003;
  localparam logic [11:0] REG_GRINDS = 12'h004;
  localparam logic [2:0] REG_TABLE_WINDOW = 3'b001;   // reg_addr[11:9]
  localparam logic [31:0] BLOCK_ID = 32'h4D46_5249;

endpackage
