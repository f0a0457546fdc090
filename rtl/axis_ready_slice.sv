// Register slice for a stream output: two beat registers behind a registered ready.
module axis_ready_slice #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_last,
  input  logic             in_user,
  input  logic             in_valid,
  output logic             in_ready,    // registered: fewer than two beats held
  output logic [WIDTH-1:0] out_data,
  output logic             out_last,
  output logic             out_user,
  output logic             out_valid,
  input  logic             out_ready,
  output logic             last_sent    // the port took a TLAST beat at the last edge
);

  logic [WIDTH-1:0] data_q [2];
  logic [1:0]       last_q;
  logic [1:0]       user_q;
  logic [1:0]       count_q;
  logic             write_q;     // beat register that the next beat fills
  logic             read_q;      // beat register at the port
  logic             last_sent_q;
  logic             take;
  logic             send;

  // The beat registers load from registered state alone, and the port reads one of them
  // through a multiplexer, so out_ready reaches only the count, the read pointer and
  // last_sent. It then drives a handful of loads instead of every data bit's enable.
  assign in_ready = ~count_q[1];
  assign take = in_valid & ~count_q[1];
  assign out_valid = |count_q;
  assign send = out_valid & out_ready;

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      last_sent_q <= 1'b0;
    end else begin
      count_q <= count_q + {1'b0, take} - {1'b0, send};
      last_sent_q <= send & out_last;
      if (take) begin
        write_q <= ~write_q;
      end
      if (send) begin
        read_q <= ~read_q;
      end
    end
  end

  // BEAT REGISTERS
  always_ff @(posedge clk) begin
    if (take) begin
      data_q[write_q] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= '0;
      user_q <= '0;
    end else if (take) begin
      last_q[write_q] <= in_last;
      user_q[write_q] <= in_user;
    end
  end

  assign out_data = data_q[read_q];
  assign out_last = last_q[read_q];
  assign out_user = user_q[read_q];
  assign last_sent = last_sent_q;

endmodule
