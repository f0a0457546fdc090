// Two-entry skid buffer for a stream input, with a registered ready.
module axis_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             block,       // registered by the user; closes the input
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             main_valid;
  logic             skid_valid;
  logic             take;

  assign in_ready = ~skid_valid & ~block;
  assign take = in_valid & in_ready;

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (out_ready) begin
        skid_valid <= 1'b0;
      end
    end else if (take) begin
      if (main_valid && !out_ready) begin
        skid_valid <= 1'b1;
      end else begin
        main_valid <= 1'b1;
      end
    end else if (out_ready) begin
      main_valid <= 1'b0;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (out_ready) begin
        main_data <= skid_data;
      end
    end else if (take) begin
      if (main_valid && !out_ready) begin
        skid_data <= in_data;
      end else begin
        main_data <= in_data;
      end
    end
  end

  assign out_data = main_data;
  assign out_valid = main_valid;

endmodule
