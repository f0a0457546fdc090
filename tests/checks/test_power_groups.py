import csv
import subprocess
import sys

import pytest

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "power_groups.py"
CASES = ROOT / "tests" / "cases"


def run(tmp_path, level, instances, report, *options):
    table = tmp_path / "groups.csv"
    result = subprocess.run([sys.executable, str(SCRIPT), level, str(CASES), "--instances", str(CASES / instances),
                             "--report", str(CASES / report), "--out", str(table), *options],
                            capture_output=True, text=True)
    rows = {}
    if result.returncode == 0:
        with open(table) as handle:
            rows = {row["part"]: row for row in csv.DictReader(handle)}
    return result, rows


def tile(tmp_path, instances="power_groups_tile.tsv", report="power_groups_tile.json"):
    return run(tmp_path, "grind_tile", instances, report)


def top(tmp_path):
    return run(tmp_path, "madrone_fri", "power_groups_top.tsv", "power_groups_top.json",
               "--tile-report", str(CASES / "power_groups_tile.json"),
               "--limits", str(CASES / "power_groups_top.limits.toml"))


# TILE GROUPS
def test_tile_registers_by_group(tmp_path):
    result, rows = tile(tmp_path)
    assert result.returncode == 0, result.stderr
    state = rows["Keccak state flops"]
    assert state["cells"] == "2" and float(state["total_mw"]) == pytest.approx(2.651e-3 + 2.521e-3)
    assert rows["command chain: bases and next base"]["cells"] == "2"
    assert rows["result chain"]["cells"] == "2"
    assert rows["round counter and control"]["cells"] == "2"
    assert rows["scan lockup latches"]["cells"] == "1"


def test_spares_have_a_section_of_their_own(tmp_path):
    # One state flop and one inverter of the case take spare names, so the totals stay.
    renames = {"g_lane[0].u_lane.state_q[": "spare_0_SDFHx1_clk", "INVx1": "spare_0_INVx1_0"}
    lines = []
    for line in (CASES / "power_groups_tile.tsv").read_text().splitlines():
        fields = line.split("\t")
        for key, name in list(renames.items()):
            if fields[0].startswith(key) or fields[1].startswith(key):
                fields[0] = name
                del renames[key]
                break
        lines.append("\t".join(fields))
    assert not renames
    (tmp_path / "spares.tsv").write_text("\n".join(lines) + "\n")
    result, rows = tile(tmp_path, instances=tmp_path / "spares.tsv")
    assert result.returncode == 0, result.stderr
    assert rows["spare flops"]["cells"] == "1"
    assert rows["spare gates and ties"]["cells"] == "1"
    assert rows["Keccak state flops"]["cells"] == "1"


def test_tile_clock_tree_counts_buffer_sizes(tmp_path):
    result, rows = tile(tmp_path)
    assert rows["clock buffers (1 BUFx12, 2 BUFx8)"]["cells"] == "3"
    assert rows["clock gates (1 ICGx2)"]["cells"] == "1"


def test_tile_logic_by_class_keeps_repair_and_hold_apart(tmp_path):
    result, rows = tile(tmp_path)
    assert rows["XOR/XNOR"]["cells"] == "3"
    assert rows["INV"]["cells"] == "1"
    assert rows["repair buffers"]["cells"] == "1"
    assert rows["hold buffers"]["cells"] == "1"
    assert rows["port buffers"]["cells"] == "1"
    assert rows["others"]["cells"] == "1"
    assert "XOR2x2 (1 LVT, 1 SLVT)" in result.stdout


def test_tile_groups_add_up_to_the_report(tmp_path):
    result, rows = tile(tmp_path)
    assert sum(float(row["total_mw"]) for row in rows.values()) == pytest.approx(0.0787177, abs=1e-6)
    assert "sign-off's power_mw 0.079" in result.stdout


# TOP UNITS AND MACROS
def test_top_units_and_macros(tmp_path):
    result, rows = top(tmp_path)
    assert result.returncode == 0, result.stderr
    assert rows["u_fri.u_butterfly.u_multiplier"]["cells"] == "1"
    assert rows["u_fri.u_butterfly"]["cells"] == "1"
    assert rows["u_fri (own registers)"]["cells"] == "1"
    assert rows["port gates"]["cells"] == "2"
    assert rows["clock buffers (1 BUFx12, 1 BUFx8, 1 BUFx4)"]["cells"] == "3"
    assert rows["repair buffers"]["cells"] == "3"
    assert float(rows["fakeram_256x128 (assumed, 3 mW each)"]["total_mw"]) == 3.0
    assert float(rows["grind_tile (2 x 0.079 mW, from its own run)"]["total_mw"]) == pytest.approx(2 * 0.0787177)
    assert sum(float(row["total_mw"]) for row in rows.values()) == pytest.approx(12.266930502, abs=1e-6)


# BAD INPUTS
def test_malformed_line_fails(tmp_path):
    result, _ = tile(tmp_path, instances="power_groups_bad_line.tsv")
    assert result.returncode == 1
    assert "line 27: 5 fields, the header has 6" in result.stderr


def test_missing_column_fails(tmp_path):
    result, _ = tile(tmp_path, instances="power_groups_no_leakage.tsv")
    assert result.returncode == 1
    assert "missing column leakage_w" in result.stderr


def test_total_mismatch_fails(tmp_path):
    result, _ = tile(tmp_path, report="power_groups_wrong_total.json")
    assert result.returncode == 1
    assert "sign-off's power_mw is 0.088718" in result.stderr


def test_register_in_no_group_fails(tmp_path):
    result, _ = tile(tmp_path, instances="power_groups_unknown_register.tsv")
    assert result.returncode == 1
    assert "register lane_spare_q[0]$_DFF_P_ is in no group" in result.stderr


def test_top_without_tile_report_fails(tmp_path):
    result, _ = run(tmp_path, "madrone_fri", "power_groups_top.tsv", "power_groups_top.json",
                    "--tile-report", str(tmp_path / "absent.json"),
                    "--limits", str(CASES / "power_groups_top.limits.toml"))
    assert result.returncode == 1
    assert "cannot read the figures" in result.stderr
