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
  input  logic [NONCE_BITS-1:0] start_nonce,
  input  logic                  grind_abort,
  output logic                  stop,
  output logic                  result_taken,

  output logic [NONCE_BITS-1:0] gr_tdata,
  output logic                  gr_tvalid,
  input  logic                  gr_tready,
  output logic                  gr_tlast,
  output logic [1:0]            gr_tuser,

  output logic                  grind_done,         // one cycle per accepted result
  output logic                  search_open         // to STATUS[4]
);

  localparam logic [1:0] GRIND_ABORTED = 2'd3;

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
  logic                    abort_request;
  logic [NONCE_BITS-1:0]   resume_nonce_q;       // base of the oldest batch not judged
  logic [NONCE_BITS-1:0]   resume_nonce;
  logic                    aborted;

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

  // ABORT REQUEST
  // The register core sits at the south edge, so its pulse is registered once more here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_request <= 1'b0;
    end else begin
      abort_request <= grind_abort;
    end
  end

  // RESUME NONCE
  // Slots arrive in batch order, so each registered pair closes the oldest batch in flight.
  // The pair of the last batch would carry the count past 2^64 - 1, but that pair ends the
  // search as exhausted in the same cycle.
  assign resume_nonce = slot_valid[0] ? resume_nonce_q + NONCE_BITS'(BATCH_NONCES) : resume_nonce_q;

  always_ff @(posedge clk) begin
    if (!grinding) begin
      resume_nonce_q <= start_nonce;
    end else begin
      resume_nonce_q <= resume_nonce;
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
  assign aborted = open & abort_request & ~found & ~exhausted & ~bad_command;
  assign load = found | exhausted | bad_command | aborted;
  assign search_open = open;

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
      end else if (aborted) begin
        gr_tdata <= resume_nonce;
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
      end else if (aborted) begin
        gr_tuser <= GRIND_ABORTED;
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
