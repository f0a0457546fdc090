// LANE CLOCK GATES
// The cell's latch is open while CLK is low, so the enable is taken at the falling edge.
module clock_gate_check (
  input logic CLK,
  input logic ENA,
  input logic GCLK
);

  bit armed = 1'b0;
  logic enabled = 1'b0;

  always @(negedge CLK) begin
    enabled <= ENA;
    armed <= 1'b1;
  end

  always @(posedge GCLK) begin
    if (armed && !enabled && madrone_fri_tb.scan_en !== 1'b1)
      $error("%m: lane clock rose with its gate disabled in functional mode");
  end

endmodule

// SYNCHRONIZER STAGES
// Every stage of the reset, request and acknowledge synchronizers takes the rising edge of
// its clock, so its clock pin follows clk or reg_clk as they enter the block.
module synchronizer_check (
  input logic CLK
);

  always @(CLK) begin
    if ($realtime > 0 && CLK !== madrone_fri_tb.clk && CLK !== madrone_fri_tb.reg_clk)
      $error("%m: synchronizer stage clocked by neither clk nor reg_clk");
  end

endmodule

// BINDINGS
// The checks sit in the kit cells, which keep their names when the sign-off flattens the RTL
// for its mutants. They read the cells' pins, so only RTL runs compile them: the sign-off's
// extra bench and tb/run_bench.sh.
bind ICGx2_ASAP7_75t_L clock_gate_check u_clock_gate_check (
  .CLK(CLK),
  .ENA(ENA),
  .GCLK(GCLK)
);

bind DFFASRHQNx1_ASAP7_75t_L synchronizer_check u_synchronizer_check (
  .CLK(CLK)
);
