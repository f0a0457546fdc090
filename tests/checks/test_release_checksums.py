import hashlib
import shutil
import subprocess
import sys

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "release_checksums.py"
sys.path.insert(0, str(SCRIPT.parent))
import release_checksums  # noqa: E402

LEVELS = ["grind_tile", "madrone_fri"]
STAGES = ["floorplan", "scan", "place", "cts", "route", "eco", "final"]
NAMES = ["floorplan", "scan", "placement", "clock tree", "route", "ECO", "final"]


def md5(path):
    return hashlib.md5(path.read_bytes()).hexdigest()


def build(root):
    for level in LEVELS:
        (root / level / "synth").mkdir(parents=True)
        (root / level / "synth" / f"{level}.v").write_text(f"module {level}; endmodule\n")
        for stage in STAGES:
            folder = root / level / stage
            folder.mkdir()
            (folder / f"{level}.odb").write_bytes(f"{level} {stage} database".encode())
            (folder / f"{level}.def").write_text(f"DESIGN {level} ; {stage}\n")


def notes(root, build_root, leave_out=None):
    rule = "===========  ==========  ================================  ================================"
    rows = []
    for level in LEVELS:
        rows.append((level, "synthesis", md5(build_root / level / "synth" / f"{level}.v"), ""))
        for stage, name in zip(STAGES, NAMES):
            folder = build_root / level / stage
            rows.append((level, name, md5(folder / f"{level}.odb"), md5(folder / f"{level}.def")))
    lines = ["Release 2.3", "===========", "", "Not released yet.", "",
             "Release 2.2", "===========", "", "Release run", "-----------", "", rule,
             "level        stage       database md5 (netlist at          DEF md5",
             "                         synthesis)", rule]
    for row in rows:
        if (row[0], row[1]) != leave_out:
            lines.append(f"{row[0]:<11}  {row[1]:<10}  {row[2]:<32}  {row[3]}".rstrip())
    lines += [rule, "", "Release 2.1", "===========", "", rule,
              "level        stage       database md5 (netlist at          DEF md5",
              "                         synthesis)", rule,
              f"{'grind_tile':<11}  {'final':<10}  {'0' * 32}  {'0' * 32}", rule, ""]
    path = root / "release.rst"
    path.write_text("\n".join(lines))
    return path


def run(build_root, notes_path, stamp, levels=LEVELS):
    return subprocess.run([sys.executable, str(SCRIPT), str(build_root), *levels, "--notes", str(notes_path),
                           "--release", "2.2", "--stamp", str(stamp)], capture_output=True, text=True)


def verdicts(result):
    return [line.split()[-1] for line in result.stdout.splitlines() if line.startswith(tuple(LEVELS))]


def test_equal_build_writes_stamp(tmp_path):
    build(tmp_path / "build")
    stamp = tmp_path / "start" / "release_2.2.ok"
    result = run(tmp_path / "build", notes(tmp_path, tmp_path / "build"), stamp)
    assert result.returncode == 0, result.stderr
    assert verdicts(result) == ["equal"] * 16
    assert stamp.is_file()


def test_changed_checksum_fails(tmp_path):
    build(tmp_path / "build")
    notes_path = notes(tmp_path, tmp_path / "build")
    stamp = tmp_path / "start" / "release_2.2.ok"
    assert run(tmp_path / "build", notes_path, stamp).returncode == 0
    (tmp_path / "build" / "madrone_fri" / "route" / "madrone_fri.def").write_text("DESIGN madrone_fri ; rerouted\n")
    result = run(tmp_path / "build", notes_path, stamp)
    assert result.returncode == 1
    assert verdicts(result).count("DIFFERS") == 1
    assert "madrone_fri route" in result.stderr
    assert not stamp.exists()


def test_missing_database_fails(tmp_path):
    build(tmp_path / "build")
    notes_path = notes(tmp_path, tmp_path / "build")
    (tmp_path / "build" / "grind_tile" / "final" / "grind_tile.odb").unlink()
    result = run(tmp_path / "build", notes_path, tmp_path / "stamp.ok")
    assert result.returncode == 1
    assert "missing" in result.stderr and "grind_tile final" in result.stderr
    assert not (tmp_path / "stamp.ok").exists()


def test_row_missing_from_notes_fails(tmp_path):
    build(tmp_path / "build")
    notes_path = notes(tmp_path, tmp_path / "build", leave_out=("madrone_fri", "clock tree"))
    result = run(tmp_path / "build", notes_path, tmp_path / "stamp.ok")
    assert result.returncode == 1
    assert "madrone_fri clock tree: no row in the release 2.2 notes" in result.stderr
    assert not (tmp_path / "stamp.ok").exists()


def test_section_missing_fails(tmp_path):
    build(tmp_path / "build")
    notes_path = tmp_path / "release.rst"
    notes_path.write_text("Release 2.1\n===========\n\nNo table.\n")
    result = run(tmp_path / "build", notes_path, tmp_path / "stamp.ok")
    assert result.returncode == 1
    assert "no section 'Release 2.2'" in result.stderr


# TILE ALONE
# make signoff compares the tile's stages alone, so the top's rows of the notes must
# neither be needed nor judged.

def test_tile_alone_ignores_top_rows(tmp_path):
    build(tmp_path / "build")
    notes_path = notes(tmp_path, tmp_path / "build")
    shutil.rmtree(tmp_path / "build" / "madrone_fri")
    stamp = tmp_path / "released" / "release_2.2.ok"
    result = run(tmp_path / "build", notes_path, stamp, ["grind_tile"])
    assert result.returncode == 0, result.stderr
    assert verdicts(result) == ["equal"] * 8
    assert "madrone_fri" not in result.stdout
    assert stamp.is_file()


def test_tile_alone_fails_on_one_changed_def_byte(tmp_path):
    build(tmp_path / "build")
    notes_path = notes(tmp_path, tmp_path / "build")
    shutil.copytree(tmp_path / "build", tmp_path / "copy")
    tile_def = tmp_path / "copy" / "grind_tile" / "final" / "grind_tile.def"
    data = bytearray(tile_def.read_bytes())
    data[0] ^= 0x01
    tile_def.write_bytes(bytes(data))
    stamp = tmp_path / "released" / "release_2.2.ok"
    assert run(tmp_path / "build", notes_path, stamp, ["grind_tile"]).returncode == 0
    result = run(tmp_path / "copy", notes_path, stamp, ["grind_tile"])
    assert result.returncode == 1
    assert verdicts(result) == ["equal"] * 7 + ["DIFFERS"]
    assert "grind_tile final: build" in result.stderr
    assert not stamp.exists()


def test_project_notes_hold_every_stage_of_release_2_2():
    lines = (ROOT / "doc" / "release.rst").read_text().splitlines()
    rows = release_checksums.checksum_table(release_checksums.release_section(lines, "2.2"))
    assert len(rows) == 16
    assert rows[("madrone_fri", "final")][0] == "47a4907f5fd1bb6f168e205cbd92c196"
    assert rows[("grind_tile", "final")][0] == "fe30e311508aee217284f357a8c2893a"
    assert rows[("grind_tile", "synthesis")][1] == ""
