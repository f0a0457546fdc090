// Codeword loader: input skid buffer, beat count, frame length and limb range checks.
module fri_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] cw_tdata,
  input  logic         cw_tvalid,
  output logic         cw_tready,
  input  logic         cw_tlast,
  input  logic         block,            // registered: both pairs hold proofs
  input  logic         pair_free,        // the pair that the next frame fills has no proof
  output logic         write_valid,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic         frame_end,        // the TLAST beat is taken in this cycle
  output logic         length_fault,     // valid with frame_end
  output logic         canonical_fault,  // valid with frame_end
  output logic         frame_length_error,
  output logic         frame_canonical_error
);
  import madrone_pkg::*;

  logic [128:0] beat;
  logic         beat_valid;
  logic         take;
  logic [8:0]   count_q;         // beats taken in this frame, held at 256 once the frame runs long
  logic         noncanonical_q;
  logic [3:0]   limb_bad;
  logic         beat_noncanonical;

  // INPUT SKID BUFFER
  axis_skid #(
    .WIDTH(129)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .block(block),
    .in_data({cw_tlast, cw_tdata}),
    .in_valid(cw_tvalid),
    .in_ready(cw_tready),
    .out_data(beat),
    .out_valid(beat_valid),
    .out_ready(pair_free)
  );

  assign take = beat_valid & pair_free;

  // LIMB RANGE
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      limb_bad[j] = beat[32 * j + 31] | (beat[32 * j +: 31] >= FIELD_PRIME);
    end
  end

  assign beat_noncanonical = |limb_bad;

  // SRAM WRITE
  assign write_valid = take & ~count_q[8];
  assign write_address = count_q[7:0];
  assign write_data = beat[127:0];

  // FRAME END
  assign frame_end = take & beat[128];
  assign length_fault = count_q != 9'd255;
  assign canonical_fault = noncanonical_q | beat_noncanonical;

  // BEAT COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      noncanonical_q <= 1'b0;
    end else if (take) begin
      if (beat[128]) begin
        count_q <= '0;
        noncanonical_q <= 1'b0;
      end else begin
        if (!count_q[8]) begin
          count_q <= count_q + 9'd1;
        end
        noncanonical_q <= canonical_fault;
      end
    end
  end

  // ERROR PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_length_error <= 1'b0;
      frame_canonical_error <= 1'b0;
    end else begin
      frame_length_error <= frame_end & length_fault;
      frame_canonical_error <= frame_end & canonical_fault;
    end
  end

endmodule
