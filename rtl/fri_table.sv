// Twiddle and scale table, shared between the transform and the register port.
module fri_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         transform_request,
  output logic         transform_grant,
  input  logic         table_read,
  input  logic [7:0]   table_address,
  output logic [63:0]  table_data,
  input  logic         access_request,
  input  logic         access_write,
  input  logic [8:0]   access_index,
  input  logic [31:0]  access_wdata,
  input  logic         table_access_waiting,
  output logic         access_grant,
  output logic         access_done,
  output logic [31:0]  access_rdata
);

  logic merge_q;   // the access's word is on the read port
  logic table_idle;
  logic transform_start;
  logic access_cycle;
  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  // ARBITRATION
  // A waiting register access holds off a transform start in the same cycle.
  assign table_idle = ~transform_grant & ~access_request & ~merge_q;
  assign access_grant = table_idle;
  assign transform_start = table_idle & transform_request & ~table_access_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transform_grant <= 1'b0;
    end else begin
      transform_grant <= transform_request & (transform_grant | transform_start);
    end
  end

  // READ-MODIFY-WRITE
  // The stage carries no reset, so an access accepted before a core reset still writes its
  // word back exactly once.
  always_ff @(posedge clk) begin
    merge_q <= access_request;
  end

  assign access_done = merge_q;
  assign access_rdata = access_index[0] ? sram_read_data[63:32] : sram_read_data[31:0];

  always_comb begin
    if (access_index[0]) begin
      sram_write_data = {access_wdata, sram_read_data[31:0]};
    end else begin
      sram_write_data = {sram_read_data[63:32], access_wdata};
    end
  end

  // SRAM PORT
  assign access_cycle = access_request | merge_q;
  assign sram_enable = access_request | (merge_q & access_write) | (transform_grant & table_read);
  assign sram_write = merge_q & access_write;
  assign sram_address = access_cycle ? access_index[8:1] : table_address;

  sram_256x64 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  assign table_data = sram_read_data;

endmodule
