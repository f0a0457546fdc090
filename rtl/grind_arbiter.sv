// Early-exit arbiter at the north end of both tile columns, with the grind result port.
module grind_arbiter
  import madrone_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  column0_valid,
  input  logic                  column0_hit,
  input  logic [NONCE_BITS-1:0] column0_nonce,
  input  logic                  column1_valid,
  input  logic                  column1_hit,
  input  logic [NONCE_BITS-1:0] column1_nonce,

  input  logic                  batch_issued,
  input  logic                  last_batch_issued,
  input  logic                  grinding,
  input  logic                  feeder_idle,
  input  logic                  bad_command,
  output logic                  stop,
  output logic                  result_taken,

  output logic [NONCE_BITS-1:0] gr_tdata,
  output logic                  gr_tvalid,
  input  logic                  gr_tready,
  output logic                  gr_tlast,
  output logic [1:0]            gr_tuser,

  output logic                  grind_done          // one cycle per accepted result
);

  logic [TILE_COLUMNS-1:0] slot_valid;
  logic [TILE_COLUMNS-1:0] slot_hit;
  logic [NONCE_BITS-1:0]   slot0_nonce;
  logic [NONCE_BITS-1:0]   slot1_nonce;
  logic [1:0]              outstanding;          // batches issued and not yet seen here
  logic                    result_loaded;
  logic                    open;
  logic                    hit0;
  logic                    hit1;
  logic                    found;
  logic                    exhausted;
  logic                    load;

  // SLOT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_hit <= '0;
    end else begin
      slot_valid <= {column1_valid, column0_valid};
      slot_hit <= {column1_hit, column0_hit};
    end
  end

  always_ff @(posedge clk) begin
    slot0_nonce <= column0_nonce;
    slot1_nonce <= column1_nonce;
  end

  // BATCH ACCOUNTING
  // At most two batches are in flight, because a batch needs 30 cycles to reach the slots
  // and one is issued every 24.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (!grinding) begin
      outstanding <= '0;
    end else if (batch_issued && !slot_valid[0]) begin
      outstanding <= outstanding + 2'd1;
    end else if (slot_valid[0] && !batch_issued) begin
      outstanding <= outstanding - 2'd1;
    end
  end

  // SELECTION
  // Slots arrive in batch order, so the first one with a hit holds the smallest nonce.
  // Slots after the first result, or outside a grind, are dropped.
  assign open = grinding & ~result_loaded;
  assign hit0 = slot_valid[0] & slot_hit[0];
  assign hit1 = slot_valid[1] & slot_hit[1];
  assign found = open & (hit0 | hit1);
  assign exhausted = open & slot_valid[0] & ~hit0 & ~hit1 & last_batch_issued & (outstanding == 2'd1);
  assign load = found | exhausted | bad_command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_loaded <= 1'b0;
    end else if (load) begin
      result_loaded <= 1'b1;
    end else if (feeder_idle) begin
      result_loaded <= 1'b0;
    end
  end

  assign stop = result_loaded;

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gr_tvalid <= 1'b0;
    end else if (load) begin
      gr_tvalid <= 1'b1;
    end else if (gr_tready) begin
      gr_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (found && hit0) begin
        gr_tdata <= slot0_nonce;
      end else if (found) begin
        gr_tdata <= slot1_nonce;
      end else begin
        gr_tdata <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gr_tuser <= GRIND_FOUND;
    end else if (load) begin
      if (found) begin
        gr_tuser <= GRIND_FOUND;
      end else if (exhausted) begin
        gr_tuser <= GRIND_EXHAUSTED;
      end else begin
        gr_tuser <= GRIND_BAD_COMMAND;
      end
    end
  end

  // Every beat is the last of its frame. TLAST follows the valid register instead of a
  // tie so that the port keeps a timed path from a flop.
  assign gr_tlast = gr_tvalid;

  assign result_taken = result_loaded & ~gr_tvalid;

  // ACCEPTED RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grind_done <= 1'b0;
    end else begin
      grind_done <= gr_tvalid & gr_tready;
    end
  end

endmodule
