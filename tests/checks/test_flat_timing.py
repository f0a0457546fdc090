import re
import subprocess
import sys

from conftest import ROOT

REPORT = ROOT / "scripts" / "flat_report.py"
FLOP = "DFFHQNx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"
INVERTER = "INVx1_ASAP7_75t_L"
OUTPUT_PINS = ("Y", "QN", "d_out")

SDC = """\
create_clock -name clk -period 888.8 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {IN}]
set_output_delay 100 -clock clk [get_ports {OUT}]
"""


def cell(master, name, pins):
    return f"  {master} {name} ({', '.join(f'.{pin}({net})' for pin, net in pins.items())});\n"


def module(name, inputs, outputs, body):
    """A netlist module with its ports, and a wire for every other net of its cells."""
    ports = inputs + outputs
    wires = sorted({net for net in re.findall(r"\.\w+\((\w+)\)", body)} - set(ports))
    return (f"module {name} ({', '.join(ports)});\n" + "".join(f"  input {port};\n" for port in inputs)
            + "".join(f"  output {port};\n" for port in outputs) + f"  wire {', '.join(wires)};\n"
            + body + "endmodule\n")


def buffer_chain(source, prefix, count):
    """Verilog of count buffers from source, and the name of the last net."""
    text = ""
    for k in range(count):
        text += cell(BUFFER, f"{prefix}_buffer_{k}", {"A": source, "Y": f"{prefix}_{k}"})
        source = f"{prefix}_{k}"
    return text, source


def spef(design, nets):
    """A star of 10 ohm wires from each net's driver to its loads, with 0.5 fF on every pin.
    nets maps a net to its (pin, direction) list, where a pin is a port or instance:pin."""
    text = (f'*SPEF "ieee 1481-1999"\n*DESIGN "{design}"\n*DATE ""\n*VENDOR ""\n*PROGRAM ""\n*VERSION ""\n'
            '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n'
            "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n")
    for net, pins in nets.items():
        driver = next(pin for pin, direction in pins if (direction == "O") == (":" in pin))
        text += f"*D_NET {net} {0.0005 * len(pins):.4f}\n*CONN\n"
        text += "".join(f"*{'I' if ':' in pin else 'P'} {pin} {direction}\n" for pin, direction in pins)
        text += "*CAP\n" + "".join(f"{k} {pin} 0.0005\n" for k, (pin, _) in enumerate(pins, 1))
        loads = [pin for pin, _ in pins if pin != driver]
        text += "*RES\n" + "".join(f"{k} {driver} {pin} 10\n" for k, pin in enumerate(loads, 1)) + "*END\n\n"
    return text


def netlist_nets(text):
    """Every net of a one-module netlist with the pins on it, from its port and cell lines."""
    nets = {}
    for kind, port in re.findall(r"^\s*(input|output) (\w+);", text, re.M):
        nets.setdefault(port, []).append((port, "I" if kind == "input" else "O"))
    for _master, name, body in re.findall(r"^\s*(\w+) (\w+) \((.*)\);$", text, re.M):
        for pin, net in re.findall(r"\.(\w+)\((\w+)\)", body):
            nets.setdefault(net, []).append((f"{name}:{pin}", "O" if pin in OUTPUT_PINS else "I"))
    return nets


# SKEW INSIDE ONE LEVEL
def write_tile_alone(folder, buffers):
    chain, late_clock = buffer_chain("clk", "clock", buffers)
    text = module("grind_tile", ["clk", "d"], ["q"], chain
                  + cell(FLOP, "first", {"CLK": "clk", "D": "d", "QN": "n0"})
                  + cell(FLOP, "second", {"CLK": late_clock, "D": "n0", "QN": "n1"})
                  + cell(INVERTER, "out", {"A": "n1", "Y": "q"}))
    (folder / "tile.v").write_text(text)
    (folder / "tile.spef").write_text(spef("grind_tile", netlist_nets(text)))
    (folder / "tile.sdc").write_text(SDC.replace("{IN}", "d").replace("{OUT}", "q"))


def skew_inside(make_check, folder):
    return make_check("check-skew-tile", SKEW_TILE_NETLIST=folder / "tile.v", SKEW_TILE_SPEF=folder / "tile.spef",
                      SKEW_TILE_SDC=folder / "tile.sdc")


def test_balanced_clock_passes(tmp_path, make_check):
    write_tile_alone(tmp_path, buffers=1)
    result = skew_inside(make_check, tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "flat skew: pass" in result.stdout


def test_late_register_fails(tmp_path, make_check):
    write_tile_alone(tmp_path, buffers=14)
    result = skew_inside(make_check, tmp_path)
    assert result.returncode != 0
    assert "FAIL skew at SS is" in result.stdout


def test_missing_parasitics_fail(tmp_path, make_check):
    write_tile_alone(tmp_path, buffers=1)
    (tmp_path / "tile.spef").unlink()
    result = skew_inside(make_check, tmp_path)
    assert result.returncode != 0
    assert f"FLAT ERROR: cannot read {tmp_path / 'tile.spef'}" in result.stdout + result.stderr


# TWO LEVELS
# Two tiles stacked between two registers of the top. The second tile's clock can be
# delayed by buffers in the top, which breaks hold on the path between the tiles.
def write_two_levels(folder, buffers):
    tile = module("grind_tile", ["clk", "d_in"], ["d_out"],
                  cell(FLOP, "chain_q", {"CLK": "clk", "D": "d_in", "QN": "n0"})
                  + cell(INVERTER, "chain_out", {"A": "n0", "Y": "d_out"}))
    chain, late_clock = buffer_chain("clk", "tile_clock", buffers)
    top = module("madrone_fri", ["clk", "din"], ["dout"], chain
                 + cell(FLOP, "feed_q", {"CLK": "clk", "D": "din", "QN": "a0"})
                 + cell("grind_tile", "u_tile_c0_r0", {"clk": "clk", "d_in": "a0", "d_out": "b0"})
                 + cell("grind_tile", "u_tile_c0_r1", {"clk": late_clock, "d_in": "b0", "d_out": "b1"})
                 + cell(FLOP, "result_q", {"CLK": "clk", "D": "b1", "QN": "r0"})
                 + cell(INVERTER, "result_out", {"A": "r0", "Y": "dout"}))
    (folder / "tile.v").write_text(tile)
    (folder / "top.v").write_text(top)
    (folder / "top.sdc").write_text(SDC.replace("{IN}", "din").replace("{OUT}", "dout"))
    for level, text in (("grind_tile", tile), ("madrone_fri", top)):
        nets = netlist_nets(text)
        for corner in ("SS", "FF"):
            path = folder / "spef" / level / "parasitics" / f"{corner}.spef"
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(spef(level, nets))


def flat(make_check, folder):
    return make_check("check-flat", FLAT_TILE_NETLIST=folder / "tile.v", FLAT_TOP_NETLIST=folder / "top.v",
                      FLAT_TOP_SDC=folder / "top.sdc", FLAT_SPEF_ROOT=folder / "spef")


def test_two_levels_in_time_pass(tmp_path, make_check):
    write_two_levels(tmp_path, buffers=0)
    result = flat(make_check, tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    report = (tmp_path / "reports" / "flat_tile_to_tile.rpt").read_text()
    assert "tile to tile: 3 path ends" in report
    assert "u_tile_c0_r0/chain_q/QN -> u_tile_c0_r1/chain_q/D" in report


def test_late_tile_clock_fails_hold(tmp_path, make_check):
    write_two_levels(tmp_path, buffers=14)
    result = flat(make_check, tmp_path)
    assert result.returncode != 0
    assert "FAIL 1 tile_to_tile hold paths fail at FF" in result.stdout
    assert "FAIL 1 tile_to_tile hold paths fail at SS" in result.stdout


def test_missing_tile_parasitics_fail(tmp_path, make_check):
    write_two_levels(tmp_path, buffers=0)
    (tmp_path / "spef" / "grind_tile" / "parasitics" / "FF.spef").unlink()
    result = flat(make_check, tmp_path)
    assert result.returncode != 0
    missing = tmp_path / "spef" / "grind_tile" / "parasitics" / "FF.spef"
    assert f"FLAT ERROR: cannot read {missing}" in result.stdout


# TABLES
def judge_skew(folder, rows, ended=True):
    table = folder / "skew.txt"
    table.write_text("# corner SS, clock clk, arrival in ps\n" + "".join(f"{row}\n" for row in rows)
                     + ("# end\n" if ended else ""))
    return subprocess.run([sys.executable, str(REPORT), "skew", "--tables", str(table),
                           "--report", str(folder / "skew.rpt")], capture_output=True, text=True)


def test_unfinished_table_fails(tmp_path):
    result = judge_skew(tmp_path, ["top a/CLK 200.0", "top b/CLK 210.0"], ended=False)
    assert result.returncode == 1
    assert "ends early, its run did not finish" in result.stdout


def test_unreadable_row_fails(tmp_path):
    result = judge_skew(tmp_path, ["top a/CLK 200.0", "top b/CLK"])
    assert result.returncode == 1
    assert "cannot read 'top b/CLK'" in result.stdout


def test_skew_between_tiles_fails(tmp_path):
    result = judge_skew(tmp_path, ["top a/CLK 200.0", "u_tile_c0_r0 u_tile_c0_r0/b/CLK 240.0",
                                   "u_tile_c0_r1 u_tile_c0_r1/b/CLK 300.5"])
    assert result.returncode == 1
    assert "spread of the tiles' mean arrivals 60.5 ps, aim 30 ps" in result.stdout
    assert "FAIL skew at SS is 100.5 ps" in result.stdout


def test_macro_clock_pins_listed_apart(tmp_path):
    result = judge_skew(tmp_path, ["top a/CLK 200.0", "top b/CLK 240.0",
                                   "macro u_fri.u_pair0_a.u_macro/clk 150.0"])
    assert result.returncode == 0
    assert "skew over all levels 40.0 ps, limit under 100 ps" in result.stdout
    assert "u_fri.u_pair0_a.u_macro/clk" in result.stdout
    assert "150.0 ps,  70.0 ps ahead" in result.stdout


def test_table_of_macros_alone_fails(tmp_path):
    result = judge_skew(tmp_path, ["macro u_fri.u_pair0_a.u_macro/clk 150.0"])
    assert result.returncode == 1
    assert "holds no flops" in result.stdout
