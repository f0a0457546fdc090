import subprocess
import sys

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "liberty_compare.py"

VIEW = """library (block) {
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("%(load)s,20");
  }
  pin(data_out) {
    direction : output;
    timing() {
      related_pin : "clk";
      timing_type : rising_edge;
      cell_rise(template_1) {
        values("100,120",\\
               "%(corner)s,130");
      }
    }
  }
  pin(data_in) {
    direction : input;
    timing() {
      related_pin : "clk";
      timing_type : setup_rising;
      rise_constraint(scalar) {
        values("%(setup)s");
      }
    }
  }
}
"""


def write(path, load="4", corner="110", setup="12", drop_input=False):
    text = VIEW % {"load": load, "corner": corner, "setup": setup}
    if drop_input:
        text = text[:text.index("  pin(data_in)")] + "}\n"
    path.write_text(text)
    return path


def run(old, new):
    return subprocess.run([sys.executable, str(SCRIPT), str(old), str(new)], capture_output=True, text=True)


def test_same_view_reads_no_difference(tmp_path):
    view = write(tmp_path / "a.lib")
    result = run(view, view)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "largest cell_rise: 0.00" in result.stdout
    assert "largest rise_constraint: 0.00" in result.stdout


def test_differences_are_read_at_the_old_points(tmp_path):
    old = write(tmp_path / "old.lib", load="4")
    new = write(tmp_path / "new.lib", load="2", corner="116", setup="15")
    result = run(old, new)
    assert result.returncode == 0, result.stdout + result.stderr
    # The new table starts at 2 fF, so at the old point of 40 ps and 4 fF it reads
    # 116 + 14 * 2 / 18 = 117.56 against 110.
    assert "largest cell_rise: 7.56 (data_out clk rising_edge)" in result.stdout
    assert "largest rise_constraint: 3.00 (data_in clk setup_rising)" in result.stdout


def test_arc_in_one_view_only_fails(tmp_path):
    old = write(tmp_path / "old.lib")
    new = write(tmp_path / "new.lib", drop_input=True)
    result = run(old, new)
    assert result.returncode == 1
    assert "only old: data_in clk setup_rising" in result.stdout
    assert "FAIL: the two views do not hold the same arcs" in result.stdout
