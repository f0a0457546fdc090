import subprocess
import sys

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "scan_flush.py"


def flop(name, data, scan_input, output, flavour="L"):
    return (f"  SDFHx1_ASAP7_75t_{flavour} {name} (.CLK(clk), .D({data}), .SE(scan_en), "
            f".SI({scan_input}), .QN({output}));\n")


def write_tile(folder, broken=False):
    """Two chains of three and two flops with lockup latches, in the tile's port names."""
    chain_0_third = "stage_0_0" if broken else "stage_0_1b"
    netlist = (
        "module grind_tile (clk, rst_in_n, scan_en, test_mode, scan_in, scan_out);\n"
        "  input clk;\n  input rst_in_n;\n  input scan_en;\n  input test_mode;\n"
        "  input [1:0] scan_in;\n  output [1:0] scan_out;\n"
        "  wire stage_0_0, stage_0_1, stage_0_1b, stage_0_2, stage_1_0, stage_1_1;\n"
        + flop("flop_0_0", "rst_in_n", "scan_in[0]", "stage_0_0")
        + flop("flop_0_1", "stage_0_0", "stage_0_0", "stage_0_1", "SL")
        + "  BUFx2_ASAP7_75t_L hold1 (.A(stage_0_1), .Y(stage_0_1b));\n"
        + flop("flop_0_2", "stage_0_1", chain_0_third, "stage_0_2")
        + "  DLLx1_ASAP7_75t_L lockup_0 (.CLK(clk), .D(stage_0_2), .Q(scan_out[0]));\n"
        + flop("flop_1_0", "rst_in_n", "scan_in[1]", "stage_1_0")
        + flop("flop_1_1", "stage_1_0", "stage_1_0", "stage_1_1")
        + "  DLLx1_ASAP7_75t_L lockup_1 (.CLK(clk), .D(stage_1_1), .Q(scan_out[1]));\n"
        "endmodule\n"
    )
    chains = (
        "# chain position instance\n"
        "chain 0 scan_in[0] scan_out[0] flops 3 lockup lockup_0 inverting 1\n"
        "0 0 flop_0_0\n0 1 flop_0_1\n0 2 flop_0_2\n"
        "chain 1 scan_in[1] scan_out[1] flops 2 lockup lockup_1 inverting 1\n"
        "1 0 flop_1_0\n1 1 flop_1_1\n"
    )
    (folder / "tile.v").write_text(netlist)
    (folder / "tile.chains").write_text(chains)


def flush(make_check, folder):
    return make_check("check-scan-tile", SCAN_TILE_NETLIST=folder / "tile.v", SCAN_TILE_CHAINS=folder / "tile.chains")


def test_stitched_chains_flush(tmp_path, make_check):
    write_tile(tmp_path)
    result = flush(make_check, tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "chain 0: 3 flops, 0 of 128 bits wrong" in result.stdout
    assert "SCAN FLUSH PASS" in result.stdout


def test_reconnected_scan_input_fails(tmp_path, make_check):
    write_tile(tmp_path, broken=True)
    result = flush(make_check, tmp_path)
    assert result.returncode != 0
    assert "chain 1: 2 flops, 0 of 128 bits wrong" in result.stdout
    assert "SCAN FLUSH FAIL" in result.stdout


def test_chain_description_that_disagrees_with_itself_fails(tmp_path):
    write_tile(tmp_path)
    chains = tmp_path / "tile.chains"
    chains.write_text(chains.read_text().replace("0 2 flop_0_2\n", ""))
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(tmp_path / "tile.v"), "--top", "grind_tile",
                             "--chains", str(chains), "--out", str(tmp_path / "harness.sv")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "chain 0 lists 2 flops, its header 3" in result.stdout


def write_top(folder, forked=False):
    """A column of two tiles, one top flop added between them on chain 0, an inverter
    before scan_out[1], and a chain of two top flops on scan_in[2], whose link a third
    flop may share."""
    netlist = (
        "module madrone_fri (clk, rst_n, scan_en, test_mode, scan_in, scan_out);\n"
        "  input clk;\n  input rst_n;\n  input scan_en;\n  input test_mode;\n"
        "  input [2:0] scan_in;\n  output [2:0] scan_out;\n"
        "  wire low_0, low_1, high_1, stage_2_0, stage_2_0b, added, spare;\n"
        "  grind_tile u_tile_r0 (.clk(clk), .rst_in_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),\n"
        "    .scan_in({scan_in[1], scan_in[0]}), .scan_out({low_1, low_0}));\n"
        + flop("\\u_arbiter.abort_q", "rst_n", "low_0", "added")
        + "  grind_tile u_tile_r1 (.clk(clk), .rst_in_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),\n"
        "    .scan_in({low_1, added}), .scan_out({high_1, scan_out[0]}));\n"
        + "  INVx1_ASAP7_75t_L invert (.A(high_1), .Y(scan_out[1]));\n"
        + flop("top_0", "rst_n", "scan_in[2]", "stage_2_0")
        + "  BUFx2_ASAP7_75t_L hold (.A(stage_2_0), .Y(stage_2_0b));\n"
        + flop("top_1", "stage_2_0", "stage_2_0b", "scan_out[2]")
        + (flop("top_2", "rst_n", "stage_2_0b", "spare") if forked else "")
        + "endmodule\n"
    )
    (folder / "top.v").write_text(netlist)


def flush_top(make_check, folder):
    return make_check("check-scan-top", SCAN_TOP_NETLIST=folder / "top.v", SCAN_TILE_NETLIST=folder / "tile.v",
                      SCAN_TOP_CHAIN_OPTIONS=f"--trace --tile-chains {folder / 'tile.chains'}")


def test_traced_chains_with_an_added_flop_flush(tmp_path, make_check):
    write_tile(tmp_path)
    write_top(tmp_path)
    result = flush_top(make_check, tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan flush: madrone_fri, 3 chains of 7, 4, 2 flops" in result.stdout
    assert "chain 1: 4 flops, 0 of 128 bits wrong" in result.stdout
    assert "SCAN FLUSH PASS" in result.stdout


def test_trace_that_forks_fails(tmp_path):
    write_tile(tmp_path)
    write_top(tmp_path, forked=True)
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(tmp_path / "top.v"), "--top", "madrone_fri",
                             "--trace", "--tile-chains", str(tmp_path / "tile.chains"),
                             "--out", str(tmp_path / "harness.sv")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "chain 2 at net stage_2_0 reaches" in result.stdout
    assert "top_1" in result.stdout and "top_2" in result.stdout
