import hashlib
import subprocess
import sys

import pytest

from conftest import ROOT

sys.path.insert(0, str(ROOT / "scripts"))
import lef_pins  # noqa: E402

SCRIPT = ROOT / "scripts" / "lef_pins.py"
TABLES = {level: ROOT / "flow" / level / "abstract_pins.txt" for level in lef_pins.SOURCES}

# Pins to change on each level: one moved along its edge, one on another layer.
CHANGED_PINS = {
    "madrone_fri": {"moved": "gr_tvalid", "layer": "cf_tdata[101]"},
    "grind_tile": {"moved": "cmd_out_digest[17]", "layer": "res_in_nonce[5]"},
}


def lef_from_table(level, moved=None, layer=None, extra=None):
    """An abstract with the committed table's outline and pins, one of them changed if asked."""
    header, macro, size, pins = lef_pins.read_table(TABLES[level])
    if extra:
        pins[extra] = ("INPUT", "SIGNAL", [("M4", ("0", "1", "0.27", "1.024"))])
    lines = ["VERSION 5.8 ;", "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "",
             f"MACRO {macro}", "  CLASS BLOCK ;", f"  SIZE {size[0]} BY {size[1]} ;"]
    for name, (direction, use, shapes) in pins.items():
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
        for shape_layer, rect in shapes:
            if name == moved and shape_layer == "M3":
                rect = (f"{float(rect[0]) + 0.144:.3f}", rect[1], f"{float(rect[2]) + 0.144:.3f}", rect[3])
            elif name == moved:
                rect = (rect[0], f"{float(rect[1]) + 0.192:.3f}", rect[2], f"{float(rect[3]) + 0.192:.3f}")
            if name == layer:
                shape_layer = "M6" if shape_layer == "M4" else "M4"
            lines += [f"      LAYER {shape_layer} ;", f"        RECT  {' '.join(rect)} ;"]
        lines += ["    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER M1 ;", f"     RECT  0 0 {size[0]} {size[1]} ;", "  END", f"END {macro}", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def compare(tmp_path, level, lef_text, table=None):
    lef = tmp_path / f"{level}.lef"
    lef.write_text(lef_text)
    report = tmp_path / "pins.rpt"
    command = [sys.executable, str(SCRIPT), "compare", "--table", str(table or TABLES[level]), "--lef", str(lef),
               "--out", str(report)]
    if level != "madrone_fri":
        command += ["--level", level]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, report.read_text() if report.exists() else result.stderr


def test_top_table_comes_from_the_released_abstract():
    header, macro, size, pins = lef_pins.read_table(TABLES["madrone_fri"])
    source = lef_pins.SOURCES["madrone_fri"]
    assert header == {"commit": source.commit, "md5": source.md5}
    assert macro == "madrone_fri" and size == ("230.364", "414.72")
    assert len(pins) == 508 and {"clk", "reg_clk", "VDD", "VSS"} <= set(pins)


def test_tile_table_comes_from_release_1_2():
    header, macro, size, pins = lef_pins.read_table(TABLES["grind_tile"])
    source = lef_pins.SOURCES["grind_tile"]
    assert header == {"commit": source.commit, "md5": source.md5}
    assert macro == "grind_tile" and size == ("101.682", "67.77")
    assert len(pins) == 805 and {"clk", "scan_en", "test_mode", "VDD", "VSS"} <= set(pins)
    assert "# command python3 scripts/lef_pins.py table --level grind_tile" in TABLES["grind_tile"].read_text()


@pytest.mark.parametrize("level", sorted(TABLES))
def test_same_abstract_passes(tmp_path, level):
    status, report = compare(tmp_path, level, lef_from_table(level))
    assert status == 0, report
    assert report.splitlines()[-1] == "PASS: 0 differences"


@pytest.mark.parametrize("level", sorted(TABLES))
@pytest.mark.parametrize("change", ["moved", "layer", "extra"])
def test_changed_pin_fails(tmp_path, level, change):
    word = CHANGED_PINS[level].get(change, "spare_in")
    status, report = compare(tmp_path, level, lef_from_table(level, **{change: word}))
    assert status == 1
    failures = [line for line in report.splitlines() if line.startswith("FAIL ")]
    assert len(failures) == 1 and word in failures[0]
    assert report.splitlines()[-1] == "FAIL: 1 differences"


@pytest.mark.parametrize("level, width, other", [("madrone_fri", "230.364", "230.796"),
                                                 ("grind_tile", "101.682", "101.898")])
def test_other_outline_fails(tmp_path, level, width, other):
    status, report = compare(tmp_path, level, lef_from_table(level).replace(f"SIZE {width} BY", f"SIZE {other} BY"))
    assert status == 1 and f"FAIL outline {other} x " in report


@pytest.mark.parametrize("level, words", [("madrone_fri", "is not the released abstract's"),
                                          ("grind_tile", "is not release 1.2's abstract")])
def test_table_from_another_abstract_fails(tmp_path, level, words):
    forged = tmp_path / "pins.txt"
    forged.write_text(TABLES[level].read_text().replace(lef_pins.SOURCES[level].md5, "0" * 32))
    status, report = compare(tmp_path, level, lef_from_table(level), table=forged)
    assert status == 1 and words in report


def test_tile_table_fails_as_the_top(tmp_path):
    lef = tmp_path / "grind_tile.lef"
    lef.write_text(lef_from_table("grind_tile"))
    failures, count = lef_pins.compare(TABLES["grind_tile"], lef)
    assert count == 805 and failures == [
        f"table source {lef_pins.SOURCES['grind_tile'].commit} {lef_pins.SOURCES['grind_tile'].md5} is not the "
        f"released abstract's abstract ({lef_pins.SOURCES['madrone_fri'].commit} {lef_pins.SOURCES['madrone_fri'].md5})"]


@pytest.mark.parametrize("level", sorted(TABLES))
def test_unreadable_shape_fails(tmp_path, level):
    status, report = compare(tmp_path, level, lef_from_table(level).replace("RECT  ", "POLYGON  ", 1))
    assert status == 1 and "cannot read" in report


@pytest.mark.parametrize("level", sorted(TABLES))
def test_generator_refuses_another_abstract(tmp_path, level):
    lef = tmp_path / f"{level}.lef"
    lef.write_text(lef_from_table(level))
    with pytest.raises(lef_pins.InputError, match="not the source abstract's"):
        lef_pins.write_table(lef, tmp_path / "table.txt", level)


def source_lef(tmp_path, monkeypatch, level, commit):
    """An abstract that the level's source names, by md5, with the source commit patched in."""
    lef = tmp_path / f"{level}.lef"
    lef.write_text(lef_from_table(level))
    md5 = hashlib.md5(lef.read_bytes()).hexdigest()
    source = lef_pins.SOURCES[level]._replace(md5=md5, commit=commit or lef_pins.SOURCES[level].commit)
    monkeypatch.setitem(lef_pins.SOURCES, level, source)
    return lef


@pytest.mark.parametrize("level", sorted(TABLES))
def test_generator_refuses_another_commit(tmp_path, monkeypatch, level):
    lef = source_lef(tmp_path, monkeypatch, level, None)
    with pytest.raises(lef_pins.InputError, match="written at a clean checkout of"):
        lef_pins.write_table(lef, tmp_path / "table.txt", level, ROOT)


def test_generator_records_its_command(tmp_path, monkeypatch):
    checkout = tmp_path / "checkout"
    checkout.mkdir()
    git = ["git", "-C", str(checkout), "-c", "user.name=test", "-c", "user.email=test@example.com"]
    subprocess.run(git + ["init", "-q"], check=True)
    subprocess.run(git + ["commit", "-q", "--allow-empty", "-m", "source"], check=True)
    head = subprocess.run(git + ["rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    lef = source_lef(tmp_path, monkeypatch, "grind_tile", head)
    table = tmp_path / "table.txt"
    lef_pins.write_table(lef, table, "grind_tile", checkout)
    lines = table.read_text().splitlines()
    assert lines[1] == (f"# command python3 scripts/lef_pins.py table --level grind_tile --checkout {checkout} "
                        f"--lef {lef} --out {table}")
    assert lef_pins.read_table(table)[1:] == lef_pins.read_table(TABLES["grind_tile"])[1:]
