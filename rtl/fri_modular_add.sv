// Sum of two canonical BabyBear residues, reduced once.
module fri_modular_add (
  input  logic [30:0] a,
  input  logic [30:0] b,
  output logic [30:0] sum
);
  import madrone_pkg::*;

  logic [31:0] full_sum;
  logic [32:0] reduced;

  assign full_sum = {1'b0, a} + {1'b0, b};
  assign reduced = {1'b0, full_sum} - {2'b00, FIELD_PRIME};
  assign sum = reduced[32] ? full_sum[30:0] : reduced[30:0];

endmodule
