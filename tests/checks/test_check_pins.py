import subprocess
import sys

from conftest import ROOT

SCRIPT = ROOT / "scripts" / "check_pins.py"

TILE_WIDTH = 30000
TILE_HEIGHT = 20000
CHAIN_PORTS = ["cmd_in_valid", "res_in_hit", "rst_in_n", "scan_in[0]"]


def twin(port):
    return (port.replace("cmd_in_", "cmd_out_").replace("res_in_", "res_out_")
            .replace("rst_in_n", "rst_out_n").replace("scan_in[", "scan_out["))


def pin(name, direction, x, y):
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            f"      + PORT\n        + LAYER M3 ( -9 -135 ) ( 9 135 )\n        + FIXED ( {x} {y} ) N ;\n")


def write_tile(folder, moved=None):
    """A 30 x 20 um tile whose chain pins sit west of its middle, so a mirror moves them."""
    pins = []
    for index, port in enumerate(CHAIN_PORTS):
        x = 6000 + 1440 * index
        pins.append(pin(port, "INPUT", x, 135))
        pins.append(pin(twin(port), "OUTPUT", x + (288 if port == moved else 0), TILE_HEIGHT - 135))
    pins.append(pin("clk", "INPUT", TILE_WIDTH - 135, 10000))
    (folder / "tile.def").write_text(
        "VERSION 5.8 ;\nDESIGN grind_tile ;\nUNITS DISTANCE MICRONS 1000 ;\n"
        f"DIEAREA ( 0 0 ) ( {TILE_WIDTH} {TILE_HEIGHT} ) ;\n"
        f"PINS {len(pins)} ;\n{''.join(pins)}END PINS\nEND DESIGN\n"
    )


def write_top(folder, channel=8000, orients=("N", "N", "FN", "FN")):
    """Two columns of two tiles, column 1 mirrored; the top's DEF counts 2000 units a micron."""
    places = []
    for index, (column, row) in enumerate([(0, 0), (0, 1), (1, 0), (1, 1)]):
        x = 5000 + column * (TILE_WIDTH + 16000)
        y = 10000 + row * (TILE_HEIGHT + channel)
        places.append(f"    - u_tile_c{column}_r{row} grind_tile + FIXED ( {2 * x} {2 * y} ) {orients[index]} ;\n")
    places.append("    - u_tile_c0_r0_tie TIELOx1_ASAP7_75t_L + PLACED ( 100 100 ) N ;\n")
    (folder / "top.def").write_text(
        "VERSION 5.8 ;\nDESIGN madrone_fri ;\nUNITS DISTANCE MICRONS 2000 ;\nDIEAREA ( 0 0 ) ( 200000 200000 ) ;\n"
        f"COMPONENTS {len(places)} ;\n{''.join(places)}END COMPONENTS\nEND DESIGN\n"
    )


def run_check(folder, top=True):
    command = [sys.executable, str(SCRIPT), "--tile-def", str(folder / "tile.def"),
               "--report", str(folder / "pin_offsets.rpt")]
    if top:
        command += ["--top-def", str(folder / "top.def")]
    return subprocess.run(command, capture_output=True, text=True)


def test_aligned_tiles_pass(tmp_path):
    write_tile(tmp_path)
    write_top(tmp_path)
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout
    report = (tmp_path / "pin_offsets.rpt").read_text()
    assert "chain pin pairs   4, from x 6.000 to 10.320 um" in report
    assert "     1    0  u_tile_c1_r0     FN        51.000    10.000       8.000      0.000" in report
    assert report.endswith("pin offsets: pass\n")


def test_moved_north_pin_fails(tmp_path):
    write_tile(tmp_path, moved="res_in_hit")
    result = run_check(tmp_path, top=False)
    assert result.returncode == 1
    assert "FAIL res_out_hit is 0.288 um off res_in_hit" in result.stdout


def test_wide_channel_fails(tmp_path):
    write_tile(tmp_path)
    write_top(tmp_path, channel=12000)
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "FAIL channel between u_tile_c0_r0 and u_tile_c0_r1 is 12.000 um" in result.stdout


def test_tile_mirrored_alone_fails(tmp_path):
    write_tile(tmp_path)
    write_top(tmp_path, orients=("N", "N", "FN", "N"))
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "FAIL u_tile_c1_r1 pins are up to 18.000 um off those of u_tile_c1_r0" in result.stdout


def test_tile_turned_south_fails(tmp_path):
    write_tile(tmp_path)
    write_top(tmp_path, orients=("N", "S", "FN", "FN"))
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "FAIL u_tile_c0_r1 is placed S, so its chain pins do not face north" in result.stdout
