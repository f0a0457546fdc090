// Reset synchronizer: asserts at once, releases on the clock.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_async_n,   // asynchronous assertion, for handshake gating
  output logic rst_sync_n     // synchronous assertion and release
);

  logic first_qn;
  logic second_qn;
  logic release_n;
  logic late_first_q;
  logic late_second_q;

  // ASYNCHRONOUS ASSERTION
  // The second stage stores the inverse of the first, so the chain needs no inverter.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_pin_n),
    .SETN(1'b1),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK(clk),
    .D(first_qn),
    .RESETN(1'b1),
    .SETN(rst_pin_n),
    .QN(second_qn)
  );

  assign release_n = test_mode ? rst_pin_n : second_qn;
  assign rst_async_n = release_n;

  // SYNCHRONOUS ASSERTION
  // Two more stages make the assertion land on a clock edge as well, so that logic which
  // must survive a reset never sees it arrive between edges.
  always_ff @(posedge clk) begin
    late_first_q <= release_n;
    late_second_q <= late_first_q;
  end

  assign rst_sync_n = test_mode ? rst_pin_n : late_second_q;

endmodule
