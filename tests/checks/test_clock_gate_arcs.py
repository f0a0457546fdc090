import os
import subprocess
import sys

from conftest import ROOT
from scripts.clock_gate_arcs import holds_in_shift
from test_flat_timing import cell, module, netlist_nets, spef
from test_handoff_sdc import KIT_LIBS, LIB_DIR, TIMING

SCRIPT = ROOT / "scripts" / "clock_gate_arcs.py"
KIT_SEQ = f"{LIB_DIR}/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
SHIFT_CONDITION = 'when : "(ENA) + (!ENA * SE)";'
GATE = "ICGx1_ASAP7_75t_L"
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"

TINY = """\
library (tiny) {
  cell (GATE) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (CLK) {
      clock_gate_clock_pin : true;
      direction : input;
    }
    pin (ENA) {
      clock_gate_enable_pin : true;
      direction : input;
    }
    pin (SE) {
      clock_gate_test_pin : true;
      direction : input;
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "CONDITION";
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
      }
    }
  }
}
"""


def rewrite(source, folder):
    return subprocess.run([sys.executable, str(SCRIPT), str(source), "--out", str(folder / "out.lib")],
                          capture_output=True, text=True)


def tiny(folder, condition, text=TINY):
    path = folder / "tiny.lib"
    path.write_text(text.replace("CONDITION", condition))
    return rewrite(path, folder)


# CONDITIONS
def test_conditions_in_shift():
    assert holds_in_shift("(ENA) + (!ENA * SE)", "SE")
    assert holds_in_shift("SE | ENA'", "SE")
    assert holds_in_shift("!(!SE)", "SE")
    assert not holds_in_shift("(!ENA * !SE)", "SE")
    assert not holds_in_shift("ENA ^ SE", "SE")
    assert not holds_in_shift("ENA SE", "SE")


# LIBRARY COPY
def test_kit_gates_lose_the_shift_condition(tmp_path):
    result = rewrite(KIT_SEQ, tmp_path)
    assert result.returncode == 0, result.stdout
    assert "10 conditions dropped in 10 gates" in result.stdout
    before = open(KIT_SEQ).read().splitlines()
    after = (tmp_path / "out.lib").read_text().splitlines()
    assert len(before) - len(after) == 10
    assert sum(SHIFT_CONDITION in line for line in before) - sum(SHIFT_CONDITION in line for line in after) == 10
    assert sum('when : "(!ENA * !SE)";' in line for line in after) == \
        sum('when : "(!ENA * !SE)";' in line for line in before)


def test_tiny_gate_passes(tmp_path):
    result = tiny(tmp_path, "(ENA) + (!ENA * SE)")
    assert result.returncode == 0, result.stdout
    assert "when" not in (tmp_path / "out.lib").read_text()


def test_library_without_gate_fails(tmp_path):
    result = tiny(tmp_path, "SE", TINY.replace("    clock_gating_integrated_cell : latch_posedge_precontrol;\n", ""))
    assert result.returncode == 1
    assert "no clock gate cell" in result.stdout


def test_gate_without_shift_condition_fails(tmp_path):
    result = tiny(tmp_path, "(!ENA * !SE)")
    assert result.returncode == 1
    assert "no arc from CLK to GCLK whose condition holds with SE high" in result.stdout


def test_unreadable_condition_fails(tmp_path):
    result = tiny(tmp_path, "(ENA + SE")
    assert result.returncode == 1
    assert "unbalanced parentheses" in result.stdout


def test_cut_library_fails(tmp_path):
    result = tiny(tmp_path, "SE", TINY[:TINY.rindex("}")])
    assert result.returncode == 1
    assert "the file ends inside a group" in result.stdout


# SHIFT SESSION
def write_gated_block(folder):
    """Two free-running flops with buffers between them, then two flops behind a clock gate
    whose QN feeds the next SI directly, in shift mode."""
    body = cell(GATE, "gate", {"CLK": "clk", "ENA": "enable", "SE": "scan_en", "GCLK": "gated_clk"})
    body += cell(SCAN_FLOP, "open_0", {"CLK": "clk", "D": "d", "SE": "scan_en", "SI": "scan_in", "QN": "o0"})
    source = "o0"
    for k in range(4):
        body += cell(BUFFER, f"delay_{k}", {"A": source, "Y": f"b{k}"})
        source = f"b{k}"
    body += cell(SCAN_FLOP, "open_1", {"CLK": "clk", "D": "d", "SE": "scan_en", "SI": source, "QN": "o1"})
    body += cell(SCAN_FLOP, "gated_0", {"CLK": "gated_clk", "D": "d", "SE": "scan_en", "SI": "o1", "QN": "g0"})
    body += cell(SCAN_FLOP, "gated_1", {"CLK": "gated_clk", "D": "d", "SE": "scan_en", "SI": "g0", "QN": "q"})
    text = module("grind_tile", ["clk", "d", "enable", "scan_en", "scan_in"], ["q"], body)
    nets = netlist_nets(text)
    nets["gated_clk"] = [(pin, "O" if pin == "gate:GCLK" else direction) for pin, direction in nets["gated_clk"]]
    (folder / "grind_tile.v").write_text(text)
    (folder / "grind_tile.spef").write_text(spef("grind_tile", nets))
    (folder / "grind_tile.shift.sdc").write_text(
        "current_design grind_tile\nset_units -time ps -capacitance fF\n"
        "create_clock -name clk -period 10000 [get_ports {clk}]\nset_propagated_clock [get_clocks {clk}]\n"
        "set_case_analysis 1 [get_ports {scan_en}]\n")


def shift_hold(folder, libraries):
    table = folder / "grind_tile.shift.SS.txt"
    environment = dict(os.environ, TIMING_OUT=str(table), TIMING_CORNER="SS", TIMING_KIT_LIBS=" ".join(libraries),
                       TIMING_NETLIST=str(folder / "grind_tile.v"), TIMING_TOP="grind_tile",
                       TIMING_SDC=str(folder / "grind_tile.shift.sdc"), TIMING_SPEF=str(folder / "grind_tile.spef"))
    result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(TIMING)], env=environment,
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout
    return float(next(line.split()[1] for line in table.read_text().splitlines() if line.startswith("hold ")))


def test_gated_flops_timed_only_with_the_copy(tmp_path):
    write_gated_block(tmp_path)
    assert rewrite(KIT_SEQ, tmp_path).returncode == 0
    copied = [str(tmp_path / "out.lib") if lib == KIT_SEQ else lib for lib in KIT_LIBS]
    kit = shift_hold(tmp_path, KIT_LIBS)
    rewritten = shift_hold(tmp_path, copied)
    # The kit's library leaves only the buffered free-running path, the copy adds the gated ones.
    assert rewritten < kit - 10, (kit, rewritten)
