// Core side of the register port, with the status, error and count registers and the table access.
module reg_core
  import madrone_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request_level,
  input  logic         request_write,
  input  logic [11:0]  request_address,
  input  logic [31:0]  request_wdata,
  output logic         acknowledge_level,
  output logic [31:0]  acknowledge_rdata,
  input  logic         transform_running,
  input  logic [1:0]   pair_full,
  input  logic         grind_busy,
  input  logic         grind_open,
  input  logic         frame_length_error,
  input  logic         frame_canonical_error,
  input  logic         grind_bad_command,
  input  logic         frame_done,
  input  logic         grind_done,
  output logic         grind_abort,
  output logic         access_request,
  output logic         access_write,
  output logic [8:0]   access_index,
  output logic [31:0]  access_wdata,
  input  logic         access_grant,
  input  logic         access_done,
  input  logic [31:0]  access_rdata,
  output logic         table_access_waiting
);

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    DECODE = 3'd1,
    PENDING = 3'd2,
    TABLE = 3'd3,
    ACKNOWLEDGE = 3'd4
  } state_t;

  localparam logic [11:0] REG_GRIND_ABORT = 12'h005;

  state_t state;
  state_t state_next;
  logic request_sync;
  logic capture;
  logic table_accept;
  logic table_window;
  logic write_q;
  logic [11:0] address_q;
  logic [31:0] wdata_q;
  logic register_write;
  logic [2:0] error_q;
  logic [2:0] error_clear;
  logic [15:0] frames_q;
  logic [15:0] grinds_q;
  logic [31:0] read_value;

  // REQUEST SYNCHRONIZER
  sync_bit u_request_sync (
    .clk(clk),
    .clear_n(1'b1),
    .d(request_level),
    .q(request_sync)
  );

  // ACCESS STATE MACHINE
  assign capture = (state == IDLE) & request_sync & rst_n;
  assign table_window = address_q[11:9] == REG_TABLE_WINDOW;
  assign table_access_waiting = (state == PENDING) & request_sync & rst_n;
  assign table_accept = table_access_waiting & access_grant;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (capture) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (table_window) begin
          state_next = PENDING;
        end else if (request_sync) begin
          state_next = ACKNOWLEDGE;
        end else begin
          state_next = IDLE;
        end
      end
      PENDING: begin
        if (!request_sync) begin
          state_next = IDLE;
        end else if (table_accept) begin
          state_next = TABLE;
        end
      end
      TABLE: begin
        if (access_done) begin
          state_next = request_sync ? ACKNOWLEDGE : IDLE;
        end
      end
      ACKNOWLEDGE: begin
        if (!request_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase

    // A core reset forces the machine idle only once the request has fallen, so an access
    // that was taken before the reset still completes and keeps its acknowledge.
    if (!rst_n && !request_sync) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
    acknowledge_level <= state_next == ACKNOWLEDGE;
    access_request <= table_accept;
  end

  // CAPTURED ACCESS
  always_ff @(posedge clk) begin
    if (capture) begin
      write_q <= request_write;
      address_q <= request_address;
      wdata_q <= request_wdata;
    end
  end

  assign access_write = write_q;
  assign access_index = address_q[8:0];
  assign access_wdata = wdata_q;

  // REGISTERS
  assign register_write = (state == DECODE) & write_q;
  assign error_clear = (register_write && address_q == REG_ERROR) ? wdata_q[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= 3'b000;
      frames_q <= 16'd0;
      grinds_q <= 16'd0;
    end else begin
      error_q <= (error_q & ~error_clear) | {grind_bad_command, frame_canonical_error, frame_length_error};
      frames_q <= frames_q + {15'd0, frame_done};
      grinds_q <= grinds_q + {15'd0, grind_done};
    end
  end

  // GRIND ABORT
  // A pulse one cycle long, performed in the decode cycle of the write. The core reset
  // clears it, so a write decoded during a reset aborts nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grind_abort <= 1'b0;
    end else begin
      grind_abort <= register_write & (address_q == REG_GRIND_ABORT) & wdata_q[0];
    end
  end

  always_comb begin
    case (address_q)
      REG_ID: read_value = BLOCK_ID;
      REG_STATUS: read_value = {27'd0, grind_open, grind_busy, pair_full, transform_running};
      REG_ERROR: read_value = {29'd0, error_q};
      REG_FRAMES: read_value = {16'd0, frames_q};
      REG_GRINDS: read_value = {16'd0, grinds_q};
      default: read_value = 32'd0;
    endcase
  end

  // READ DATA
  // A write returns zero.
  always_ff @(posedge clk) begin
    if (state == DECODE && !table_window) begin
      acknowledge_rdata <= write_q ? 32'd0 : read_value;
    end else if (state == TABLE && access_done) begin
      acknowledge_rdata <= write_q ? 32'd0 : access_rdata;
    end
  end

endmodule
