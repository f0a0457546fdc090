// Two-stage synchronizer for one level signal, with an asynchronous clear.
module sync_bit (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic first_qn;
  logic second_qn;

  // The second stage holds the inverse of the first, so no inverter sits between them.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK(clk),
    .D(d),
    .RESETN(clear_n),
    .SETN(1'b1),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK(clk),
    .D(first_qn),
    .RESETN(1'b1),
    .SETN(clear_n),
    .QN(second_qn)
  );

  assign q = second_qn;

endmodule
