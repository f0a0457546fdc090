// Stage and butterfly sequencer of the inverse NTT, with the delay lines that time its writes.
module fri_ntt_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       running,
  output logic       done,                // last write of the transform is issued in this cycle
  output logic       table_release,       // the transform reads the table no more
  // SOURCE READ, loaded into the SRAM inputs at the end of this cycle
  output logic       read_valid,
  output logic       read_from_b,
  output logic [7:0] read_address,
  // READ DATA CAPTURE
  output logic       capture,
  output logic       capture_from_b,
  // TABLE
  output logic       table_read,
  output logic [7:0] table_address,
  output logic       twiddle_load,
  output logic       twiddle_scale,       // take bits 31:0 (scale) instead of 63:32 (twiddle)
  // BUTTERFLY
  output logic       operand_load,
  output logic       operand_from_sum,
  output logic       check,
  output logic       check_sum,
  // WRITES, loaded into the SRAM inputs at the end of this cycle
  output logic       sum_write,
  output logic       sum_write_to_b,
  output logic [7:0] sum_address,
  output logic       product_write,
  output logic       product_write_to_b,
  output logic [7:0] product_address
);

  // The product of an operand loaded at the end of cycle t is in the multiplier's output register
  // from cycle t + 6. Changing it moves every product write and needs the stage lengths rechecked.
  localparam int MULTIPLY_LATENCY = 5;
  localparam int PRODUCT_DELAY = MULTIPLY_LATENCY + 4;

  // Stages 1 to 6 last 514 cycles, two more than their issue slots, so that the next stage's reads
  // fall between this stage's last writes to the same SRAM. Stage 8 reads every cycle, so it waits
  // for the last write of stage 7.
  localparam logic [9:0] STAGE_LAST = 10'd513;
  localparam logic [9:0] STAGE_SEVEN_LAST = 10'd521;
  localparam logic [9:0] STAGE_EIGHT_LAST = 10'd261;
  localparam logic [9:0] STAGE_EIGHT_RELEASE = 10'd252;

  typedef struct packed {
    logic       final_stage;
    logic       low;
    logic       from_b;
    logic [7:0] top;
    logic [7:0] product_address;   // bottom position, or in stage 8 the coefficient index
    logic       table_valid;
    logic [7:0] table_index;
  } butterfly_t;

  typedef struct packed {
    logic       to_b;
    logic [7:0] address;
  } product_t;

  logic [2:0]  stage_q;     // 0 to 7 for stages 1 to 8
  logic [9:0]  count_q;
  logic        running_q;
  logic        final_stage;
  logic        stage_end;
  logic        issue_active;
  logic [6:0]  index;
  logic [7:0]  half;
  logic [7:0]  top;
  logic [7:0]  bottom;
  logic [4:0]  coefficient;
  logic        launch;
  butterfly_t  launched;
  logic [3:0]  line_valid_q;
  butterfly_t  line_q [4];
  logic [PRODUCT_DELAY-1:0] product_valid_q;
  product_t    product_q [PRODUCT_DELAY];
  logic [1:0]  read_line_q;
  logic [1:0]  read_from_b_q;

  assign final_stage = stage_q == 3'd7;

  // STAGE AND COUNT
  always_comb begin
    if (final_stage) begin
      stage_end = count_q == STAGE_EIGHT_LAST;
    end else if (stage_q == 3'd6) begin
      stage_end = count_q == STAGE_SEVEN_LAST;
    end else begin
      stage_end = count_q == STAGE_LAST;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      stage_q <= '0;
      count_q <= '0;
    end else if (start) begin
      running_q <= 1'b1;
      stage_q <= '0;
      count_q <= '0;
    end else if (running_q) begin
      if (stage_end) begin
        count_q <= '0;
        stage_q <= stage_q + 3'd1;
        if (final_stage) begin
          running_q <= 1'b0;
        end
      end else begin
        count_q <= count_q + 10'd1;
      end
    end
  end

  assign running = running_q;
  assign done = running_q & final_stage & stage_end;
  assign table_release = running_q & final_stage & (count_q == STAGE_EIGHT_RELEASE);

  // SOURCE ADDRESSES
  // Stages 1 to 7 issue one butterfly every four cycles (top read, bottom read, two idle), stage 8
  // one every two cycles.
  always_comb begin
    if (final_stage) begin
      issue_active = running_q & ~count_q[9] & ~count_q[8];
      index = count_q[7:1];
    end else begin
      issue_active = running_q & ~count_q[9];
      index = count_q[8:2];
    end
  end

  // The top position puts a zero into the butterfly index at bit 7 - stage, the bottom a one.
  assign half = 8'd128 >> stage_q;
  assign top = ({1'b0, index} & (half - 8'd1)) | (({1'b0, index} & ~(half - 8'd1)) << 1);

  assign bottom = top | half;

  // Stage 8 butterfly 4n leaves b_i at position 8n, with i the 5-bit reversal of n.
  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      coefficient[bit_index] = index[6 - bit_index];
    end
  end

  assign launch = issue_active & (final_stage ? ~count_q[0] : count_q[1:0] == 2'd0);

  // BUTTERFLY CONTEXT
  always_comb begin
    launched.final_stage = final_stage;
    launched.low = index[1:0] == 2'd0;
    launched.from_b = stage_q[0];
    launched.top = top;
    if (final_stage) begin
      launched.product_address = {3'd0, coefficient};
      launched.table_valid = index[1:0] == 2'd0;
      launched.table_index = {3'd0, coefficient};
    end else begin
      launched.product_address = bottom;
      launched.table_valid = 1'b1;
      launched.table_index = {1'b0, 7'(index << stage_q)};
    end
  end

  // SOURCE READ
  assign read_valid = issue_active & (final_stage ? 1'b1 : ~count_q[1]);
  assign read_from_b = stage_q[0];
  assign read_address = count_q[0] ? bottom : top;

  // DELAY LINES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid_q <= '0;
      product_valid_q <= '0;
      read_line_q <= '0;
    end else begin
      line_valid_q <= {line_valid_q[2:0], launch};
      product_valid_q <= {product_valid_q[PRODUCT_DELAY-2:0], twiddle_load};
      read_line_q <= {read_line_q[0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    line_q[0] <= launched;
    for (int k = 1; k < 4; k++) begin
      line_q[k] <= line_q[k - 1];
    end
    product_q[0].to_b <= ~line_q[3].from_b & ~line_q[3].final_stage;
    product_q[0].address <= line_q[3].product_address;
    for (int k = 1; k < PRODUCT_DELAY; k++) begin
      product_q[k] <= product_q[k - 1];
    end
    read_from_b_q <= {read_from_b_q[0], read_from_b};
  end

  // READ DATA CAPTURE
  assign capture = read_line_q[1];
  assign capture_from_b = read_from_b_q[1];

  // TABLE READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read <= 1'b0;
      table_address <= '0;
    end else begin
      table_read <= line_valid_q[1] & line_q[1].table_valid;
      table_address <= line_q[1].table_index;
    end
  end

  // BUTTERFLY ARITHMETIC
  assign twiddle_load = line_valid_q[3] & (~line_q[3].final_stage | line_q[3].low);
  assign twiddle_scale = line_q[3].final_stage;
  assign operand_load = twiddle_load;
  assign operand_from_sum = line_q[3].final_stage;
  assign check = line_valid_q[3] & line_q[3].final_stage;
  assign check_sum = ~line_q[3].low;

  // WRITES
  assign sum_write = line_valid_q[3] & ~line_q[3].final_stage;
  assign sum_write_to_b = ~line_q[3].from_b;
  assign sum_address = line_q[3].top;
  assign product_write = product_valid_q[PRODUCT_DELAY - 1];
  assign product_write_to_b = product_q[PRODUCT_DELAY - 1].to_b;
  assign product_address = product_q[PRODUCT_DELAY - 1].address;

endmodule
