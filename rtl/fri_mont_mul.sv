// Montgomery product a * b * 2^-32 mod p, five register stages from operands to result.
module fri_mont_mul (
  input  logic        clk,
  input  logic [30:0] a,
  input  logic [30:0] b,
  output logic [30:0] product
);
  import madrone_pkg::*;

  logic [38:0] partial_q [4];    // a times one byte of b
  logic [61:0] full_q;
  logic [61:0] full_delay_q;
  logic [31:0] quotient;
  logic [31:0] quotient_q;
  logic [63:0] quotient_times_prime;
  logic [63:0] reduction;
  logic [31:0] reduced_q;
  logic [32:0] corrected;

  // PARTIAL PRODUCTS
  // Four narrow products keep the first stage inside the period, where two 31 x 16 products left
  // a few picoseconds.
  always_ff @(posedge clk) begin
    partial_q[0] <= a * b[7:0];
    partial_q[1] <= a * b[15:8];
    partial_q[2] <= a * b[23:16];
    partial_q[3] <= a * {1'b0, b[30:24]};
  end

  // FULL PRODUCT
  always_ff @(posedge clk) begin
    full_q <= {23'd0, partial_q[0]} + {15'd0, partial_q[1], 8'd0} + {7'd0, partial_q[2], 16'd0}
      + {partial_q[3][37:0], 24'd0};
  end

  // MONTGOMERY QUOTIENT
  // -p^-1 mod 2^32 is 2^31 - 2^27 - 1, so the quotient needs no multiplier.
  assign quotient = (full_q[31:0] << 31) - (full_q[31:0] << 27) - full_q[31:0];

  always_ff @(posedge clk) begin
    quotient_q <= quotient;
    full_delay_q <= full_q;
  end

  // REDUCTION
  // p = 2^31 - 2^27 + 1, so q * p is two shifts and an add. The sum is exact in 64 bits and its low
  // half is zero.
  assign quotient_times_prime = ({32'd0, quotient_q} << 31) - ({32'd0, quotient_q} << 27) + {32'd0, quotient_q};
  assign reduction = {2'b00, full_delay_q} + quotient_times_prime;

  always_ff @(posedge clk) begin
    reduced_q <= reduction[63:32];
  end

  // FINAL SUBTRACT
  assign corrected = {1'b0, reduced_q} - {2'b00, FIELD_PRIME};

  always_ff @(posedge clk) begin
    if (corrected[32]) begin
      product <= reduced_q[30:0];
    end else begin
      product <= corrected[30:0];
    end
  end

endmodule
