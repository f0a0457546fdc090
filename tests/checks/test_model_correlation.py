import re
import subprocess
import sys

from conftest import ROOT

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
