// FRI final-layer engine: loads a codeword into a ping-pong SRAM pair, runs the inverse NTT and
// sends the 32 low coefficients with the degree check result.
module fri_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] cw_tdata,
  input  logic         cw_tvalid,
  output logic         cw_tready,
  input  logic         cw_tlast,
  output logic [127:0] cf_tdata,
  output logic         cf_tvalid,
  input  logic         cf_tready,
  output logic         cf_tlast,
  output logic         cf_tuser,
  output logic         transform_request,
  input  logic         transform_grant,
  output logic         table_read,
  output logic [7:0]   table_address,
  input  logic [63:0]  table_data,
  output logic         transform_running,
  output logic [1:0]   pair_full,
  output logic         frame_length_error,
  output logic         frame_canonical_error,
  output logic         frame_done
);

  // PAIR STATE
  logic       load_pair_q;        // pair that the next frame fills
  logic       transform_pair_q;   // pair that the next transform uses
  logic       output_pair_q;      // pair whose frame leaves next
  logic [1:0] full_q;             // pairs that hold a whole frame
  logic       loading_q;          // the load pair has taken a frame's first beat, not its last
  logic [1:0] fault_q;
  logic [1:0] transformed_q;
  logic [1:0] pass_q;
  logic       block_q;
  logic [1:0] frames_in_q;        // frames whose TLAST the port took and whose output has not left
  logic [1:0] frames_in_next;
  logic       port_frame_end;
  logic       request_q;
  logic       waiting;
  logic       start;
  logic       output_start;
  logic [1:0] full_next;

  // LOADER
  logic         load_write;
  logic [7:0]   load_address;
  logic [127:0] load_data;
  logic         frame_end;
  logic         length_fault;
  logic         canonical_fault;

  // TRANSFORM
  logic         running;
  logic         transform_done;
  logic         table_release;
  logic         read_valid;
  logic         read_from_b;
  logic [7:0]   read_address;
  logic         capture;
  logic         capture_from_b;
  logic         twiddle_load;
  logic         twiddle_scale;
  logic         operand_load;
  logic         operand_from_sum;
  logic         check;
  logic         check_sum;
  logic         sum_write;
  logic         sum_write_to_b;
  logic [7:0]   sum_address;
  logic         product_write;
  logic         product_write_to_b;
  logic [7:0]   product_address;
  logic [127:0] sum_word;
  logic [127:0] product_word;
  logic         nonzero;

  // OUTPUT
  logic         output_busy;
  logic         output_read;
  logic [4:0]   output_address;

  // SRAM INPUTS
  logic [1:0]   enable_a_q;
  logic [1:0]   write_a_q;
  logic [7:0]   address_a_q [2];
  logic [127:0] write_data_a_q [2];
  logic [1:0]   enable_b_q;
  logic         write_b_q;
  logic [7:0]   address_b_q;
  logic [127:0] write_data_b_q;
  logic [127:0] read_data_a [2];
  logic [127:0] read_data_b [2];

  // LOADER
  fri_loader u_loader (
    .clk(clk),
    .rst_n(rst_n),
    .cw_tdata(cw_tdata),
    .cw_tvalid(cw_tvalid),
    .cw_tready(cw_tready),
    .cw_tlast(cw_tlast),
    .block(block_q),
    .pair_free(~full_q[load_pair_q]),
    .write_valid(load_write),
    .write_address(load_address),
    .write_data(load_data),
    .frame_end(frame_end),
    .length_fault(length_fault),
    .canonical_fault(canonical_fault),
    .frame_length_error(frame_length_error),
    .frame_canonical_error(frame_canonical_error)
  );

  // PAIR BOOKKEEPING
  // Frames take the pairs in turn, so three pointers keep the input order through transform and
  // output.
  assign waiting = full_q[transform_pair_q] & ~transformed_q[transform_pair_q] & ~running;
  assign start = waiting & request_q & transform_grant;
  assign output_start = transformed_q[output_pair_q] & ~output_busy;

  // The pair is released, and the frame count falls, one cycle after the coefficient port takes
  // the frame's last beat. Released when that beat enters the output slice, the pair would open
  // cw_tready while the beat still waits there behind a low cf_tready.
  always_comb begin
    full_next = full_q;
    if (frame_end) begin
      full_next[load_pair_q] = 1'b1;
    end
    if (frame_done) begin
      full_next[output_pair_q] = 1'b0;
    end
  end

  // PORT FRAME COUNT
  // The input closes at the edge that takes the TLAST which leaves both pairs taken, because the
  // skid buffer would otherwise accept a beat of a third frame.
  assign port_frame_end = cw_tvalid & cw_tready & cw_tlast;

  always_comb begin
    frames_in_next = frames_in_q;
    if (port_frame_end && !frame_done) begin
      frames_in_next = frames_in_q + 2'd1;
    end
    if (frame_done && !port_frame_end) begin
      frames_in_next = frames_in_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pair_q <= 1'b0;
      transform_pair_q <= 1'b0;
      output_pair_q <= 1'b0;
      full_q <= '0;
      loading_q <= 1'b0;
      fault_q <= '0;
      transformed_q <= '0;
      pass_q <= '0;
      block_q <= 1'b0;
      frames_in_q <= '0;
      request_q <= 1'b0;
    end else begin
      full_q <= full_next;
      if (frame_end) begin
        loading_q <= 1'b0;
      end else if (load_write) begin
        loading_q <= 1'b1;
      end
      block_q <= frames_in_next[1];
      frames_in_q <= frames_in_next;
      if (frame_end) begin
        load_pair_q <= ~load_pair_q;
        fault_q[load_pair_q] <= length_fault | canonical_fault;
      end
      if (running) begin
        request_q <= request_q & ~table_release;
      end else begin
        request_q <= waiting;
      end
      if (transform_done) begin
        transform_pair_q <= ~transform_pair_q;
        transformed_q[transform_pair_q] <= 1'b1;
        pass_q[transform_pair_q] <= ~fault_q[transform_pair_q] & ~nonzero;
      end
      if (frame_done) begin
        output_pair_q <= ~output_pair_q;
        transformed_q[output_pair_q] <= 1'b0;
      end
    end
  end

  assign transform_request = request_q;
  assign transform_running = running;
  // A pair is taken from the edge that writes a frame's first beat into it: the load pair
  // shows as taken while its frame arrives, and full_q takes over at the frame's end. The
  // loader's own flow control reads full_q alone.
  assign pair_full = full_q | {loading_q & load_pair_q, loading_q & ~load_pair_q};

  // TRANSFORM
  fri_ntt_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .running(running),
    .done(transform_done),
    .table_release(table_release),
    .read_valid(read_valid),
    .read_from_b(read_from_b),
    .read_address(read_address),
    .capture(capture),
    .capture_from_b(capture_from_b),
    .table_read(table_read),
    .table_address(table_address),
    .twiddle_load(twiddle_load),
    .twiddle_scale(twiddle_scale),
    .operand_load(operand_load),
    .operand_from_sum(operand_from_sum),
    .check(check),
    .check_sum(check_sum),
    .sum_write(sum_write),
    .sum_write_to_b(sum_write_to_b),
    .sum_address(sum_address),
    .product_write(product_write),
    .product_write_to_b(product_write_to_b),
    .product_address(product_address)
  );

  fri_butterfly u_butterfly (
    .clk(clk),
    .rst_n(rst_n),
    .transform_pair(transform_pair_q),
    .pair0_a_data(read_data_a[0]),
    .pair0_b_data(read_data_b[0]),
    .pair1_a_data(read_data_a[1]),
    .pair1_b_data(read_data_b[1]),
    .table_data(table_data),
    .capture(capture),
    .capture_from_b(capture_from_b),
    .twiddle_load(twiddle_load),
    .twiddle_scale(twiddle_scale),
    .operand_load(operand_load),
    .operand_from_sum(operand_from_sum),
    .check_clear(start),
    .check(check),
    .check_sum(check_sum),
    .sum_word(sum_word),
    .product_word(product_word),
    .nonzero(nonzero)
  );

  // OUTPUT
  fri_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .start(output_start),
    .start_pair(output_pair_q),
    .start_pass(pass_q[output_pair_q]),
    .busy(output_busy),
    .read_valid(output_read),
    .read_address(output_address),
    .pair0_a_data(read_data_a[0]),
    .pair1_a_data(read_data_a[1]),
    .cf_tdata(cf_tdata),
    .cf_tvalid(cf_tvalid),
    .cf_tready(cf_tready),
    .cf_tlast(cf_tlast),
    .cf_tuser(cf_tuser),
    .frame_done(frame_done)
  );

  // SRAM INPUT REGISTERS
  // Loader, transform and output never work on the same pair at once, and the transform schedule
  // gives each SRAM at most one access a cycle, so one source at most claims each port.
  for (genvar p = 0; p < 2; p++) begin : g_port_a
    logic load_here;
    logic transform_here;
    logic output_here;

    assign load_here = load_write & (load_pair_q == 1'(p));
    assign transform_here = running & (transform_pair_q == 1'(p));
    assign output_here = output_read & (output_pair_q == 1'(p));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_a_q[p] <= 1'b0;
        write_a_q[p] <= 1'b0;
      end else begin
        enable_a_q[p] <= load_here | output_here
          | (transform_here & ((read_valid & ~read_from_b) | (sum_write & ~sum_write_to_b)
          | (product_write & ~product_write_to_b)));
        write_a_q[p] <= load_here
          | (transform_here & ((sum_write & ~sum_write_to_b) | (product_write & ~product_write_to_b)));
      end
    end

    always_ff @(posedge clk) begin
      if (load_here) begin
        address_a_q[p] <= load_address;
        write_data_a_q[p] <= load_data;
      end else if (output_here) begin
        address_a_q[p] <= {3'd0, output_address};
      end else if (transform_here & sum_write & ~sum_write_to_b) begin
        address_a_q[p] <= sum_address;
        write_data_a_q[p] <= sum_word;
      end else if (transform_here & product_write & ~product_write_to_b) begin
        address_a_q[p] <= product_address;
        write_data_a_q[p] <= product_word;
      end else if (transform_here & read_valid & ~read_from_b) begin
        address_a_q[p] <= read_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_b_q <= '0;
      write_b_q <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        enable_b_q[p] <= running & (transform_pair_q == 1'(p))
          & ((read_valid & read_from_b) | (sum_write & sum_write_to_b) | (product_write & product_write_to_b));
      end
      write_b_q <= (sum_write & sum_write_to_b) | (product_write & product_write_to_b);
    end
  end

  always_ff @(posedge clk) begin
    if (sum_write & sum_write_to_b) begin
      address_b_q <= sum_address;
      write_data_b_q <= sum_word;
    end else if (product_write & product_write_to_b) begin
      address_b_q <= product_address;
      write_data_b_q <= product_word;
    end else if (read_valid & read_from_b) begin
      address_b_q <= read_address;
    end
  end

  // SRAMS
  sram_256x128 u_pair0_a (
    .clk(clk),
    .enable(enable_a_q[0]),
    .write(write_a_q[0]),
    .address(address_a_q[0]),
    .write_data(write_data_a_q[0]),
    .read_data(read_data_a[0])
  );

  sram_256x128 u_pair0_b (
    .clk(clk),
    .enable(enable_b_q[0]),
    .write(write_b_q),
    .address(address_b_q),
    .write_data(write_data_b_q),
    .read_data(read_data_b[0])
  );

  sram_256x128 u_pair1_a (
    .clk(clk),
    .enable(enable_a_q[1]),
    .write(write_a_q[1]),
    .address(address_a_q[1]),
    .write_data(write_data_a_q[1]),
    .read_data(read_data_a[1])
  );

  sram_256x128 u_pair1_b (
    .clk(clk),
    .enable(enable_b_q[1]),
    .write(write_b_q),
    .address(address_b_q),
    .write_data(write_data_b_q),
    .read_data(read_data_b[1])
  );

endmodule
