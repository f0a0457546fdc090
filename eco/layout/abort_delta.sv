// Logic that the grind abort adds to the released top, between its registers' outputs and their D pins.

// REGISTER CORE
// The released registers have scan flops with QN outputs only, so their values enter inverted.
module abort_delta_register (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  state_qn,
  input  logic        write_qn,
  input  logic [11:0] address_qn,
  input  logic        wdata0_qn,
  output logic        grind_abort
);

  localparam logic [2:0] DECODE = 3'd1;
  localparam logic [11:0] REG_GRIND_ABORT = 12'h005;

  logic register_write;

  assign register_write = (~state_qn == DECODE) & ~write_qn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grind_abort <= 1'b0;
    end else begin
      grind_abort <= register_write & (~address_qn == REG_GRIND_ABORT) & ~wdata0_qn;
    end
  end

endmodule

// ARBITER STRIP
// The released D functions of the result registers enter as they are. An abort can load
// only while they hold their value, since it ranks behind every other load, so the new
// functions are a multiplexer or an OR in front of each D pin.
module abort_delta_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        grind_abort,
  input  logic [1:0]  feeder_state_qn,
  input  logic [63:0] next_base_qn,
  input  logic        last_batch_issued_qn,
  input  logic        bad_command_qn,
  input  logic [1:0]  slot_valid_qn,
  input  logic [1:0]  slot_hit_qn,
  input  logic [1:0]  outstanding_qn,
  input  logic        result_loaded_qn,
  input  logic [63:0] gr_tdata_d,
  input  logic        gr_tvalid_d,
  input  logic        result_loaded_d,
  input  logic [1:0]  gr_tuser_d,
  output logic [63:0] gr_tdata_next,
  output logic        gr_tvalid_next,
  output logic        result_loaded_next,
  output logic [1:0]  gr_tuser_next
);

  localparam logic [1:0] RUN = 2'd1;
  localparam logic [63:0] BATCH_NONCES = 64'd16;

  logic        grinding;
  logic        open;
  logic        hit0;
  logic        hit1;
  logic        found;
  logic        exhausted;
  logic        abort_request;
  logic [63:0] resume_nonce_q;
  logic [63:0] resume_sum;
  logic [63:0] resume_nonce;
  logic        aborted;
  logic        abort_load;

  assign grinding = (~feeder_state_qn == RUN);
  assign open = grinding & result_loaded_qn;
  assign hit0 = ~slot_valid_qn[0] & ~slot_hit_qn[0];
  assign hit1 = ~slot_valid_qn[1] & ~slot_hit_qn[1];
  assign found = open & (hit0 | hit1);
  assign exhausted = open & ~slot_valid_qn[0] & ~hit0 & ~hit1 & ~last_batch_issued_qn
                   & (~outstanding_qn == 2'd1);

  // ABORT REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_request <= 1'b0;
    end else begin
      abort_request <= grind_abort;
    end
  end

  // RESUME NONCE
  // The sum is formed from the register alone, so the slot's late valid only selects it.
  assign resume_sum = resume_nonce_q + BATCH_NONCES;
  assign resume_nonce = ~slot_valid_qn[0] ? resume_sum : resume_nonce_q;

  always_ff @(posedge clk) begin
    if (!grinding) begin
      resume_nonce_q <= ~next_base_qn;
    end else begin
      resume_nonce_q <= resume_nonce;
    end
  end

  // RESULT REGISTERS
  assign aborted = open & abort_request & ~found & ~exhausted & bad_command_qn;
  assign abort_load = aborted & rst_n;
  assign gr_tdata_next = aborted ? resume_nonce : gr_tdata_d;
  assign gr_tvalid_next = gr_tvalid_d | abort_load;
  assign result_loaded_next = result_loaded_d | abort_load;
  assign gr_tuser_next = gr_tuser_d | {2{abort_load}};

endmodule
