PORTS = """\
module madrone_fri (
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
  input  logic [63:0]  gc_tdata,
  input  logic         gc_tvalid,
  output logic         gc_tready,
  input  logic         gc_tlast,
  output logic [63:0]  gr_tdata,
  output logic         gr_tvalid,
  input  logic         gr_tready,
  output logic         gr_tlast,
  output logic [1:0]   gr_tuser,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out
);
"""

# A stand-in for the top whose control outputs come from registers with a synchronous
# reset, and whose handshakes are gated by the reset pins.
BODY = """\
  logic ready_q;
  logic last_q;
  logic ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (RESET_LAST) begin
      last_q <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= reg_req;
    end
  end

  assign cw_tready = ready_q & rst_n;
  assign gc_tready = ready_q & rst_n;
  assign cf_tvalid = 1'b0;
  assign cf_tlast = last_q;
  assign cf_tuser = 1'b0;
  assign cf_tdata = '0;
  assign gr_tvalid = 1'b0;
  assign gr_tlast = 1'b0;
  assign gr_tuser = '0;
  assign gr_tdata = '0;
  assign reg_ack = ack_q & reg_rst_n;
  assign reg_rdata = 32'h4D46_5249;
  assign scan_out = '0;
endmodule
"""


def run(tmp_path, make_check, reset_last):
    stub = tmp_path / "madrone_fri_stub.sv"
    stub.write_text(PORTS + BODY.replace("RESET_LAST", "!rst_n" if reset_last else "1'b0"))
    return make_check("check-xreset", XRESET_RTL=stub, XRESET_NETLIST="")


def test_known_outputs_pass(tmp_path, make_check):
    result = run(tmp_path, make_check, reset_last=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "RESET XCHECK PASS" in result.stdout


def test_unreset_tlast_fails(tmp_path, make_check):
    result = run(tmp_path, make_check, reset_last=False)
    assert result.returncode != 0
    assert "cw_tready gc_tready cf_tvalid cf_tlast cf_tuser gr_tvalid gr_tlast gr_tuser are 110x00000\n" in result.stdout
    assert "RESET XCHECK FAIL" in result.stdout
