// Register port front end on reg_clk, which holds a request towards the core until its acknowledge returns.
module reg_front (
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         test_mode,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         request_level,
  output logic         request_write,
  output logic [11:0]  request_address,
  output logic [31:0]  request_wdata,
  input  logic         acknowledge_level,
  input  logic [31:0]  acknowledge_rdata
);

  logic rst_async_n;
  logic rst_sync_n;
  logic rst_early_n;
  logic acknowledge_sync;
  logic request_q;
  logic acknowledge_q;
  logic capture;
  logic complete;

  // RESET AND ACKNOWLEDGE SYNCHRONIZERS
  reset_sync u_reset_sync (
    .clk(reg_clk),
    .rst_pin_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_async_n(rst_async_n),
    .rst_sync_n(rst_sync_n),
    .rst_early_n(rst_early_n)
  );

  sync_bit u_acknowledge_sync (
    .clk(reg_clk),
    .clear_n(1'b1),
    .d(acknowledge_level),
    .q(acknowledge_sync)
  );

  // HANDSHAKE
  // A new request also waits for the core's acknowledge to be seen low. After a reset of
  // this domain alone, that keeps the late acknowledge of an old access from ending a new one.
  // No request is taken once a reset has begun: rst_early_n falls one edge before rst_sync_n,
  // so request_q never rises at the edge at which rst_sync_n falls.
  assign capture = reg_req & ~request_q & ~acknowledge_q & ~acknowledge_sync & rst_early_n;
  assign complete = request_q & ~acknowledge_q & acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (!rst_sync_n) begin
      request_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      if (capture) begin
        request_q <= 1'b1;
      end else if (acknowledge_q && !reg_req) begin
        request_q <= 1'b0;
      end

      if (complete) begin
        acknowledge_q <= 1'b1;
      end else if (!request_q && !acknowledge_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // CAPTURED ACCESS
  always_ff @(posedge reg_clk) begin
    if (capture) begin
      request_write <= reg_we;
      request_address <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (complete) begin
      reg_rdata <= acknowledge_rdata;
    end
  end

  // RESET GATING
  // The request is gated by the synchronous reset, one edge before request_q clears, so at
  // power-up the core sees it low in time for its own reset to idle the access logic.
  // The gate's inputs never move against each other at one edge: request_q is low while
  // rst_sync_n is low, so it is low when rst_sync_n rises, and it rises only at an edge at
  // which rst_early_n was high, so rst_sync_n stays high there. The gate cannot glitch.
  assign reg_ack = acknowledge_q & rst_async_n;
  assign request_level = request_q & rst_sync_n;

endmodule
