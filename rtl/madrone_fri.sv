// Madrone-FRI top: two columns of grinder tiles, the FRI final-layer engine, its table and the register port.
module madrone_fri
  import madrone_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [WORD_BITS-1:0]   cw_tdata,
  input  logic                   cw_tvalid,
  output logic                   cw_tready,
  input  logic                   cw_tlast,

  output logic [WORD_BITS-1:0]   cf_tdata,
  output logic                   cf_tvalid,
  input  logic                   cf_tready,
  output logic                   cf_tlast,
  output logic                   cf_tuser,

  input  logic [NONCE_BITS-1:0]  gc_tdata,
  input  logic                   gc_tvalid,
  output logic                   gc_tready,
  input  logic                   gc_tlast,

  output logic [NONCE_BITS-1:0]  gr_tdata,
  output logic                   gr_tvalid,
  input  logic                   gr_tready,
  output logic                   gr_tlast,
  output logic [1:0]             gr_tuser,

  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_we,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int LINKS = TILE_ROWS + 1;   // feeder to row 0, rows 0 to 3, row 3 to arbiter

  // CORE RESET
  logic core_rst_sync_n;
  logic core_rst_early_n;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_async_n(),
    .rst_sync_n(core_rst_sync_n),
    .rst_early_n(core_rst_early_n)
  );

  // PORT HANDSHAKE GATING
  // Each port group has its own gate register at its edge, so that no reset net crosses the
  // block to a port. The pin closes the gates at once, and they open on the edge at which
  // core_rst_sync_n releases the logic behind them. The sidebands are gated too, so that
  // every control output is low during a reset.
  logic cw_open;
  logic cf_open;
  logic gc_open;
  logic gr_open;
  logic engine_cw_tready;
  logic engine_cf_tvalid;
  logic engine_cf_tlast;
  logic engine_cf_tuser;
  logic feeder_gc_tready;
  logic arbiter_gr_tvalid;
  logic arbiter_gr_tlast;
  logic [1:0] arbiter_gr_tuser;

  port_open u_cw_open (
    .clk(clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_early_n(core_rst_early_n),
    .open(cw_open)
  );

  port_open u_cf_open (
    .clk(clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_early_n(core_rst_early_n),
    .open(cf_open)
  );

  port_open u_gc_open (
    .clk(clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_early_n(core_rst_early_n),
    .open(gc_open)
  );

  port_open u_gr_open (
    .clk(clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_early_n(core_rst_early_n),
    .open(gr_open)
  );

  assign cw_tready = engine_cw_tready & cw_open;
  assign cf_tvalid = engine_cf_tvalid & cf_open;
  assign cf_tlast = engine_cf_tlast & cf_open;
  assign cf_tuser = engine_cf_tuser & cf_open;
  assign gc_tready = feeder_gc_tready & gc_open;
  assign gr_tvalid = arbiter_gr_tvalid & gr_open;
  assign gr_tlast = arbiter_gr_tlast & gr_open;
  assign gr_tuser = arbiter_gr_tuser & {2{gr_open}};

  // COLUMN CHAINS
  // Link 0 is driven from the south end, link r + 1 is row r's north side.
  logic                       column0_rst_n [LINKS];
  logic                       column0_cmd_valid [LINKS];
  logic                       column0_cmd_stop [LINKS];
  logic [DIGEST_BITS-1:0]     column0_cmd_digest [LINKS];
  logic [BASE_BITS-1:0]       column0_cmd_base [LINKS];
  logic [DIFFICULTY_BITS-1:0] column0_cmd_difficulty [LINKS];
  logic                       column0_res_valid [LINKS];
  logic                       column0_res_hit [LINKS];
  logic [NONCE_BITS-1:0]      column0_res_nonce [LINKS];
  logic [TILE_SCAN_CHAINS-1:0] column0_scan [LINKS];

  logic                       column1_rst_n [LINKS];
  logic                       column1_cmd_valid [LINKS];
  logic                       column1_cmd_stop [LINKS];
  logic [DIGEST_BITS-1:0]     column1_cmd_digest [LINKS];
  logic [BASE_BITS-1:0]       column1_cmd_base [LINKS];
  logic [DIFFICULTY_BITS-1:0] column1_cmd_difficulty [LINKS];
  logic                       column1_res_valid [LINKS];
  logic                       column1_res_hit [LINKS];
  logic [NONCE_BITS-1:0]      column1_res_nonce [LINKS];
  logic [TILE_SCAN_CHAINS-1:0] column1_scan [LINKS];

  // GRIND FEEDER
  logic [TILE_COLUMNS-1:0]    feeder_valid;
  logic [TILE_COLUMNS-1:0]    feeder_stop;
  logic [DIGEST_BITS-1:0]     command_digest;
  logic [DIFFICULTY_BITS-1:0] command_difficulty;
  logic                       grinding;
  logic                       last_batch_issued;
  logic                       feeder_idle;
  logic                       grind_bad_command;
  logic                       grind_busy;
  logic                       grind_open;
  logic                       arbiter_stop;
  logic                       result_taken;
  logic                       grind_done;
  logic [NONCE_BITS-1:0]      start_nonce;
  logic                       grind_abort;

  grind_feeder u_feeder (
    .clk(clk),
    .rst_n(core_rst_sync_n),
    .gc_tdata(gc_tdata),
    .gc_tvalid(gc_tvalid),
    .gc_tready(feeder_gc_tready),
    .gc_tlast(gc_tlast),
    .column_valid(feeder_valid),
    .column_stop(feeder_stop),
    .column0_base(column0_cmd_base[0]),
    .column1_base(column1_cmd_base[0]),
    .command_digest(command_digest),
    .command_difficulty(command_difficulty),
    .grinding(grinding),
    .start_nonce(start_nonce),
    .last_batch_issued(last_batch_issued),
    .feeder_idle(feeder_idle),
    .bad_command(grind_bad_command),
    .grind_busy(grind_busy),
    .arbiter_stop(arbiter_stop),
    .result_taken(result_taken)
  );

  assign column0_rst_n[0] = core_rst_sync_n;
  assign column0_cmd_valid[0] = feeder_valid[0];
  assign column0_cmd_stop[0] = feeder_stop[0];
  assign column0_cmd_digest[0] = command_digest;
  assign column0_cmd_difficulty[0] = command_difficulty;
  assign column0_res_valid[0] = 1'b0;
  assign column0_res_hit[0] = 1'b0;
  assign column0_res_nonce[0] = '0;
  assign column0_scan[0] = scan_in[0 +: TILE_SCAN_CHAINS];

  assign column1_rst_n[0] = core_rst_sync_n;
  assign column1_cmd_valid[0] = feeder_valid[1];
  assign column1_cmd_stop[0] = feeder_stop[1];
  assign column1_cmd_digest[0] = command_digest;
  assign column1_cmd_difficulty[0] = command_difficulty;
  assign column1_res_valid[0] = 1'b0;
  assign column1_res_hit[0] = 1'b0;
  assign column1_res_nonce[0] = '0;
  assign column1_scan[0] = scan_in[TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS];

  // COLUMN 0 TILES
  grind_tile u_tile_c0_r0 (
    .clk(clk),
    .rst_in_n(column0_rst_n[0]),
    .rst_out_n(column0_rst_n[1]),
    .cmd_in_valid(column0_cmd_valid[0]),
    .cmd_in_stop(column0_cmd_stop[0]),
    .cmd_in_digest(column0_cmd_digest[0]),
    .cmd_in_base(column0_cmd_base[0]),
    .cmd_in_difficulty(column0_cmd_difficulty[0]),
    .cmd_out_valid(column0_cmd_valid[1]),
    .cmd_out_stop(column0_cmd_stop[1]),
    .cmd_out_digest(column0_cmd_digest[1]),
    .cmd_out_base(column0_cmd_base[1]),
    .cmd_out_difficulty(column0_cmd_difficulty[1]),
    .res_in_valid(column0_res_valid[0]),
    .res_in_hit(column0_res_hit[0]),
    .res_in_nonce(column0_res_nonce[0]),
    .res_out_valid(column0_res_valid[1]),
    .res_out_hit(column0_res_hit[1]),
    .res_out_nonce(column0_res_nonce[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(column0_scan[0]),
    .scan_out(column0_scan[1])
  );

  grind_tile u_tile_c0_r1 (
    .clk(clk),
    .rst_in_n(column0_rst_n[1]),
    .rst_out_n(column0_rst_n[2]),
    .cmd_in_valid(column0_cmd_valid[1]),
    .cmd_in_stop(column0_cmd_stop[1]),
    .cmd_in_digest(column0_cmd_digest[1]),
    .cmd_in_base(column0_cmd_base[1]),
    .cmd_in_difficulty(column0_cmd_difficulty[1]),
    .cmd_out_valid(column0_cmd_valid[2]),
    .cmd_out_stop(column0_cmd_stop[2]),
    .cmd_out_digest(column0_cmd_digest[2]),
    .cmd_out_base(column0_cmd_base[2]),
    .cmd_out_difficulty(column0_cmd_difficulty[2]),
    .res_in_valid(column0_res_valid[1]),
    .res_in_hit(column0_res_hit[1]),
    .res_in_nonce(column0_res_nonce[1]),
    .res_out_valid(column0_res_valid[2]),
    .res_out_hit(column0_res_hit[2]),
    .res_out_nonce(column0_res_nonce[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(column0_scan[1]),
    .scan_out(column0_scan[2])
  );

  grind_tile u_tile_c0_r2 (
    .clk(clk),
    .rst_in_n(column0_rst_n[2]),
    .rst_out_n(column0_rst_n[3]),
    .cmd_in_valid(column0_cmd_valid[2]),
    .cmd_in_stop(column0_cmd_stop[2]),
    .cmd_in_digest(column0_cmd_digest[2]),
    .cmd_in_base(column0_cmd_base[2]),
    .cmd_in_difficulty(column0_cmd_difficulty[2]),
    .cmd_out_valid(column0_cmd_valid[3]),
    .cmd_out_stop(column0_cmd_stop[3]),
    .cmd_out_digest(column0_cmd_digest[3]),
    .cmd_out_base(column0_cmd_base[3]),
    .cmd_out_difficulty(column0_cmd_difficulty[3]),
    .res_in_valid(column0_res_valid[2]),
    .res_in_hit(column0_res_hit[2]),
    .res_in_nonce(column0_res_nonce[2]),
    .res_out_valid(column0_res_valid[3]),
    .res_out_hit(column0_res_hit[3]),
    .res_out_nonce(column0_res_nonce[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(column0_scan[2]),
    .scan_out(column0_scan[3])
  );

  grind_tile u_tile_c0_r3 (
    .clk(clk),
    .rst_in_n(column0_rst_n[3]),
    .rst_out_n(column0_rst_n[4]),
    .cmd_in_valid(column0_cmd_valid[3]),
    .cmd_in_stop(column0_cmd_stop[3]),
    .cmd_in_digest(column0_cmd_digest[3]),
    .cmd_in_base(column0_cmd_base[3]),
    .cmd_in_difficulty(column0_cmd_difficulty[3]),
    .cmd_out_valid(column0_cmd_valid[4]),
    .cmd_out_stop(column0_cmd_stop[4]),
    .cmd_out_digest(column0_cmd_digest[4]),
    .cmd_out_base(column0_cmd_base[4]),
    .cmd_out_difficulty(column0_cmd_difficulty[4]),
    .res_in_valid(column0_res_valid[3]),
    .res_in_hit(column0_res_hit[3]),
    .res_in_nonce(column0_res_nonce[3]),
    .res_out_valid(column0_res_valid[4]),
    .res_out_hit(column0_res_hit[4]),
    .res_out_nonce(column0_res_nonce[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(column0_scan[3]),
    .scan_out(column0_scan[4])
  );

  // COLUMN 1 TILES
  grind_tile u_tile_c1_r0 (
    .clk(clk),
    .rst_in_n(column1_rst_n[0]),
    .rst_out_n(column1_rst_n[1]),
    .cmd_in_valid(column1_cmd_valid[0]),
    .cmd_in_stop(column1_cmd_stop[0]),
    .cmd_in_digest(column1_cmd_digest[0]),
    .cmd_in_base(column1_cmd_base[0]),
    .cmd_in_difficulty(column1_cmd_difficulty[0]),
    .cmd_out_valid(column1_cmd_valid[1]),
    .cmd_out_stop(column1_cmd_stop[1]),
    .cmd_out_digest(column1_cmd_digest[1]),
    .cmd_out_base(column1_cmd_base[1]),
    .cmd_out_difficulty(column1_cmd_difficulty[1]),
    .res_in_valid(column1_res_valid[0]),
    .res_in_hit(column1_res_hit[0]),
    .res_in_nonce(column1_res_nonce[0]),
    .res_out_valid(column1_res_valid[1]),
    .res_out_hit(column1_res_hit[1]),
    .res_out_nonce(column1_res_nonce[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(column1_scan[0]),
    .scan_out(column1_scan[1])
  );

  grind_tile u_tile_c1_r1 (
    .clk(clk),
    .rst_in_n(column1_rst_n[1]),
    .rst_out_n(column1_rst_n[2]),
    .cmd_in_valid(column1_cmd_valid[1]),
    .cmd_in_stop(column1_cmd_stop[1]),
    .cmd_in_digest(column1_cmd_digest[1]),
    .cmd_in_base(column1_cmd_base[1]),
    .cmd_in_difficulty(column1_cmd_difficulty[1]),
    .cmd_out_valid(column1_cmd_valid[2]),
    .cmd_out_stop(column1_cmd_stop[2]),
    .cmd_out_digest(column1_cmd_digest[2]),
    .cmd_out_base(column1_cmd_base[2]),
    .cmd_out_difficulty(column1_cmd_difficulty[2]),
    .res_in_valid(column1_res_valid[1]),
    .res_in_hit(column1_res_hit[1]),
    .res_in_nonce(column1_res_nonce[1]),
    .res_out_valid(column1_res_valid[2]),
    .res_out_hit(column1_res_hit[2]),
    .res_out_nonce(column1_res_nonce[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(column1_scan[1]),
    .scan_out(column1_scan[2])
  );

  grind_tile u_tile_c1_r2 (
    .clk(clk),
    .rst_in_n(column1_rst_n[2]),
    .rst_out_n(column1_rst_n[3]),
    .cmd_in_valid(column1_cmd_valid[2]),
    .cmd_in_stop(column1_cmd_stop[2]),
    .cmd_in_digest(column1_cmd_digest[2]),
    .cmd_in_base(column1_cmd_base[2]),
    .cmd_in_difficulty(column1_cmd_difficulty[2]),
    .cmd_out_valid(column1_cmd_valid[3]),
    .cmd_out_stop(column1_cmd_stop[3]),
    .cmd_out_digest(column1_cmd_digest[3]),
    .cmd_out_base(column1_cmd_base[3]),
    .cmd_out_difficulty(column1_cmd_difficulty[3]),
    .res_in_valid(column1_res_valid[2]),
    .res_in_hit(column1_res_hit[2]),
    .res_in_nonce(column1_res_nonce[2]),
    .res_out_valid(column1_res_valid[3]),
    .res_out_hit(column1_res_hit[3]),
    .res_out_nonce(column1_res_nonce[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(column1_scan[2]),
    .scan_out(column1_scan[3])
  );

  grind_tile u_tile_c1_r3 (
    .clk(clk),
    .rst_in_n(column1_rst_n[3]),
    .rst_out_n(column1_rst_n[4]),
    .cmd_in_valid(column1_cmd_valid[3]),
    .cmd_in_stop(column1_cmd_stop[3]),
    .cmd_in_digest(column1_cmd_digest[3]),
    .cmd_in_base(column1_cmd_base[3]),
    .cmd_in_difficulty(column1_cmd_difficulty[3]),
    .cmd_out_valid(column1_cmd_valid[4]),
    .cmd_out_stop(column1_cmd_stop[4]),
    .cmd_out_digest(column1_cmd_digest[4]),
    .cmd_out_base(column1_cmd_base[4]),
    .cmd_out_difficulty(column1_cmd_difficulty[4]),
    .res_in_valid(column1_res_valid[3]),
    .res_in_hit(column1_res_hit[3]),
    .res_in_nonce(column1_res_nonce[3]),
    .res_out_valid(column1_res_valid[4]),
    .res_out_hit(column1_res_hit[4]),
    .res_out_nonce(column1_res_nonce[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(column1_scan[3]),
    .scan_out(column1_scan[4])
  );

  // EARLY-EXIT ARBITER
  grind_arbiter u_arbiter (
    .clk(clk),
    .rst_n(core_rst_sync_n),
    .column0_valid(column0_res_valid[LINKS-1]),
    .column0_hit(column0_res_hit[LINKS-1]),
    .column0_nonce(column0_res_nonce[LINKS-1]),
    .column1_valid(column1_res_valid[LINKS-1]),
    .column1_hit(column1_res_hit[LINKS-1]),
    .column1_nonce(column1_res_nonce[LINKS-1]),
    .batch_issued(feeder_valid[0]),
    .last_batch_issued(last_batch_issued),
    .grinding(grinding),
    .feeder_idle(feeder_idle),
    .bad_command(grind_bad_command),
    .start_nonce(start_nonce),
    .grind_abort(grind_abort),
    .stop(arbiter_stop),
    .result_taken(result_taken),
    .gr_tdata(gr_tdata),
    .gr_tvalid(arbiter_gr_tvalid),
    .gr_tready(gr_tready),
    .gr_tlast(arbiter_gr_tlast),
    .gr_tuser(arbiter_gr_tuser),
    .grind_done(grind_done),
    .search_open(grind_open)
  );

  // FRI FINAL-LAYER ENGINE
  logic                   transform_request;
  logic                   transform_grant;
  logic                   table_read;
  logic [7:0]             table_address;
  logic [63:0]            table_data;
  logic                   transform_running;
  logic [1:0]             pair_full;
  logic                   frame_length_error;
  logic                   frame_canonical_error;
  logic                   frame_done;

  fri_engine u_fri (
    .clk(clk),
    .rst_n(core_rst_sync_n),
    .cw_tdata(cw_tdata),
    .cw_tvalid(cw_tvalid),
    .cw_tready(engine_cw_tready),
    .cw_tlast(cw_tlast),
    .cf_tdata(cf_tdata),
    .cf_tvalid(engine_cf_tvalid),
    .cf_tready(cf_tready),
    .cf_tlast(engine_cf_tlast),
    .cf_tuser(engine_cf_tuser),
    .transform_request(transform_request),
    .transform_grant(transform_grant),
    .table_read(table_read),
    .table_address(table_address),
    .table_data(table_data),
    .transform_running(transform_running),
    .pair_full(pair_full),
    .frame_length_error(frame_length_error),
    .frame_canonical_error(frame_canonical_error),
    .frame_done(frame_done)
  );

  // TABLE
  logic        access_request;
  logic        access_write;
  logic [8:0]  access_index;
  logic [31:0] access_wdata;
  logic        access_grant;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        table_access_waiting;

  fri_table u_table (
    .clk(clk),
    .rst_n(core_rst_sync_n),
    .transform_request(transform_request),
    .transform_grant(transform_grant),
    .table_read(table_read),
    .table_address(table_address),
    .table_data(table_data),
    .access_request(access_request),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .table_access_waiting(table_access_waiting),
    .access_grant(access_grant),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  // REGISTER PORT
  logic        request_level;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic        acknowledge_level;
  logic [31:0] acknowledge_rdata;

  reg_front u_reg_front (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request_level(request_level),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .acknowledge_level(acknowledge_level),
    .acknowledge_rdata(acknowledge_rdata)
  );

  reg_core u_reg_core (
    .clk(clk),
    .rst_n(core_rst_sync_n),
    .request_level(request_level),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .acknowledge_level(acknowledge_level),
    .acknowledge_rdata(acknowledge_rdata),
    .transform_running(transform_running),
    .pair_full(pair_full),
    .grind_busy(grind_busy),
    .grind_open(grind_open),
    .frame_length_error(frame_length_error),
    .frame_canonical_error(frame_canonical_error),
    .grind_bad_command(grind_bad_command),
    .frame_done(frame_done),
    .grind_done(grind_done),
    .grind_abort(grind_abort),
    .access_request(access_request),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_grant(access_grant),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .table_access_waiting(table_access_waiting)
  );

  // SCAN OUTPUTS
  // The top's own chains are stitched after placement, so their outputs are tied here.
  assign scan_out[0 +: TILE_SCAN_CHAINS] = column0_scan[LINKS-1];
  assign scan_out[TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS] = column1_scan[LINKS-1];
  assign scan_out[SCAN_CHAINS-1:TILE_COLUMNS*TILE_SCAN_CHAINS] = '0;

endmodule
