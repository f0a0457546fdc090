// Coefficient stream: reads the 32 scaled coefficients of a pair and sends them as one frame.
module fri_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         start_pair,
  input  logic         start_pass,
  output logic         busy,
  output logic         read_valid,       // loaded into the SRAM inputs at the end of this cycle
  output logic [4:0]   read_address,
  input  logic [127:0] pair0_a_data,
  input  logic [127:0] pair1_a_data,
  output logic [127:0] cf_tdata,
  output logic         cf_tvalid,
  input  logic         cf_tready,
  output logic         cf_tlast,
  output logic         cf_tuser,
  output logic         frame_done        // the port took the last beat at the last edge
);

  logic         busy_q;
  logic         pair_q;
  logic         pass_q;
  logic [5:0]   issue_q;      // next beat to read
  logic         port_valid_q; // read sits on the SRAM inputs
  logic [4:0]   port_index_q;
  logic         data_valid_q; // read data is on the SRAM outputs
  logic [4:0]   data_index_q;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         slice_ready;
  logic         flush;

  // A beat that meets a full slice cannot wait, because the SRAM output is valid for one cycle
  // only. It and the read behind it are dropped and read again. Reads look only at the slice's
  // registered ready, since cf_tready arrives late in the cycle and drives the slice alone.
  assign flush = data_valid_q & ~slice_ready;
  assign read_valid = busy_q & ~issue_q[5];
  assign read_address = issue_q[4:0];
  assign busy = busy_q;

  // FRAME
  // The frame ends when its last beat has left the port, not when it enters the slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      pair_q <= 1'b0;
      pass_q <= 1'b0;
    end else begin
      if (start) begin
        busy_q <= 1'b1;
        pair_q <= start_pair;
        pass_q <= start_pass;
      end else if (frame_done) begin
        busy_q <= 1'b0;
      end
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q <= '0;
      port_valid_q <= 1'b0;
      port_index_q <= '0;
      data_valid_q <= 1'b0;
      data_index_q <= '0;
    end else if (start) begin
      issue_q <= '0;
    end else if (flush) begin
      issue_q <= {1'b0, data_index_q};
      port_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      port_valid_q <= read_valid;
      port_index_q <= issue_q[4:0];
      data_valid_q <= port_valid_q;
      data_index_q <= port_index_q;
      if (read_valid) begin
        issue_q <= issue_q + 6'd1;
      end
    end
  end

  // PORT SLICE
  assign beat_data = pair_q ? pair1_a_data : pair0_a_data;
  assign beat_last = data_index_q == 5'd31;

  axis_ready_slice #(
    .WIDTH(128)
  ) u_slice (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(beat_data),
    .in_last(beat_last),
    .in_user(pass_q),
    .in_valid(data_valid_q),
    .in_ready(slice_ready),
    .out_data(cf_tdata),
    .out_last(cf_tlast),
    .out_user(cf_tuser),
    .out_valid(cf_tvalid),
    .out_ready(cf_tready),
    .last_sent(frame_done)
  );

endmodule
