import json
import os
import subprocess
import sys

from conftest import ROOT
from test_flat_timing import FLOP, INVERTER, cell, module, netlist_nets, spef

CLEAN = ROOT / "scripts" / "clean_sdc.py"
TIMING = ROOT / "scripts" / "handoff_timing.tcl"
REPORT = ROOT / "scripts" / "handoff_sdc_report.py"
LIB_DIR = f"{os.environ['FLOW_HOME']}/platforms/asap7/lib/NLDM"
KIT_LIBS = [f"{LIB_DIR}/asap7sc7p5t_{group}" for group in
            ("INVBUF_LVT_SS_nldm_220122.lib.gz", "SEQ_LVT_SS_nldm_220123.lib", "SIMPLE_LVT_SS_nldm_211120.lib.gz")]

RAW = """\
###############################################################################
# Created by write_sdc
###############################################################################
current_design grind_tile
create_clock -name clk -period 888.800000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 100.000000 -clock [get_clocks {clk}] -max -add_delay\\
    -reference_pin [get_pins {chosen_q[3]$_DFF_P_/CLK}] [get_ports {d}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_220122 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} [get_ports {d}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_220122 -lib_cell BUFx4_ASAP7_75t_L -pin {Y} [get_ports {d}]
"""


def clean(folder, text, references="clk second/CLK 0.100\n"):
    (folder / "raw.sdc").write_text(text)
    (folder / "references").write_text(references)
    return subprocess.run([sys.executable, str(CLEAN), str(folder / "raw.sdc"), "--references",
                           str(folder / "references"), "--title", "test", "--out", str(folder / "plain.sdc")],
                          capture_output=True, text=True)


# CLEANING
def test_written_constraints_become_plain(tmp_path):
    result = clean(tmp_path, RAW)
    assert result.returncode == 0, result.stdout
    lines = (tmp_path / "plain.sdc").read_text().splitlines()
    assert lines[:4] == ["# test", "current_design grind_tile", "set_units -time ps -capacitance fF",
                         "set_operating_conditions -analysis_type on_chip_variation"]
    assert ("set_input_delay 100.000000 -clock [get_clocks {clk}] -max -add_delay "
            "-reference_pin [get_pins {second/CLK}] [get_ports {d}]") in lines
    assert lines.count("set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} [get_ports {d}]") == 1


def test_variable_fails(tmp_path):
    result = clean(tmp_path, RAW + "set_input_delay {*}$outside -max 400 [get_ports {d}]\n")
    assert result.returncode == 1
    assert "a variable remains" in result.stdout


def test_sourced_file_fails(tmp_path):
    result = clean(tmp_path, RAW + "source /opt/signoff/sdc.tcl\n")
    assert result.returncode == 1
    assert "'source' is not a plain SDC command" in result.stdout


def test_expression_fails(tmp_path):
    result = clean(tmp_path, RAW + "set_load [expr {2 * 2.5}] [get_ports {q}]\n")
    assert result.returncode == 1
    assert "'[expr' is not an object query" in result.stdout


def test_clock_without_reference_fails(tmp_path):
    result = clean(tmp_path, RAW, references="reg_clk other/CLK 0.0\n")
    assert result.returncode == 1
    assert "no reference pin chosen for clock clk" in result.stdout


# TIMING SESSION
def write_block(folder, reference="second/CLK"):
    """Two flops between an input and an output, and plain constraints against the second flop."""
    text = module("grind_tile", ["clk", "d"], ["q"],
                  cell(FLOP, "first", {"CLK": "clk", "D": "d", "QN": "n0"})
                  + cell(FLOP, "second", {"CLK": "clk", "D": "n0", "QN": "n1"})
                  + cell(INVERTER, "out", {"A": "n1", "Y": "q"}))
    (folder / "grind_tile.v").write_text(text)
    (folder / "grind_tile.spef").write_text(spef("grind_tile", netlist_nets(text)))
    level = folder / "sdc" / "grind_tile"
    level.mkdir(parents=True)
    pin = f"-reference_pin [get_pins {{{reference}}}]"
    (level / "grind_tile.func.sdc").write_text(
        "current_design grind_tile\nset_units -time ps -capacitance fF\n"
        "create_clock -name clk -period 888.8 [get_ports {clk}]\nset_propagated_clock [get_clocks {clk}]\n"
        f"set_input_delay 400 -clock [get_clocks {{clk}}] -max {pin} [get_ports {{d}}]\n"
        f"set_input_delay 10 -clock [get_clocks {{clk}}] -min {pin} [get_ports {{d}}]\n"
        f"set_output_delay 500 -clock [get_clocks {{clk}}] -max {pin} [get_ports {{q}}]\n"
        f"set_output_delay -30 -clock [get_clocks {{clk}}] -min {pin} [get_ports {{q}}]\n")


def time_block(folder):
    table = folder / "grind_tile.func.SS.txt"
    environment = dict(os.environ, TIMING_OUT=str(table), TIMING_CORNER="SS", TIMING_KIT_LIBS=" ".join(KIT_LIBS),
                       TIMING_NETLIST=str(folder / "grind_tile.v"), TIMING_TOP="grind_tile",
                       TIMING_SDC=str(folder / "sdc" / "grind_tile" / "grind_tile.func.sdc"),
                       TIMING_SPEF=str(folder / "grind_tile.spef"))
    with open(table.with_suffix(".log"), "w") as log:
        subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(TIMING)], env=environment,
                       stdout=log, stderr=subprocess.STDOUT, timeout=120)
    return table


def judge(folder, table, setup_ns, run="grind_tile", options=()):
    report = folder / "signoff" / run / "report.json"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(json.dumps({"figures": {"setup_slack_func_SS_ns": setup_ns}}))
    return subprocess.run([sys.executable, str(REPORT), "--tables", str(table), "--sdc-dir", str(folder / "sdc"),
                           "--signoff", str(folder / "signoff"), "--tolerance", "2.0", "--run", "test",
                           "--report", str(folder / "report.rpt"), *options], capture_output=True, text=True)


def session_setup(table):
    return float(next(line.split()[1] for line in table.read_text().splitlines() if line.startswith("setup ")))


def test_matching_slack_passes(tmp_path):
    write_block(tmp_path)
    table = time_block(tmp_path)
    assert "reference clk second/CLK" in table.read_text()
    result = judge(tmp_path, table, session_setup(table) / 1000 + 0.0015)
    assert result.returncode == 0, result.stdout
    assert "hand-off constraints: pass" in result.stdout


def test_slack_off_sign_off_fails(tmp_path):
    write_block(tmp_path)
    table = time_block(tmp_path)
    result = judge(tmp_path, table, session_setup(table) / 1000 + 0.0025)
    assert result.returncode == 1
    assert "FAIL grind_tile func setup at SS is -2.500 ps off sign-off" in result.stdout


def test_level_read_from_another_run(tmp_path):
    write_block(tmp_path)
    table = time_block(tmp_path)
    setup_ns = session_setup(table) / 1000
    result = judge(tmp_path, table, setup_ns, run="grind_tile_metal", options=["--level-run", "grind_tile:grind_tile_metal"])
    assert result.returncode == 0, result.stdout
    assert "grind_tile against the sign-off run grind_tile_metal" in result.stdout


def test_level_without_its_run_fails(tmp_path):
    write_block(tmp_path)
    table = time_block(tmp_path)
    result = judge(tmp_path, table, session_setup(table) / 1000, run="grind_tile_metal")
    assert result.returncode == 1
    assert f"{tmp_path / 'signoff' / 'grind_tile' / 'report.json'}" in result.stdout


def test_warning_fails(tmp_path):
    write_block(tmp_path, reference="sekond/CLK")
    table = time_block(tmp_path)
    result = judge(tmp_path, table, 0.1)
    assert result.returncode == 1
    assert "grind_tile.func.SS.log: Warning" in result.stdout


def test_unfinished_session_fails(tmp_path):
    write_block(tmp_path)
    table = time_block(tmp_path)
    table.write_text(table.read_text().replace("# end\n", ""))
    result = judge(tmp_path, table, session_setup(table) / 1000)
    assert result.returncode == 1
    assert "ends early, its session did not finish" in result.stdout
