import subprocess
import sys

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "check_cells.py"


def macro(name, width, kind="CORE"):
    return f"MACRO {name}\n  CLASS {kind} ;\n  SIZE {width} BY 1 ;\n  SITE core ;\nEND {name}\n"


LEF = "SITE core\n  CLASS CORE ;\n  SIZE 1 BY 1 ;\nEND core\n" + "".join([
    macro("INVx1_ASAP7_75t_L", 1),
    macro("INVx1_ASAP7_75t_SL", 1),
    macro("BUFx2_ASAP7_75t_L", 1),
    macro("TAPCELL_ASAP7_75t_R", 1, "CORE WELLTAP"),
    macro("FILLER_ASAP7_75t_R", 1, "CORE SPACER"),
])


def write_design(folder, slvt=2, hold=1, extra_master=None):
    """A 10 x 10 um core with 20 logic cells, two taps and fillers."""
    masters = ["INVx1_ASAP7_75t_SL"] * slvt + ["INVx1_ASAP7_75t_L"] * (20 - slvt - hold)
    names = [f"cell_{k}" for k in range(len(masters))]
    masters += ["BUFx2_ASAP7_75t_L"] * hold
    names += [f"hold{100 + k}" for k in range(hold)]
    masters += ["TAPCELL_ASAP7_75t_R"] * 2 + ["FILLER_ASAP7_75t_R"] * 30
    names += ["tap_0", "tap_1"] + [f"fill_{k}" for k in range(30)]
    if extra_master:
        masters.append(extra_master)
        names.append("stray")
    components = "".join(f"    - {name} {master} + PLACED ( 0 0 ) N ;\n" for name, master in zip(names, masters))
    rows = "".join(f"ROW row_{k} core 0 {1000 * k} N DO 10 BY 1 STEP 1000 0 ;\n" for k in range(10))
    (folder / "design.def").write_text(
        "VERSION 5.8 ;\nDESIGN tile ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 10000 ) ;\n"
        f"{rows}COMPONENTS {len(names)} ;\n{components}END COMPONENTS\nEND DESIGN\n"
    )
    (folder / "cells.lef").write_text(LEF)


def run_check(folder):
    return subprocess.run(
        [sys.executable, str(SCRIPT), "--def", str(folder / "design.def"), "--lef", str(folder / "cells.lef"),
         "--hold-limit", "0.08", "--slvt-limit", "0.25"],
        capture_output=True, text=True,
    )


def test_small_design_passes(tmp_path):
    write_design(tmp_path)
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "utilization      0.220 (cells and taps over the rows)" in result.stdout
    assert "hold buffers     1 cells, 1.0 um2, 5.00% of the cell area" in result.stdout
    assert "SLVT share       10.00% of the cells" in result.stdout


def test_hold_buffers_over_limit_fail(tmp_path):
    write_design(tmp_path, hold=2)
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "FAIL hold buffers are 10.00% of the cell area, limit under 8%" in result.stdout


def test_slvt_over_limit_fails(tmp_path):
    write_design(tmp_path, slvt=6)
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "FAIL SLVT cells are 30.00% of the cells, limit 25%" in result.stdout


def test_cell_without_lef_fails(tmp_path):
    write_design(tmp_path, extra_master="NAND2x1_ASAP7_75t_L")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "no LEF for NAND2x1_ASAP7_75t_L" in result.stdout


def test_short_component_section_fails(tmp_path):
    write_design(tmp_path)
    design = tmp_path / "design.def"
    design.write_text(design.read_text().replace("COMPONENTS 52 ;", "COMPONENTS 53 ;"))
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "read 52 of 53 components" in result.stdout
