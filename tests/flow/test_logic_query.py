import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "logic_query.py"

LIBERTY = """library (small) {
  cell (INVx1) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      power_down_function : "(!VDD) + (VSS)";
    }
  }
  cell (AND2x2) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * B)";
    }
  }
  cell (NOR2x1) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!A * !B)";
    }
  }
  cell (DFFx1) {
    ff (IQ, IQN) { next_state : "D"; clocked_on : "CLK"; }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
}
"""

NETLIST = r"""module small (clk);
 input clk;
 wire a_n, b_n, c_n, a, b, c, ab, open_term, unrelated;
 DFFx1 \u_unit.a$_DFF_P_  (.CLK(clk), .D(a), .QN(a_n));
 DFFx1 \u_unit.b$_DFF_P_  (.CLK(clk), .D(b), .QN(b_n));
 DFFx1 \u_unit.c$_DFF_P_  (.CLK(clk), .D(c), .QN(c_n));
 INVx1 _1_ (.A(a_n), .Y(a));
 INVx1 _2_ (.A(b_n), .Y(b));
 INVx1 _3_ (.A(c_n), .Y(c));
 AND2x2 _4_ (.A(a), .B(b), .Y(ab));
 NOR2x1 _5_ (.A(a), .B(c_n), .Y(open_term));
 NOR2x1 _6_ (.A(a_n), .B(b), .Y(unrelated));
endmodule
"""


def run(tmp_path, *targets):
    (tmp_path / "small.lib").write_text(LIBERTY)
    (tmp_path / "small.v").write_text(NETLIST)
    command = [sys.executable, str(SCRIPT), "--netlist", str(tmp_path / "small.v"),
               "--liberty", str(tmp_path / "small.lib"), "--register", "u_unit.a",
               "--out", str(tmp_path / "query.tcl")]
    for name, expression in targets:
        command += ["--target", name, expression]
    result = subprocess.run(command, capture_output=True, text=True)
    text = (tmp_path / "query.tcl").read_text() if (tmp_path / "query.tcl").exists() else ""
    return result, text


def test_exact_net_found(tmp_path):
    result, text = run(tmp_path, ("open", "~r('u_unit.a') & r('u_unit.c')"))
    assert result.returncode == 0, result.stderr
    assert "set query_exact(open) {{open_term}}" in text
    assert "set query_register(u_unit.a) {u_unit.a$_DFF_P_}" in text


def test_pair_found_where_no_net_carries_the_target(tmp_path):
    result, text = run(tmp_path, ("three", "r('u_unit.a') & r('u_unit.b') & r('u_unit.c')"))
    assert result.returncode == 0, result.stderr
    assert "set query_exact(three) {}" in text
    assert "{ab} {c}" in text


def test_target_that_no_net_carries_fails(tmp_path):
    result, _ = run(tmp_path, ("none", "r('u_unit.a') ^ r('u_unit.b')"))
    assert result.returncode == 1
    assert "no net or pair of nets carries the target" in result.stderr


def test_unknown_register_fails(tmp_path):
    result, _ = run(tmp_path, ("missing", "r('u_unit.d')"))
    assert result.returncode == 1
    assert "matches 0 instances" in result.stderr


def test_constant_target_fails(tmp_path):
    result, _ = run(tmp_path, ("constant", "r('u_unit.a') & ~r('u_unit.a')"))
    assert result.returncode == 1
    assert "is a constant" in result.stderr
