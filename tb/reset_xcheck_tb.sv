// Power-up of madrone_fri from an unknown state, checking that no control output stays unknown.
module reset_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 0.8;
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS = 1.37;    // keeps reg_clk edges off the clk grid
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 200;
  localparam int ACK_WAIT_CYCLES = 64;
  localparam logic [31:0] ID_VALUE = 32'h4D46_5249;

  // PINS
  logic clk = 1'b0;
  logic rst_n;
  logic [127:0] cw_tdata = '0;
  logic cw_tvalid = 1'b0;
  logic cw_tready;
  logic cw_tlast = 1'b0;
  logic [127:0] cf_tdata;
  logic cf_tvalid;
  logic cf_tready = 1'b1;
  logic cf_tlast;
  logic cf_tuser;
  logic [63:0] gc_tdata = '0;
  logic gc_tvalid = 1'b0;
  logic gc_tready;
  logic gc_tlast = 1'b0;
  logic [63:0] gr_tdata;
  logic gr_tvalid;
  logic gr_tready = 1'b1;
  logic gr_tlast;
  logic [1:0] gr_tuser;
  logic reg_clk = 1'b0;
  logic reg_rst_n;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  madrone_fri dut (
    .clk(clk),
    .rst_n(rst_n),
    .cw_tdata(cw_tdata),
    .cw_tvalid(cw_tvalid),
    .cw_tready(cw_tready),
    .cw_tlast(cw_tlast),
    .cf_tdata(cf_tdata),
    .cf_tvalid(cf_tvalid),
    .cf_tready(cf_tready),
    .cf_tlast(cf_tlast),
    .cf_tuser(cf_tuser),
    .gc_tdata(gc_tdata),
    .gc_tvalid(gc_tvalid),
    .gc_tready(gc_tready),
    .gc_tlast(gc_tlast),
    .gr_tdata(gr_tdata),
    .gr_tvalid(gr_tvalid),
    .gr_tready(gr_tready),
    .gr_tlast(gr_tlast),
    .gr_tuser(gr_tuser),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  // RESETS
  // Both resets fall at time zero, so the asynchronous clears see an edge, and each
  // is released a quarter period after the clock edge that completes its minimum length.
  bit core_released = 1'b0;
  bit reg_released = 1'b0;
  int errors = 0;

  initial begin
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS / 4) rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(REG_PERIOD_NS / 4) reg_rst_n = 1'b1;
    reg_released = 1'b1;
  end

  // CONTROL OUTPUTS
  // Sampled on the falling edge, away from the edges that change them. The handshake
  // outputs must be low for as long as their reset is low, and every control output
  // must be known from the end of its reset on.
  logic [3:0] core_handshakes;
  logic [8:0] core_controls;
  assign core_handshakes = {cw_tready, gc_tready, cf_tvalid, gr_tvalid};
  assign core_controls = {cw_tready, gc_tready, cf_tvalid, cf_tlast, cf_tuser,
                          gr_tvalid, gr_tlast, gr_tuser};

  task automatic report(string message);
    errors++;
    if (errors <= 20) begin
      $display("%t: %s", $realtime, message);
    end
  endtask

  always @(negedge clk) begin
    if (!rst_n && core_handshakes !== 4'b0) begin
      report($sformatf("cw_tready gc_tready cf_tvalid gr_tvalid are %b in core reset", core_handshakes));
    end
    if (core_released && $isunknown(core_controls)) begin
      report($sformatf("cw_tready gc_tready cf_tvalid cf_tlast cf_tuser gr_tvalid gr_tlast gr_tuser are %b",
                       core_controls));
    end
  end

  always @(negedge reg_clk) begin
    if (!reg_rst_n && reg_ack !== 1'b0) begin
      report($sformatf("reg_ack is %b in register reset", reg_ack));
    end
    if (reg_released && $isunknown(reg_ack)) begin
      report($sformatf("reg_ack is %b", reg_ack));
    end
  end

  // ID READ
  // One register read after both resets, so that reg_ack is seen to rise and fall.
  task automatic read_id();
    int waited;

    @(posedge reg_clk);
    #(REG_PERIOD_NS / 4);
    reg_addr = 12'h000;
    reg_we = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_WAIT_CYCLES);
    if (reg_ack !== 1'b1) begin
      report($sformatf("no acknowledge within %0d reg_clk cycles", ACK_WAIT_CYCLES));
      return;
    end
    if (reg_rdata !== ID_VALUE) begin
      report($sformatf("ID read %h, expected %h", reg_rdata, ID_VALUE));
    end

    #(REG_PERIOD_NS / 4) reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_WAIT_CYCLES);
    if (reg_ack !== 1'b0) begin
      report("acknowledge did not fall");
    end
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 10);
    wait (core_released && reg_released);
    read_id();
    repeat (RUN_CYCLES) @(posedge clk);

    if (errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $error("%0d findings", errors);
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end
endmodule
