import os
import re
import subprocess
import sys

from conftest import ROOT
from test_flat_timing import FLOP, buffer_chain, cell, module, netlist_nets, spef

WRAPPER = ROOT / "scripts" / "model_wrapper.py"
CORRELATION = ROOT / "scripts" / "model_correlation.py"


def lef(closed_m9):
    obstruction = "    LAYER M9 ;\n     RECT  0 0 20 20 ;\n" if closed_m9 else ""
    pins = "".join(f"  PIN {name}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;\n"
                   f"        RECT  0 {y} 0.1 {y + 0.1} ;\n    END\n  END {name}\n"
                   for y, (name, direction) in enumerate([
                       ("clk", "INPUT"), ("cw_tdata[1]", "INPUT"), ("cw_tdata[0]", "INPUT"), ("cw_tready", "OUTPUT"),
                       ("cf_tready", "INPUT"), ("gc_tvalid", "INPUT"), ("gr_tready", "INPUT"), ("reg_req", "INPUT"),
                       ("scan_in[0]", "INPUT")]))
    return ("VERSION 5.8 ;\nMACRO blk\n  CLASS BLOCK ;\n  SIZE 20 BY 20 ;\n" + pins
            + "  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n    PORT\n      LAYER M9 ;\n"
            "        RECT  5 1 5.6 19 ;\n    END\n  END VDD\n"
            "  OBS\n    LAYER M4 ;\n     RECT  0 0 20 20 ;\n" + obstruction + "  END\nEND blk\nEND LIBRARY\n")


def wrap(folder, closed_m9=False):
    (folder / "blk.lef").write_text(lef(closed_m9))
    return subprocess.run([sys.executable, str(WRAPPER), "--lef", str(folder / "blk.lef"), "--macro", "blk",
                           "--out", str(folder / "wrapper.v")], capture_output=True, text=True)


# WRAPPER AND SUPPLY PINS
def test_wrapper_passes_every_signal_pin(tmp_path):
    result = wrap(tmp_path)
    assert result.returncode == 0, result.stdout
    text = (tmp_path / "wrapper.v").read_text()
    assert "input [1:0] cw_tdata;" in text
    assert ".cw_tdata(cw_tdata), .cw_tready(cw_tready), .gc_tvalid(gc_tvalid)," in text
    assert "VDD" not in text
    assert "supply VDD M9 1 shapes, 0 under an obstruction" in result.stdout


def test_closed_supply_layer_is_seen(tmp_path):
    result = wrap(tmp_path, closed_m9=True)
    assert "supply VDD M9 1 shapes, 1 under an obstruction" in result.stdout


# BUDGETS FOR THE MODEL
SDC = """\
current_design blk
create_clock -name clk -period 888.800000 [get_ports {clk}]
set_timing_derate -cell_delay -late 1.100000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_input_delay 356.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {cw_tdata[0]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {cw_tdata[0]}]
set_output_delay 356.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {cw_tready}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -add_delay -reference_pin [get_pins {r/CLK}] [get_ports {cw_tdata[1]}]
"""


def prepare(folder, references="corner SS\nsetup 1\nhold 1\nreference clk r/CLK 300.000 340.000\n# end\n"):
    wrap(folder)
    (folder / "handoff.sdc").write_text(SDC)
    (folder / "references.txt").write_text(references)
    return subprocess.run([sys.executable, str(CORRELATION), "prepare", "--wrapper", str(folder / "wrapper.v"),
                           "--top", "blk_wrapper", "--sdc", str(folder / "handoff.sdc"),
                           "--references", str(folder / "references.txt"), "--groups", str(folder / "groups.txt"),
                           "--out", str(folder / "model.sdc")], capture_output=True, text=True)


def test_budgets_move_by_the_reference_arrival(tmp_path):
    result = prepare(tmp_path)
    assert result.returncode == 0, result.stdout
    lines = (tmp_path / "model.sdc").read_text().splitlines()
    assert "current_design blk_wrapper" in lines
    assert not any("get_pins" in line or "get_lib_cells" in line for line in lines)
    assert "set_input_delay 696.000 -clock [get_clocks {clk}] -max -add_delay [get_ports {cw_tdata[0]}]" in lines
    assert "set_input_delay 300.000 -clock [get_clocks {clk}] -min -add_delay [get_ports {cw_tdata[0]}]" in lines
    assert "set_output_delay 16.000 -clock [get_clocks {clk}] -max -add_delay [get_ports {cw_tready}]" in lines
    assert "set_input_delay 300.000 -min -clock [get_clocks {clk}] -add_delay [get_ports {cw_tdata[1]}]" in lines
    assert "set_input_delay 340.000 -max -clock [get_clocks {clk}] -add_delay [get_ports {cw_tdata[1]}]" in lines


def test_missing_reference_fails(tmp_path):
    result = prepare(tmp_path, references="corner SS\nreference reg_clk p/CLK 1 2\n# end\n")
    assert result.returncode == 1
    assert "no reference arrival for" in result.stdout


# COMPARISON WITH THE NETLIST
def group_table(corner, check, slack):
    text = f"corner {corner}\n"
    for name in ("codeword", "coefficient", "grind_command", "grind_result", "register_port", "scan"):
        for side in ("in", "out"):
            value = f"{slack:.3f}" if (name, side) == ("codeword", "out") else "none"
            text += f"group {name} {side} setup {value if check == 'setup' else 'none'}\n"
            text += f"group {name} {side} hold {value if check == 'hold' else 'none'}\n"
    return text + "# end\n"


def write_tables(folder, model_slack, covered=0):
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        (folder / f"{corner}.txt").write_text(group_table(corner, check, model_slack))
        (folder / f"{corner}.log").write_text("")
        (folder / f"netlist_{corner}.txt").write_text(group_table(corner, check, 100.0))
        (folder / f"netlist_{corner}.log").write_text("")
    (folder / "wrapper.txt").write_text(f"model wrapper: ok\nsupply VDD M9 22 shapes, {covered} under an obstruction\n")


def report(folder):
    return subprocess.run([sys.executable, str(CORRELATION), "report", "--tables", str(folder / "SS.txt"),
                           str(folder / "FF.txt"), "--netlist-tables", str(folder / "netlist_SS.txt"),
                           str(folder / "netlist_FF.txt"),
                           "--wrapper-report", str(folder / "wrapper.txt"), "--tolerance", "3.0", "--run", "test",
                           "--report", str(folder / "model.rpt")], capture_output=True, text=True)


def test_close_model_passes(tmp_path):
    write_tables(tmp_path, 102.5)
    result = report(tmp_path)
    assert result.returncode == 0, result.stdout
    assert re.search(r"codeword +out +setup +SS +102\.50 +100\.00 +\+2\.50", result.stdout)


def test_far_model_fails(tmp_path):
    write_tables(tmp_path, 96.5)
    result = report(tmp_path)
    assert result.returncode == 1
    assert "FAIL codeword out setup at SS is -3.50 ps off the netlist" in result.stdout


def test_covered_supply_pin_fails(tmp_path):
    write_tables(tmp_path, 100.0, covered=22)
    result = report(tmp_path)
    assert result.returncode == 1
    assert "FAIL an obstruction covers a supply pin" in result.stdout


def test_warning_in_model_session_fails(tmp_path):
    write_tables(tmp_path, 100.0)
    (tmp_path / "FF.log").write_text("Warning 363: model.sdc line 4, port 'cw_tvalid' not found.\n")
    result = report(tmp_path)
    assert result.returncode == 1
    assert "Warning 363" in result.stdout


def test_warning_in_netlist_session_fails(tmp_path):
    write_tables(tmp_path, 100.0)
    (tmp_path / "netlist_SS.log").write_text("Warning 1554: madrone_fri.spef line 9, net n1 not found.\n")
    result = report(tmp_path)
    assert result.returncode == 1
    assert "Warning 1554" in result.stdout


# ARCS FROM UNCLOCKED INPUTS
ARC_SDC = SDC + """\
set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] 800.000000
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.000000 [get_ports {rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.000000 [get_ports {reg_rst_n}]
"""


def prepare_arcs(folder, sdc=ARC_SDC):
    wrap(folder)
    (folder / "handoff.sdc").write_text(sdc)
    (folder / "references.txt").write_text("corner SS\nreference clk r/CLK 300.000 340.000\n# end\n")
    return subprocess.run([sys.executable, str(CORRELATION), "prepare", "--wrapper", str(folder / "wrapper.v"),
                           "--top", "blk_wrapper", "--sdc", str(folder / "handoff.sdc"),
                           "--references", str(folder / "references.txt"), "--groups", str(folder / "groups.txt"),
                           "--out", str(folder / "model.sdc"), "--arc-inputs", "rst_n", "--input-transition", "20",
                           "--arc-sdc", str(folder / "model.arcs.sdc"),
                           "--netlist-arc-sdc", str(folder / "netlist.arcs.sdc")], capture_output=True, text=True)


def test_arc_constraints_drop_driver_and_derates(tmp_path):
    result = prepare_arcs(tmp_path)
    assert result.returncode == 0, result.stdout
    for name, design in (("model.arcs.sdc", "blk_wrapper"), ("netlist.arcs.sdc", "blk")):
        lines = (tmp_path / name).read_text().splitlines()
        assert f"current_design {design}" in lines
        assert not any(line.startswith("set_timing_derate") for line in lines)
        assert not any("set_driving_cell" in line and "{rst_n}" in line for line in lines)
        assert any("set_driving_cell" in line and "{reg_rst_n}" in line for line in lines)
        assert lines[-1] == "set_input_transition 20.000 [get_ports {rst_n}]"
    assert "set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] 800.000000" in \
        (tmp_path / "model.arcs.sdc").read_text()


def test_shared_driver_line_fails(tmp_path):
    result = prepare_arcs(tmp_path, SDC + "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} "
                                          "[get_ports {cw_tvalid rst_n}]\n")
    assert result.returncode == 1
    assert "cannot take the driver off rst_n" in result.stdout


def arc_table(corner, arcs):
    return f"corner {corner}\n" + "".join(f"arc rst_n {output} {edge} {delay:.3f}\n"
                                          for (output, edge), delay in arcs.items()) + "# end\n"


def report_arcs(folder, model_arcs, netlist_arcs):
    write_tables(folder, 100.0)
    for name, arcs in (("model_arcs_SS", model_arcs), ("netlist_arcs_SS", netlist_arcs)):
        (folder / f"{name}.txt").write_text(arc_table("SS", arcs))
        (folder / f"{name}.log").write_text("")
    return subprocess.run([sys.executable, str(CORRELATION), "report", "--tables", str(folder / "SS.txt"),
                           str(folder / "FF.txt"), "--netlist-tables", str(folder / "netlist_SS.txt"),
                           str(folder / "netlist_FF.txt"), "--arc-tables", str(folder / "model_arcs_SS.txt"),
                           "--netlist-arc-tables", str(folder / "netlist_arcs_SS.txt"),
                           "--wrapper-report", str(folder / "wrapper.txt"), "--tolerance", "3.0", "--run", "test",
                           "--report", str(folder / "model.rpt")], capture_output=True, text=True)


def test_close_arcs_pass(tmp_path):
    result = report_arcs(tmp_path, {("cw_tready", "fall"): 262.5}, {("cw_tready", "fall"): 260.0})
    assert result.returncode == 0, result.stdout
    assert re.search(r"rst_n to cw_tready +fall +SS +262\.50 +260\.00 +\+2\.50", result.stdout)


def test_arc_on_one_side_fails(tmp_path):
    result = report_arcs(tmp_path, {("cw_tready", "fall"): 260.0},
                         {("cw_tready", "fall"): 260.0, ("gc_tready", "fall"): 200.0})
    assert result.returncode == 1
    assert "FAIL rst_n to gc_tready fall at SS: timed by the netlist alone" in result.stdout


def test_no_arc_fails(tmp_path):
    result = report_arcs(tmp_path, {}, {})
    assert result.returncode == 1
    assert "FAIL no arc from an unclocked input at SS on either side" in result.stdout


# ARCS TIMED ON A SMALL BLOCK
# A block whose reset pin gates its output through three buffers and an AND, its model
# written by the timer, and the same model with one arc made slower.
LIB_DIR = f"{os.environ['FLOW_HOME']}/platforms/asap7/lib/NLDM"
KIT_LIBS = [f"{LIB_DIR}/asap7sc7p5t_{group}" for group in
            ("INVBUF_LVT_SS_nldm_220122.lib.gz", "SEQ_LVT_SS_nldm_220123.lib", "SIMPLE_LVT_SS_nldm_211120.lib.gz")]
TIMING = ROOT / "scripts" / "model_timing.tcl"
BLOCK_SDC = """\
current_design {design}
set_units -time ps -capacitance fF
create_clock -name clk -period 800 [get_ports {{clk}}]
set_propagated_clock [get_clocks {{clk}}]
set_input_delay 100 -clock [get_clocks {{clk}}] [get_ports {{d}}]
set_output_delay 300 -clock [get_clocks {{clk}}] [get_ports {{q}}]
set_max_delay -ignore_clock_latency -from [get_ports {{rst_n}}] 800
set_load 5 [get_ports {{q}}]
set_input_transition 20 [get_ports {{rst_n}}]
"""
WRITE_MODEL = """\
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design blk
read_sdc $::env(SDC)
read_spef $::env(SPEF)
write_timing_model -library_name blk_lib -cell_name blk $::env(OUT)
"""


def write_small_block(folder):
    chain, reset = buffer_chain("rst_n", "reset", 3)
    text = module("blk", ["clk", "d", "rst_n"], ["q"], chain
                  + cell(FLOP, "state", {"CLK": "clk", "D": "d", "QN": "n0"})
                  + cell("AND2x2_ASAP7_75t_L", "gate", {"A": "n0", "B": reset, "Y": "q"}))
    (folder / "blk.v").write_text(text)
    (folder / "blk.spef").write_text(spef("blk", netlist_nets(text)))
    (folder / "blk.sdc").write_text(BLOCK_SDC.format(design="blk"))
    (folder / "wrapper.sdc").write_text(BLOCK_SDC.format(design="blk_wrapper"))
    (folder / "wrapper.v").write_text("module blk_wrapper (clk, d, q, rst_n);\n  input clk;\n  input d;\n"
                                      "  input rst_n;\n  output q;\n"
                                      "  blk u_block (.clk(clk), .d(d), .q(q), .rst_n(rst_n));\nendmodule\n")
    (folder / "write_model.tcl").write_text(WRITE_MODEL)
    environment = dict(os.environ, KIT_LIBS=" ".join(KIT_LIBS), NETLIST=str(folder / "blk.v"),
                       SDC=str(folder / "blk.sdc"), SPEF=str(folder / "blk.spef"), OUT=str(folder / "blk.lib"))
    subprocess.run(["sta", "-no_splash", "-exit", str(folder / "write_model.tcl")], env=environment,
                   capture_output=True, timeout=120, check=True)


def slower_fall_arc(text, extra):
    """The model with extra ps on every entry of the cell_fall table of the arc from rst_n."""
    start = text.index('related_pin : "rst_n"')
    table = re.compile(r'(cell_fall\([^)]*\) \{\s*(?:index_1\([^)]*\);\s*)?values\(")([^"]*)')
    match = table.search(text, start)
    values = ",".join(f"{float(value) + extra:.5f}" for value in match.group(2).split(","))
    return text[:match.start(2)] + values + text[match.end(2):]


def time_arcs(folder, name, **settings):
    table = folder / f"{name}.txt"
    environment = dict(os.environ, MODEL_OUT=str(table), MODEL_CORNER="SS", MODEL_KIT_LIBS=" ".join(KIT_LIBS),
                       MODEL_ARC_FROM="rst_n", **settings)
    with open(table.with_suffix(".log"), "w") as log:
        subprocess.run(["sta", "-no_splash", "-exit", str(TIMING)], env=environment,
                       stdout=log, stderr=subprocess.STDOUT, timeout=120)
    return table


def compare_small_block(folder, model_lib):
    time_arcs(folder, "model_arcs_SS", MODEL_LIB=str(model_lib), MODEL_WRAPPER=str(folder / "wrapper.v"),
              MODEL_TOP="blk_wrapper", MODEL_SDC=str(folder / "wrapper.sdc"))
    time_arcs(folder, "netlist_arcs_SS", MODEL_WRAPPER=str(folder / "blk.v"), MODEL_TOP="blk",
              MODEL_SDC=str(folder / "blk.sdc"), MODEL_SPEF=str(folder / "blk.spef"))
    write_tables(folder, 100.0)
    return subprocess.run([sys.executable, str(CORRELATION), "report", "--tables", str(folder / "SS.txt"),
                           str(folder / "FF.txt"), "--netlist-tables", str(folder / "netlist_SS.txt"),
                           str(folder / "netlist_FF.txt"), "--arc-tables", str(folder / "model_arcs_SS.txt"),
                           "--netlist-arc-tables", str(folder / "netlist_arcs_SS.txt"),
                           "--wrapper-report", str(folder / "wrapper.txt"), "--tolerance", "3.0", "--run", "test",
                           "--report", str(folder / "model.rpt")], capture_output=True, text=True)


def test_written_model_matches_its_netlist(tmp_path):
    write_small_block(tmp_path)
    result = compare_small_block(tmp_path, tmp_path / "blk.lib")
    assert result.returncode == 0, result.stdout
    assert re.search(r"rst_n to q +fall +SS +\d+\.\d\d +\d+\.\d\d", result.stdout)
    assert re.search(r"rst_n to q +rise +SS ", result.stdout)


def test_model_with_a_slower_arc_fails(tmp_path):
    write_small_block(tmp_path)
    slower = tmp_path / "blk_slower.lib"
    slower.write_text(slower_fall_arc((tmp_path / "blk.lib").read_text(), 5.0))
    result = compare_small_block(tmp_path, slower)
    assert result.returncode == 1
    assert re.search(r"FAIL rst_n to q fall at SS is \+[5-7]\.\d\d ps off the netlist", result.stdout)
    assert "FAIL rst_n to q rise" not in result.stdout
