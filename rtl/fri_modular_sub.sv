// Difference of two canonical BabyBear residues, reduced once.
module fri_modular_sub (
  input  logic [30:0] a,
  input  logic [30:0] b,
  output logic [30:0] difference
);
  import madrone_pkg::*;

  logic [31:0] full_difference;
  logic [31:0] wrapped;

  assign full_difference = {1'b0, a} - {1'b0, b};
  assign wrapped = full_difference + {1'b0, FIELD_PRIME};
  assign difference = full_difference[31] ? wrapped[30:0] : full_difference[30:0];

endmodule
