// Register slice for a stream output, with the port register, a skid register and a registered ready.
module axis_ready_slice #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_last,
  input  logic             in_user,
  input  logic             in_valid,
  output logic             in_ready,    // registered: the skid register is empty
  output logic [WIDTH-1:0] out_data,
  output logic             out_last,
  output logic             out_user,
  output logic             out_valid,
  input  logic             out_ready,
  output logic             last_sent    // the port took a TLAST beat at the last edge
);

  logic [WIDTH-1:0] port_data_q;
  logic             port_last_q;
  logic             port_user_q;
  logic             port_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             skid_last_q;
  logic             skid_user_q;
  logic             skid_valid_q;
  logic             last_sent_q;
  logic             take;
  logic             port_free;

  assign in_ready = ~skid_valid_q;
  assign take = in_valid & ~skid_valid_q;
  assign port_free = ~port_valid_q | out_ready;

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      last_sent_q <= 1'b0;
    end else begin
      last_sent_q <= port_valid_q & out_ready & port_last_q;
      if (port_free) begin
        port_valid_q <= skid_valid_q | take;
        skid_valid_q <= 1'b0;
      end else if (take) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  // SKID REGISTER
  // It loads every beat taken, needed or not, so that out_ready reaches none of its enables.
  always_ff @(posedge clk) begin
    if (take) begin
      skid_data_q <= in_data;
      skid_last_q <= in_last;
      skid_user_q <= in_user;
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (port_free) begin
      if (skid_valid_q) begin
        port_data_q <= skid_data_q;
      end else if (in_valid) begin
        port_data_q <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_last_q <= 1'b0;
      port_user_q <= 1'b0;
    end else if (port_free) begin
      if (skid_valid_q) begin
        port_last_q <= skid_last_q;
        port_user_q <= skid_user_q;
      end else if (in_valid) begin
        port_last_q <= in_last;
        port_user_q <= in_user;
      end
    end
  end

  assign out_data = port_data_q;
  assign out_last = port_last_q;
  assign out_user = port_user_q;
  assign out_valid = port_valid_q;
  assign last_sent = last_sent_q;

endmodule
