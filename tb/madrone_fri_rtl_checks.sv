module core_register_check (
  input logic clk,
  input logic core_rst_n,             // the core's synchronous reset
  input logic transform_valid,        // any valid bit of the transform's delay lines
  input logic transform_grant,
  input logic table_accept,
  input logic access_request,
  input logic access_done
);

  logic reset_before = 1'b0;
  logic grant_before = 1'b0;
  logic access_before = 1'b0;

  always @(posedge clk) begin
    reset_before <= !core_rst_n;
    grant_before <= transform_grant;
    access_before <= table_accept || access_request || access_done;
  end

  // CONTROL REGISTERS IN RESET
  always @(posedge clk) begin
    if (reset_before && transform_valid)
      $error("%m: transform delay-line valid bits set after a core reset edge");
    if (reset_before && transform_grant)
      $error("%m: table grant set after a core reset edge");
  end

  // TABLE ARBITRATION
  always @(posedge clk) begin
    if (transform_grant && !grant_before && access_before)
      $error("%m: transform granted the table while a table access was accepted");
  end

endmodule

// BINDING
// The check names registers inside the RTL hierarchy, which neither the netlists nor the
// sign-off's flattened mutant copy keep, so only tb/run_bench.sh compiles it.
bind madrone_fri core_register_check u_core_register_check (
  .clk(clk),
  .core_rst_n(core_rst_sync_n),
  .transform_valid(|{u_fri.u_control.line_valid_q, u_fri.u_control.product_valid_q,
                     u_fri.u_control.read_line_q}),
  .transform_grant(transform_grant),
  .table_accept(table_access_waiting & access_grant),
  .access_request(access_request),
  .access_done(access_done)
);
