// Port gate register at the block's edge: closes with the reset pin and opens with the synchronous release.
module port_open (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  input  logic rst_early_n,   // rst_sync_n one edge early
  output logic open
);

  logic closed_next;
  logic open_q;

  // GATE REGISTER
  // The register holds the closed state as its set state, so that QN is the gate and the
  // pin closes it at once. A reset of the specified length spans the edge at which
  // rst_early_n falls, and rst_early_n stays low until the third edge after the pin rises,
  // so the set is released with D at the set value. The release therefore needs no
  // synchronizer and only the pin's own timing exception.
  assign closed_next = ~rst_early_n;

  DFFASRHQNx1_ASAP7_75t_L u_register (
    .CLK(clk),
    .D(closed_next),
    .RESETN(1'b1),
    .SETN(rst_pin_n),
    .QN(open_q)
  );

  // TEST BYPASS
  // In test mode the gate follows the pin, as the reset synchronizers' outputs do. The pin
  // also gates the register's output, so the gate falls in the pin's own time step.
  AO22x1_ASAP7_75t_L u_bypass_gate (
    .A1(test_mode),
    .A2(rst_pin_n),
    .B1(open_q),
    .B2(rst_pin_n),
    .Y(open)
  );

endmodule
