// Butterfly datapath: source read register, limb-parallel add and subtract, the serial
// multiplier and the product collector.
module fri_butterfly (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         transform_pair,
  input  logic [127:0] pair0_a_data,
  input  logic [127:0] pair0_b_data,
  input  logic [127:0] pair1_a_data,
  input  logic [127:0] pair1_b_data,
  input  logic [63:0]  table_data,
  input  logic         capture,
  input  logic         capture_from_b,
  input  logic         twiddle_load,
  input  logic         twiddle_scale,
  input  logic         operand_load,
  input  logic         operand_from_sum,
  input  logic         check_clear,
  input  logic         check,
  input  logic         check_sum,
  output logic [127:0] sum_word,
  output logic [127:0] product_word,
  output logic         nonzero
);

  logic [127:0] read_q;
  logic [127:0] first_q;        // top operand, one read behind read_q
  logic [127:0] difference_word;
  logic [127:0] operand_q;      // shifts one limb a cycle into the multiplier
  logic [30:0]  twiddle_q;
  logic [30:0]  product;
  logic [127:0] collect_q;
  logic         nonzero_q;

  // SOURCE READ REGISTER
  always_ff @(posedge clk) begin
    if (capture) begin
      first_q <= read_q;
      case ({transform_pair, capture_from_b})
        2'b00: read_q <= pair0_a_data;
        2'b01: read_q <= pair0_b_data;
        2'b10: read_q <= pair1_a_data;
        default: read_q <= pair1_b_data;
      endcase
    end
  end

  // ADD AND SUBTRACT
  for (genvar j = 0; j < 4; j++) begin : g_limb
    fri_modular_add u_add (
      .a(first_q[32 * j +: 31]),
      .b(read_q[32 * j +: 31]),
      .sum(sum_word[32 * j +: 31])
    );

    fri_modular_sub u_sub (
      .a(first_q[32 * j +: 31]),
      .b(read_q[32 * j +: 31]),
      .difference(difference_word[32 * j +: 31])
    );

    assign sum_word[32 * j + 31] = 1'b0;
    assign difference_word[32 * j + 31] = 1'b0;
  end

  // MULTIPLIER OPERANDS
  always_ff @(posedge clk) begin
    if (operand_load) begin
      operand_q <= operand_from_sum ? sum_word : difference_word;
    end else begin
      operand_q <= {32'd0, operand_q[127:32]};
    end
  end

  always_ff @(posedge clk) begin
    if (twiddle_load) begin
      twiddle_q <= twiddle_scale ? table_data[30:0] : table_data[62:32];
    end
  end

  fri_mont_mul u_multiplier (
    .clk(clk),
    .a(operand_q[30:0]),
    .b(twiddle_q),
    .product(product)
  );

  // PRODUCT COLLECTOR
  always_ff @(posedge clk) begin
    collect_q <= {1'b0, product, collect_q[127:32]};
  end

  assign product_word = {1'b0, product, collect_q[127:32]};

  // DEGREE CHECK
  // For canonical limbs x - y is zero exactly when x = y, and x + y and x - y are both zero exactly
  // when x = y = 0, so the check compares the operands and leaves the adders off its path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonzero_q <= 1'b0;
    end else if (check_clear) begin
      nonzero_q <= 1'b0;
    end else if (check) begin
      if (check_sum) begin
        nonzero_q <= nonzero_q | (|first_q) | (|read_q);
      end else begin
        nonzero_q <= nonzero_q | (first_q != read_q);
      end
    end
  end

  assign nonzero = nonzero_q;

endmodule
