import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_floorplan.py"

SETTINGS = """\
set utilization_band {0.47 0.58}
set aspect_ratio 1.5
set aspect_tolerance 0.03
set min_routing_layer M1
set max_routing_layer M6
set chain_pin_layer M3
set m6_band_share 0.333
set m6_band_count 3
set scan_chains 4
set spare_cells {TIEHIx1 1 TIELOx1 1 INVx1 1}
set spare_tie_high TIEHIx1
set spare_tie_low TIELOx1
set spare_high_inputs {NOR2*}
set spare_flop SDFHx1
set spare_flavour L
set spare_domains {clk}
set spare_core_domain clk
set spare_register_masters {SDFH* DFF*}
set spare_reach 30.0
set spare_halo 0
set spare_keepouts {south 5.4 north 5.4}
"""



def macro(name, width, height, pins):
    lines = [f"MACRO {name}", f"  SIZE {width} BY {height} ;"]
    for pin_name, direction in pins:
        lines += [f"  PIN {pin_name}", f"    DIRECTION {direction} ;", f"  END {pin_name}"]
    return "\n".join(lines + [f"END {name}", ""])


LEF = "SITE core\n  SIZE 1 BY 1 ;\nEND core\n" + "".join([
    macro("SDFHx1_TEST", 10, 7, [("CLK", "INPUT"), ("D", "INPUT"), ("SE", "INPUT"), ("SI", "INPUT"), ("QN", "OUTPUT")]),
    macro("DLLx1_TEST", 2, 2, [("CLK", "INPUT"), ("D", "INPUT"), ("Q", "OUTPUT")]),
    macro("BUFx4_TEST", 2, 2, [("A", "INPUT"), ("Y", "OUTPUT")]),
    macro("SDFHx1_ASAP7_75t_L", 1, 1, [("CLK", "INPUT"), ("D", "INPUT"), ("SE", "INPUT"), ("SI", "INPUT"),
                                       ("QN", "OUTPUT")]),
    macro("TIEHIx1_ASAP7_75t_L", 1, 1, [("H", "OUTPUT")]),
    macro("TIELOx1_ASAP7_75t_L", 1, 1, [("L", "OUTPUT")]),
    macro("INVx1_ASAP7_75t_L", 1, 1, [("A", "INPUT"), ("Y", "OUTPUT")]),
])


def pin(name, direction, layer, x, y, half_width, half_height):
    return (
        f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
        f"      + PORT\n"
        f"        + LAYER {layer} ( {-half_width} {-half_height} ) ( {half_width} {half_height} )\n"
        f"        + FIXED ( {x} {y} ) N ;\n"
    )


def write_design(folder, moved_pin=False, pin_layer="M3", spare_y=10000):
    """A 30 x 20 um tile with four one-flop chains and one spare cluster, drawn to pass every check.
    The spare flop follows the flop of chain 0."""
    pins = []
    chain_ports = ["cmd_in_valid"] + [f"scan_in[{k}]" for k in range(4)]
    for index, port in enumerate(chain_ports):
        twin = port.replace("cmd_in_", "cmd_out_").replace("scan_in[", "scan_out[")
        x = 13000 + 1000 * index
        layer = pin_layer if index == 0 else "M3"
        pins.append(pin(port, "INPUT", layer, x, 135, 9, 135))
        north_x = x + 144 if moved_pin and index == 0 else x
        pins.append(pin(twin, "OUTPUT", layer, north_x, 19865, 9, 135))
    for index, port in enumerate(["clk", "scan_en", "test_mode"]):
        pins.append(pin(port, "INPUT", "M4", 29865, 10000 + 192 * index, 135, 12))

    components = ["    - scan_buffer BUFx4_TEST + PLACED ( 1000 1000 ) N ;\n"]
    nets = ["    - scan_en ( PIN scan_en ) ( scan_buffer A ) ;\n"]
    enables = ["( spare_0_SDFHx1_clk SE )"]
    clocks = ["( spare_0_SDFHx1_clk CLK )"]
    for k in range(4):
        components.append(f"    - flop_{k} SDFHx1_TEST + PLACED ( {2000 + 6000 * k} 5000 ) N ;\n")
        components.append(f"    - lockup_{k} DLLx1_TEST + PLACED ( {2000 + 6000 * k} 13000 ) N ;\n")
        nets.append(f"    - scan_in[{k}] ( PIN scan_in[{k}] ) ( flop_{k} SI ) ;\n")
        if k == 0:
            nets.append("    - stage_0 ( flop_0 QN ) ( spare_0_SDFHx1_clk SI ) ;\n")
            nets.append("    - spare_0_SDFHx1_clk_scan ( spare_0_SDFHx1_clk QN ) ( lockup_0 D ) ;\n")
        else:
            nets.append(f"    - stage_{k} ( flop_{k} QN ) ( lockup_{k} D ) ;\n")
        nets.append(f"    - scan_out[{k}] ( PIN scan_out[{k}] ) ( lockup_{k} Q ) ;\n")
        enables.append(f"( flop_{k} SE )")
        clocks.append(f"( flop_{k} CLK ) ( lockup_{k} CLK )")
    nets.append(f"    - scan_enable ( scan_buffer Y ) {' '.join(enables)} ;\n")
    nets.append(f"    - clk ( PIN clk ) {' '.join(clocks)} ;\n")
    for index, base in enumerate(["TIEHIx1", "TIELOx1", "INVx1", "SDFHx1"]):
        components.append(f"    - spare_0_{base}_{'clk' if base == 'SDFHx1' else 0} {base}_ASAP7_75t_L "
                          f"+ FIXED ( {13000 + 1000 * index} {spare_y} ) N ;\n")
    nets.append("    - spare_0_high ( spare_0_TIEHIx1_0 H ) ;\n")
    nets.append("    - spare_0_low ( spare_0_TIELOx1_0 L ) ( spare_0_INVx1_0 A ) ( spare_0_SDFHx1_clk D ) ;\n")

    band_height = 20000 * 0.333 / 3
    blockages = []
    for index in range(3):
        centre = (2 * index + 1) * 20000 / 6
        blockages.append(
            f"    - LAYER M6 RECT ( 0 {round(centre - band_height / 2)} ) ( 30000 {round(centre + band_height / 2)} ) ;\n"
        )

    text = (
        "VERSION 5.8 ;\nDESIGN tile ;\nUNITS DISTANCE MICRONS 1000 ;\n"
        "DIEAREA ( 0 0 ) ( 30000 20000 ) ;\n"
        "ROW row_0 core 0 0 N DO 30 BY 20 STEP 1000 1000 ;\n"
        f"COMPONENTS {len(components)} ;\n{''.join(components)}END COMPONENTS\n"
        f"PINS {len(pins)} ;\n{''.join(pins)}END PINS\n"
        f"BLOCKAGES {len(blockages)} ;\n{''.join(blockages)}END BLOCKAGES\n"
        "SPECIALNETS 1 ;\n"
        "    - VDD ( * VDD ) + USE POWER\n"
        "      + ROUTED M6 288 + SHAPE STRIPE ( 0 1000 ) ( 30000 1000 )\n"
        "      NEW M5 120 + SHAPE STRIPE ( 5000 0 ) ( 5000 20000 ) ;\n"
        "END SPECIALNETS\n"
        f"NETS {len(nets)} ;\n{''.join(nets)}END NETS\nEND DESIGN\n"
    )
    (folder / "tile.def").write_text(text)
    (folder / "cells.lef").write_text(LEF)
    (folder / "settings.tcl").write_text(SETTINGS)
    chains = "# chain position instance\n"
    for k in range(4):
        order = [f"flop_{k}"] + (["spare_0_SDFHx1_clk"] if k == 0 else [])
        chains += f"chain {k} scan_in[{k}] scan_out[{k}] flops {len(order)} lockup lockup_{k} inverting 1\n"
        chains += "".join(f"{k} {position} {flop}\n" for position, flop in enumerate(order))
    (folder / "tile.chains").write_text(chains)


def run_check(folder):
    return subprocess.run(
        [sys.executable, str(SCRIPT), "--def", str(folder / "tile.def"), "--settings", str(folder / "settings.tcl"),
         "--chains", str(folder / "tile.chains"), "--lef", str(folder / "cells.lef")],
        capture_output=True, text=True,
    )


def test_drawn_tile_passes(tmp_path):
    write_design(tmp_path)
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "floorplan check: pass" in result.stdout


def test_moved_north_pin_fails(tmp_path):
    write_design(tmp_path, moved_pin=True)
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "cmd_out_valid at x 13.144 is not above cmd_in_valid at x 13.000" in result.stdout


def test_chain_pin_on_other_layer_fails(tmp_path):
    write_design(tmp_path, pin_layer="M5")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "cmd_in_valid on M5 and cmd_out_valid on M5, not on M3" in result.stdout


def test_spare_in_pin_strip_fails(tmp_path):
    write_design(tmp_path, spare_y=15000)
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "FAIL spare_0_TIEHIx1_0 lies in the north keep-out strip" in result.stdout
