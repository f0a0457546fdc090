import hashlib
import subprocess
import sys

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "stage_checksums.py"
STAGES = ["floorplan", "scan", "place", "cts", "route", "eco", "final"]


def build(tmp_path, level):
    (tmp_path / level / "synth").mkdir(parents=True)
    (tmp_path / level / "synth" / f"{level}.v").write_text(f"module {level}; endmodule\n")
    for stage in STAGES:
        folder = tmp_path / level / stage
        folder.mkdir()
        (folder / f"{level}.odb").write_bytes(f"{stage} database".encode())
        (folder / f"{level}.def").write_text(f"DESIGN {level} ; {stage}\n")


def run(tmp_path, *levels):
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path), *levels], capture_output=True, text=True)


def test_every_stage_of_each_level(tmp_path):
    build(tmp_path, "grind_tile")
    build(tmp_path, "madrone_fri")
    result = run(tmp_path, "grind_tile", "madrone_fri")
    assert result.returncode == 0, result.stderr
    rows = [line.split() for line in result.stdout.splitlines() if line.startswith(("grind_tile", "madrone_fri"))]
    assert len(rows) == 16
    final = hashlib.md5(b"final database").hexdigest()
    assert ["madrone_fri", "final", final] == rows[-1][:3]


def test_missing_database_fails(tmp_path):
    build(tmp_path, "grind_tile")
    (tmp_path / "grind_tile" / "eco" / "grind_tile.odb").unlink()
    result = run(tmp_path, "grind_tile")
    assert result.returncode == 1
    assert "missing" in result.stderr and "eco" in result.stderr


def test_metal_change_listed_as_its_own_stage(tmp_path):
    build(tmp_path, "madrone_fri")
    folder = tmp_path / "madrone_fri_metal" / "final"
    folder.mkdir(parents=True)
    (folder / "madrone_fri.odb").write_bytes(b"metal database")
    (folder / "madrone_fri.def").write_text("DESIGN madrone_fri ; metal\n")
    result = run(tmp_path, "madrone_fri", "--metal", "madrone_fri_metal", "madrone_fri")
    assert result.returncode == 0, result.stderr
    last = [line.split() for line in result.stdout.splitlines() if line.startswith("madrone_fri")][-1]
    assert last[:3] == ["madrone_fri_metal", "metal", hashlib.md5(b"metal database").hexdigest()]

    (folder / "madrone_fri.def").unlink()
    result = run(tmp_path, "madrone_fri", "--metal", "madrone_fri_metal", "madrone_fri")
    assert result.returncode == 1
    assert "madrone_fri_metal/final/madrone_fri.def" in result.stderr
