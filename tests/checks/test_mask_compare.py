import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "mask_compare.py"
sys.path.insert(0, str(SCRIPT.parent))
import mask_compare  # noqa: E402

KLAYOUT_DIR = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "KLayout"
ACTIVE = (11, 0)
GATE = (7, 0)
SDT = (88, 0)
WELL_PIN = (1, 251)
M1 = (19, 0)
M1_PIN = (19, 251)
M2 = (20, 0)
M2_LABEL = (20, 2)
V1 = (21, 0)
DIE_AREA = (235, 0)


def layout(changes=()):
    """Two inverters and an array of two under the top, with wires, a via and a label."""
    chip = db.Layout()
    chip.dbu = 0.00025
    inverter = chip.create_cell("INVx1")
    inverter.shapes(chip.layer(*ACTIVE)).insert(db.DBox(0.0, 0.0, 0.2, 0.1))
    inverter.shapes(chip.layer(*GATE)).insert(db.DBox(0.09, -0.02, 0.11, 0.12))
    inverter.shapes(chip.layer(*M1)).insert(db.DBox(0.0, 0.2, 0.2, 0.218))
    inverter.shapes(chip.layer(*M1_PIN)).insert(db.DText("A", db.DTrans(db.DVector(0.1, 0.209))))
    via = chip.create_cell("VIA12")
    via.shapes(chip.layer(*V1)).insert(db.DBox(0.0, 0.0, 0.018, 0.018))
    top = chip.create_cell("chip")
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(1.0, 1.0))))
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(2.0, 1.0))))
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(1.0, 3.0)), db.DVector(0.5, 0),
                                 db.DVector(0, 0.5), 2, 1))
    top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(db.DVector(1.1, 1.2))))
    top.shapes(chip.layer(*M2)).insert(db.DBox(1.0, 1.2, 3.0, 1.218))
    top.shapes(chip.layer(*M2_LABEL)).insert(db.DText("result", db.DTrans(db.DVector(2.0, 1.209))))
    top.shapes(chip.layer(*DIE_AREA)).insert(db.DBox(0.0, 0.0, 5.0, 5.0))
    for change in changes:
        change(chip, top)
    return chip


def write(chip, path):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    chip.write(str(path), options)
    return path


def compare(tmp_path, new_changes, old_changes=()):
    old = write(layout(old_changes), tmp_path / "old.gds")
    new = write(layout(new_changes), tmp_path / "new.gds")
    report = tmp_path / "masks.rpt"
    result = subprocess.run([sys.executable, str(SCRIPT), str(old), str(new),
                             "--layer-properties", str(KLAYOUT_DIR / "asap7.lyp"),
                             "--technology", str(KLAYOUT_DIR / "asap7.lyt"), "--report", str(report)],
                            capture_output=True, text=True)
    assert report.read_text() == result.stdout
    rows = {fields[0]: " ".join(fields[5:]) for fields in table_rows(result)}
    return result, rows


def table_rows(result):
    """Each layer's row from its GDS number on: number, allowed, area, texts and result."""
    for line in result.stdout.splitlines():
        match = re.search(r"\s(\d+/\d+)\s+(yes|no)\s", line)
        if match:
            yield line[match.start(1):].split()


def add(layer, box):
    return lambda chip, top: top.shapes(chip.layer(*layer)).insert(db.DBox(*box))


def test_allowed_layers_come_from_the_platform_map():
    names = mask_compare.layer_names(KLAYOUT_DIR / "asap7.lyp", KLAYOUT_DIR / "asap7.lyt")
    allowed = {key for key, name in names.items() if mask_compare.allowed(name)}
    assert {(19, 0), (19, 2), (19, 251), (21, 0), (90, 0), (90, 2), (95, 0)} <= allowed
    assert not allowed & {(19, 3), (19, 4), (18, 0), (17, 0), (11, 0), (7, 0), (88, 0), (100, 0), (235, 0)}
    assert {key[0] for key in allowed} == {19, 20, 30, 40, 50, 60, 70, 80, 90, 21, 25, 35, 45, 55, 65, 75, 85, 95}
    assert names[(235, 0)][0] == "DIEAREA"


def test_same_layout_passes(tmp_path):
    result, rows = compare(tmp_path, [])
    assert result.returncode == 0, result.stdout
    assert "layers that differ: none" in result.stdout
    assert set(rows) == {"11/0", "7/0", "19/0", "19/251", "21/0", "20/0", "20/2", "235/0"}
    assert set(rows.values()) == {"same"}


def test_metal_only_difference_passes_and_lists_the_masks(tmp_path):
    def rename_label(chip, top):
        shapes = top.shapes(chip.layer(*M2_LABEL))
        shape = next(iter(shapes.each()))
        text = shape.text
        text.string = "result_eco"
        shape.text = text

    new = [add(M2, (1.0, 2.0, 3.0, 2.018)), add(V1, (2.9, 2.0, 2.918, 2.018)), rename_label]
    result, rows = compare(tmp_path, new)
    assert result.returncode == 0, result.stdout
    assert rows["20/0"] == rows["21/0"] == rows["20/2"] == "differs"
    assert rows["11/0"] == rows["7/0"] == rows["19/0"] == "same"
    assert "layers that differ: M2 drawing (20/0), M2 label (20/2), V1 drawing (21/0)" in result.stdout
    assert "MASK COMPARE PASS" in result.stdout


def test_metal_drawn_over_the_same_metal_is_no_difference(tmp_path):
    result, rows = compare(tmp_path, [add(M1, (1.05, 1.2, 1.15, 1.218))])
    assert result.returncode == 0, result.stdout
    assert rows["19/0"] == "same"


def test_active_shape_in_the_top_fails(tmp_path):
    result, rows = compare(tmp_path, [add(ACTIVE, (4.0, 4.0, 4.2, 4.1))])
    assert result.returncode == 1
    assert rows["11/0"] == "DIFFERS"
    assert "Active drawing (11/0) differs and is not a metal or via layer" in result.stdout
    assert "MASK COMPARE FAIL" in result.stdout


def test_gate_changed_inside_a_cell_fails(tmp_path):
    def widen_gate(chip, top):
        chip.cell("INVx1").shapes(chip.layer(*GATE)).insert(db.DBox(0.11, -0.02, 0.12, 0.12))

    result, rows = compare(tmp_path, [widen_gate])
    assert result.returncode == 1
    assert rows["7/0"] == "DIFFERS"
    assert rows["11/0"] == rows["20/0"] == "same"
    area = [float(fields[2]) for fields in table_rows(result) if fields[0] == "7/0"]
    assert area == [round(4 * 0.01 * 0.14, 4)]


def test_moved_cell_fails(tmp_path):
    def move(chip, top):
        instance = next(iter(top.each_inst()))
        instance.transform(db.Trans(db.Vector(216, 0)))

    result, rows = compare(tmp_path, [move])
    assert result.returncode == 1
    assert rows["11/0"] == rows["7/0"] == "DIFFERS"


def test_new_sdt_layer_fails(tmp_path):
    result, rows = compare(tmp_path, [add(SDT, (1.0, 1.0, 1.2, 1.1))])
    assert result.returncode == 1
    assert rows["88/0"] == "DIFFERS"


def test_text_on_a_cell_layer_fails(tmp_path):
    def well_text(chip, top):
        top.shapes(chip.layer(*WELL_PIN)).insert(db.DText("VDD", db.DTrans(db.DVector(0.5, 0.5))))

    result, rows = compare(tmp_path, [well_text])
    assert result.returncode == 1
    assert rows["1/251"] == "DIFFERS"
    assert "text 'VDD' at 0.500, 0.500 only in the new layout" in result.stdout


def test_layer_without_a_name_fails(tmp_path):
    unnamed = [add((250, 7), (0.0, 0.0, 1.0, 1.0))]
    result, rows = compare(tmp_path, unnamed, old_changes=unnamed)
    assert result.returncode == 1
    assert rows["250/7"] == "NO NAME"
    assert "layer 250/7 has no name in the layer map" in result.stdout
