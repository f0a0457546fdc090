// Reset synchronizer: asserts at once, releases on the clock.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_async_n,   // asynchronous assertion, for handshake gating
  output logic rst_sync_n,    // synchronous assertion and release
  output logic rst_early_n    // rst_sync_n one edge early, without the test bypass
);

  logic first_qn;
  logic second_qn;
  logic functional_mode;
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

  // TEST BYPASS
  // The bypass multiplexers are kit cells, kept through synthesis, so that case analysis on
  // test_mode stops the raw reset at them. Merged into the logic below, the reset pin
  // reached every synchronously reset register in the timing graph.
  INVx1_ASAP7_75t_L u_bypass_select (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass_async (
    .A1(test_mode),
    .A2(rst_pin_n),
    .B1(functional_mode),
    .B2(second_qn),
    .Y(release_n)
  );

  assign rst_async_n = release_n;

  // SYNCHRONOUS ASSERTION
  // Two more stages make the assertion land on a clock edge as well, so that logic which
  // must survive a reset never sees it arrive between edges.
  always_ff @(posedge clk) begin
    late_first_q <= release_n;
    late_second_q <= late_first_q;
  end

  AO22x1_ASAP7_75t_L u_bypass_sync (
    .A1(test_mode),
    .A2(rst_pin_n),
    .B1(functional_mode),
    .B2(late_second_q),
    .Y(rst_sync_n)
  );

  // EARLY RELEASE
  // The first late stage is past the metastable ones, so it may load several registers.
  // Registers at the block's edges take it to release on the edge at which rst_sync_n does.
  assign rst_early_n = late_first_q;

endmodule
