import subprocess
import sys

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "port_correlation.py"


def signoff_run(tmp_path):
    rows = {
        "SS": ["slack\tmax\tsetup\t0\t0.050\treg_a/D\tin_a",
               "slack\tmax\toutput setup\t1\t0.090\tout_b\treg_b/QN",
               "slack\tmax\tsetup\t0\t0.020\treg_c/D\treg_d/QN"],
        "FF": ["slack\tmin\thold\t0\t0.009\treg_a/D\tin_a",
               "slack\tmin\toutput hold\t1\t0.040\tout_b\treg_b/QN",
               "slack\tmin\thold\t0\t0.001\treg_c/D\treg_d/QN"],
    }
    for corner, lines in rows.items():
        folder = tmp_path / "run" / "timing" / "func" / corner
        folder.mkdir(parents=True)
        (folder / "sta.tsv").write_text("\n".join(["sdc\tcreate_clock\t-name\tclk"] + lines) + "\n")
    return tmp_path / "run"


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


def test_paths_through_ports_only(tmp_path):
    paths = tmp_path / "paths.tsv"
    result = run("paths", signoff_run(tmp_path), "--count", "2", "--out", paths)
    assert result.returncode == 0, result.stderr
    assert paths.read_text().splitlines() == [
        "min\tfast\treg_a/D\tin_a", "min\tfast\tout_b\treg_b/QN",
        "max\tslow\treg_a/D\tin_a", "max\tslow\tout_b\treg_b/QN"]


def test_too_few_port_paths_fail(tmp_path):
    result = run("paths", signoff_run(tmp_path), "--count", "3", "--out", tmp_path / "paths.tsv")
    assert result.returncode != 0
    assert "2 port paths, 3 asked for" in result.stderr


def test_table_gives_each_difference(tmp_path):
    flow = tmp_path / "flow.tsv"
    flow.write_text("min\tfast\treg_a/D\tin_a\t9.500\nmin\tfast\tout_b\treg_b/QN\t40.000\n"
                    "max\tslow\treg_a/D\tin_a\t48.800\nmax\tslow\tout_b\treg_b/QN\t64.000\n")
    out = tmp_path / "table.rpt"
    result = run("table", signoff_run(tmp_path), "--count", "2", "--flow", f"flow={flow}", "--title", "t", "--out", out)
    assert result.returncode == 0, result.stderr
    assert "| reg_a/D | in_a | 9.0 | 9.5 | +0.5 |" in out.read_text()
    assert "largest difference, flow, setup at SS: 26.00 ps" in out.read_text()
    assert "largest difference, flow, hold at FF: 0.50 ps" in out.read_text()


def test_path_missing_from_the_flow_fails(tmp_path):
    flow = tmp_path / "flow.tsv"
    flow.write_text("min\tfast\treg_a/D\tin_a\t9.500\n")
    result = run("table", signoff_run(tmp_path), "--count", "2", "--flow", f"flow={flow}", "--title", "t",
                 "--out", tmp_path / "table.rpt")
    assert result.returncode != 0
    assert "no flow slack for min out_b from reg_b/QN" in result.stderr
