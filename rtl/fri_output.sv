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
  output logic         last_accept,      // the last beat is accepted in this cycle
  output logic         frame_done
);

  logic       busy_q;
  logic       pair_q;
  logic [5:0] issue_q;      // next beat to read
  logic       port_valid_q; // read sits on the SRAM inputs
  logic [4:0] port_index_q;
  logic       data_valid_q; // read data is on the SRAM outputs
  logic [4:0] data_index_q;
  logic       stall;
  logic       flush;

  // A beat that arrives while the output register is held cannot wait, because the SRAM output is
  // valid for one cycle only. It and the read behind it are dropped and read again. Reads do not
  // look at cf_tready, which arrives late in the cycle.
  assign stall = cf_tvalid & ~cf_tready;
  assign flush = stall & data_valid_q;
  assign read_valid = busy_q & ~issue_q[5];
  assign read_address = issue_q[4:0];
  assign last_accept = cf_tvalid & cf_tready & cf_tlast;
  assign busy = busy_q;

  // FRAME
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      pair_q <= 1'b0;
      cf_tuser <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= last_accept;
      if (start) begin
        busy_q <= 1'b1;
        pair_q <= start_pair;
        cf_tuser <= start_pass;
      end else if (last_accept) begin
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

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cf_tvalid <= 1'b0;
      cf_tlast <= 1'b0;
    end else if (!stall) begin
      cf_tvalid <= data_valid_q;
      if (data_valid_q) begin
        cf_tlast <= data_index_q == 5'd31;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && data_valid_q) begin
      cf_tdata <= pair_q ? pair1_a_data : pair0_a_data;
    end
  end

endmodule
