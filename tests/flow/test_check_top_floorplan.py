import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_top_floorplan.py"

SETTINGS = """\
set tile grind_tile
set signal_min_layer M2
set max_routing_layer M7
set tile_channel_limit 10.0
set engine_utilization 0.55    ;# most of the rows that the placed cells may fill
set macro_halo 1.08
set sram_row {
  u_fri.u_pair0_a.u_macro MY
  u_fri.u_pair0_b.u_macro R0
  u_fri.u_pair1_a.u_macro MY
  u_fri.u_pair1_b.u_macro R0
  u_table.u_sram.u_macro  MY
}
set core_scan_chains {8 9}
set register_scan_chain 10
set spare_cells {TIEHIx1 1 TIELOx1 1 INVx1 1}
set spare_tie_high TIEHIx1
set spare_tie_low TIELOx1
set spare_high_inputs {NOR2*}
set spare_flop SDFHx1
set spare_flavour L
set spare_domains {clk reg_clk}
set spare_core_domain clk
set spare_register_masters {SDFH* DFF*}
set spare_reach 30.0
set spare_halo $macro_halo
set spare_keepouts {}
"""

# TILE AND SRAM MACROS
TILE_SIZE = (101.682, 67.77)
TILE_X = (5.616, 123.336)
TILE_Y = 108.0
TILE_PITCH = 75.6
CHAIN_PINS = [("cmd_out_valid", "cmd_in_valid"), ("res_out_hit", "res_in_hit"), ("rst_out_n", "rst_in_n"),
              ("scan_out[0]", "scan_in[0]")]
SRAMS = [
    ("u_fri.u_pair0_a.u_macro", "fakeram_256x128", 22.68, "FN"),
    ("u_fri.u_pair0_b.u_macro", "fakeram_256x128", 50.22, "N"),
    ("u_fri.u_pair1_a.u_macro", "fakeram_256x128", 71.28, "FN"),
    ("u_fri.u_pair1_b.u_macro", "fakeram_256x128", 98.82, "N"),
    ("u_table.u_sram.u_macro", "fakeram_256x64", 119.88, "FN"),
]
SRAM_Y = 6.48


def tile_pins(clock_side="east", moved=None, missing=None):
    """The tile's pins in its own frame: chain pins in the middle of both long edges."""
    width, height = TILE_SIZE
    clock_x = width - 0.27 if clock_side == "east" else 0.0
    pins = [("clk", "INPUT", (clock_x, 33.888, clock_x + 0.27, 33.912))]
    for index, (output, input_) in enumerate(CHAIN_PINS):
        x = 40.0 + index
        north_x = x + (0.288 if output == moved else 0.0)
        pins.append((output, "OUTPUT", (north_x - 0.009, height - 0.27, north_x + 0.009, height)))
        if input_ != missing:
            pins.append((input_, "INPUT", (x - 0.009, 0.0, x + 0.009, 0.27)))
    return pins


def macro(name, width, height, pins, block=False):
    lines = [f"MACRO {name}"] + (["  CLASS BLOCK ;"] if block else []) + [f"  SIZE {width} BY {height} ;"]
    for pin_name, direction, rect in pins:
        lines += [f"  PIN {pin_name}", f"    DIRECTION {direction} ;"]
        if rect:
            lines += ["    PORT", "      LAYER M4 ;", f"        RECT {' '.join(f'{v:.3f}' for v in rect)} ;", "    END"]
        lines.append(f"  END {pin_name}")
    return "\n".join(lines + [f"END {name}", ""])


def write_lef(path, **tile_options):
    flop = [("CLK", "INPUT", None), ("D", "INPUT", None), ("SE", "INPUT", None), ("SI", "INPUT", None),
            ("QN", "OUTPUT", None)]
    text = "SITE asap7sc7p5t\n  SIZE 0.054 BY 0.27 ;\nEND asap7sc7p5t\n" + "".join([
        macro("SDFHx1_ASAP7_75t_L", 1.296, 0.27, flop),
        macro("BUFx4_ASAP7_75t_L", 0.324, 0.27, [("A", "INPUT", None), ("Y", "OUTPUT", None)]),
        macro("ICGx2_ASAP7_75t_L", 0.864, 0.27, [("CLK", "INPUT", None), ("ENA", "INPUT", None), ("SE", "INPUT", None),
                                                 ("GCLK", "OUTPUT", None)]),
        macro("TAPCELL_ASAP7_75t_R", 0.108, 0.27, []),
        macro("TIEHIx1_ASAP7_75t_L", 0.162, 0.27, [("H", "OUTPUT", None)]),
        macro("TIELOx1_ASAP7_75t_L", 0.162, 0.27, [("L", "OUTPUT", None)]),
        macro("INVx1_ASAP7_75t_L", 0.162, 0.27, [("A", "INPUT", None), ("Y", "OUTPUT", None)]),
        macro("fakeram_256x128", 16.72, 84.0, [("clk", "INPUT", (0.0, 83.568, 0.024, 83.592))], block=True),
        macro("fakeram_256x64", 16.72, 42.0, [("clk", "INPUT", (0.0, 41.664, 0.024, 41.688))], block=True),
        macro("grind_tile", *TILE_SIZE, tile_pins(**tile_options), block=True),
    ])
    path.write_text(text)


# DRAWN TOP
def west(y):
    return (0.135, y, "across")


def east(y):
    return (230.364 - 0.135, y, "across")


def south(x):
    return (x, 0.135, "along")


class Top:
    """A placed top drawn to pass every check: eight tiles, five SRAMs, five scan flops, a spare cluster with a flop
    of each clock, and the port pins."""

    def __init__(self):
        self.die = (230.364, 414.72)
        self.row_sites = 4226
        self.components = {}
        for column in range(2):
            for row in range(4):
                self.components[f"u_tile_c{column}_r{row}"] = ["grind_tile", TILE_X[column], TILE_Y + row * TILE_PITCH,
                                                               ("N", "FN")[column], "FIXED"]
        for name, master, x, orient in SRAMS:
            self.components[name] = [master, x, SRAM_Y, orient, "FIXED"]
        self.components["tap_0"] = ["TAPCELL_ASAP7_75t_R", 1.08, 1.08, "N", "FIXED"]
        cells = ["clock_buffer", "reg_clock_buffer", "scan_buffer", "scan_in_buffer"]
        for index, name in enumerate(cells):
            self.components[name] = ["BUFx4_ASAP7_75t_L", 10.0 + index, 1.08, "N", "PLACED"]
        for index, name in enumerate(["core_a", "core_b", "core_c", "core_d", "register_a"]):
            self.components[name] = ["SDFHx1_ASAP7_75t_L", 20.0 + 2 * index, 1.35, "FS", "PLACED"]
        spares = ["spare_0_TIEHIx1_0", "spare_0_TIELOx1_0", "spare_0_INVx1_0", "spare_0_SDFHx1_clk",
                  "spare_0_SDFHx1_reg_clk"]
        for index, name in enumerate(spares):
            master = name.split("_")[2] + "_ASAP7_75t_L"
            self.components[name] = [master, 22.0 + 0.324 * index + 1.0 * (index > 3), 1.62, "N", "FIXED"]

        self.pins = {"clk": ("INPUT", "M4", *west(260.0)), "cw_tvalid": ("INPUT", "M4", *west(50.0)),
                     "cw_tlast": ("INPUT", "M4", *west(50.384)), "cw_tready": ("OUTPUT", "M4", *west(50.768)),
                     "cf_tvalid": ("OUTPUT", "M4", *east(40.0)), "cf_tready": ("INPUT", "M4", *east(40.384)),
                     "gc_tvalid": ("INPUT", "M4", *east(80.0)), "gc_tready": ("OUTPUT", "M4", *east(80.384)),
                     "gr_tvalid": ("OUTPUT", "M6", *east(400.0)), "gr_tready": ("INPUT", "M6", *east(400.384))}
        for index, name in enumerate(["reg_clk", "reg_rst_n", "reg_req", "reg_ack", "rst_n", "scan_en", "test_mode"]):
            self.pins[name] = ("INPUT", "M5", *south(140.0 + 0.384 * index))
        for index, chain in enumerate((8, 9, 10)):
            self.pins[f"scan_in[{chain}]"] = ("INPUT", "M7", *south(150.0 + 0.384 * index))
            self.pins[f"scan_out[{chain}]"] = ("OUTPUT", "M7", *south(152.0 + 0.384 * index))
        self.supply_layer = "M9"
        self.straps = [("M9", 600, (115.0, 0.0), (115.0, 414.72)), ("M6", 288, (1.0, 100.0), (229.0, 100.0))]

        self.nets = {
            "clk": [("PIN", "clk"), ("clock_buffer", "A")],
            "clock_tree": [("clock_buffer", "Y"), ("core_a", "CLK"), ("core_b", "CLK"), ("core_c", "CLK"),
                           ("core_d", "CLK"), ("spare_0_SDFHx1_clk", "CLK")],
            "reg_clk": [("PIN", "reg_clk"), ("reg_clock_buffer", "A")],
            "reg_clock_tree": [("reg_clock_buffer", "Y"), ("register_a", "CLK"), ("spare_0_SDFHx1_reg_clk", "CLK")],
            "scan_en": [("PIN", "scan_en"), ("scan_buffer", "A")],
            "scan_enable": [("scan_buffer", "Y")] + [(flop, "SE") for flop in
                                                     ("core_a", "core_b", "core_c", "core_d", "register_a",
                                                      "spare_0_SDFHx1_clk", "spare_0_SDFHx1_reg_clk")],
            "scan_in[8]": [("PIN", "scan_in[8]"), ("scan_in_buffer", "A")],
            "scan_in_8": [("scan_in_buffer", "Y"), ("core_a", "SI")],
            "chain_8_0": [("core_a", "QN"), ("spare_0_SDFHx1_clk", "SI")],
            "spare_0_SDFHx1_clk_scan": [("spare_0_SDFHx1_clk", "QN"), ("core_b", "SI")],
            "scan_out[8]": [("PIN", "scan_out[8]"), ("core_b", "QN")],
            "scan_in[9]": [("PIN", "scan_in[9]"), ("core_c", "SI")],
            "chain_9_0": [("core_c", "QN"), ("core_d", "SI")],
            "scan_out[9]": [("PIN", "scan_out[9]"), ("core_d", "QN")],
            "scan_in[10]": [("PIN", "scan_in[10]"), ("register_a", "SI")],
            "chain_10_0": [("register_a", "QN"), ("spare_0_SDFHx1_reg_clk", "SI")],
            "scan_out[10]": [("PIN", "scan_out[10]"), ("spare_0_SDFHx1_reg_clk", "QN")],
            "spare_0_high": [("spare_0_TIEHIx1_0", "H")],
            "spare_0_low": [("spare_0_TIELOx1_0", "L"), ("spare_0_INVx1_0", "A"), ("spare_0_SDFHx1_clk", "D"),
                            ("spare_0_SDFHx1_reg_clk", "D")],
        }
        self.chains = {8: ["core_a", "spare_0_SDFHx1_clk", "core_b"], 9: ["core_c", "core_d"],
                       10: ["register_a", "spare_0_SDFHx1_reg_clk"]}

    def connect(self, net, inst, pin):
        """Move one instance pin onto another net."""
        for members in self.nets.values():
            if (inst, pin) in members:
                members.remove((inst, pin))
        self.nets.setdefault(net, []).append((inst, pin))

    def write(self, folder):
        units = 1000

        def at(value):
            return round(value * units)

        components = [f"    - {name} {master} + {status} ( {at(x)} {at(y)} ) {orient} ;\n"
                      for name, (master, x, y, orient, status) in self.components.items()]
        pins = []
        for name, pin in self.pins.items():
            direction, layer = pin[:2]
            text = f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            if len(pin) > 2:
                x, y, shape = pin[2:]
                half = (135, 12) if shape == "across" else (12, 135)
                text += (f"      + PORT\n        + LAYER {layer} ( {-half[0]} {-half[1]} ) ( {half[0]} {half[1]} )\n"
                         f"        + FIXED ( {at(x)} {at(y)} ) N")
            pins.append(text + " ;\n")
        for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pins.append(f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}\n      + PORT\n"
                        f"        + LAYER {self.supply_layer} ( -300 -200000 ) ( 300 200000 )\n"
                        f"        + FIXED ( {at(115.0 if name == 'VDD' else 126.0)} 207360 ) N ;\n")
        shapes = "\n".join(f"      {'ROUTED' if index == 0 else 'NEW'} {layer} {width} + SHAPE STRIPE "
                           f"( {at(start[0])} {at(start[1])} ) ( {at(end[0])} {at(end[1])} )"
                           for index, (layer, width, start, end) in enumerate(self.straps))
        nets = [f"    - {name} {' '.join(f'( {inst} {pin} )' for inst, pin in members)} + USE SIGNAL ;\n"
                for name, members in self.nets.items()]
        rows = "".join(f"ROW ROW_{index} asap7sc7p5t 1080 {1080 + 270 * index} {('N', 'FS')[index % 2]} "
                       f"DO {self.row_sites} BY 1 STEP 54 0 ;\n" for index in range(4))
        text = (
            "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN madrone_fri ;\n"
            f"UNITS DISTANCE MICRONS {units} ;\nDIEAREA ( 0 0 ) ( {at(self.die[0])} {at(self.die[1])} ) ;\n{rows}"
            f"COMPONENTS {len(components)} ;\n{''.join(components)}END COMPONENTS\n"
            f"PINS {len(pins)} ;\n{''.join(pins)}END PINS\n"
            f"SPECIALNETS 1 ;\n    - VDD ( * VDD ) + USE POWER\n{shapes} ;\nEND SPECIALNETS\n"
            f"NETS {len(nets)} ;\n{''.join(nets)}END NETS\nEND DESIGN\n"
        )
        (folder / "top.def").write_text(text)
        chains = "# chain position instance\n"
        for chain, flops in self.chains.items():
            chains += f"chain {chain} scan_in[{chain}] scan_out[{chain}] flops {len(flops)} lockup none inverting 1\n"
            chains += "".join(f"{chain} {position} {flop}\n" for position, flop in enumerate(flops))
        (folder / "top.chains").write_text(chains)
        (folder / "settings.tcl").write_text(SETTINGS)


def run_check(folder, top, **tile_options):
    top.write(folder)
    write_lef(folder / "cells.lef", **tile_options)
    return subprocess.run(
        [sys.executable, str(SCRIPT), "--def", str(folder / "top.def"), "--settings", str(folder / "settings.tcl"),
         "--chains", str(folder / "top.chains"), "--lef", str(folder / "cells.lef")],
        capture_output=True, text=True,
    )


def test_drawn_top_passes(tmp_path):
    result = run_check(tmp_path, Top())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "die 230.364 x 414.720 um" in result.stdout
    assert "tile channels 7.83, 7.83, 7.83 um" in result.stdout
    assert "24 chain pin pairs line up across the channels" in result.stdout
    assert "pair u_pair0_a: pin channel 10.82 um" in result.stdout
    assert "chains 8 of 3, 9 of 2, 10 of 2 flops" in result.stdout
    assert "spares: 1 clusters of 5 cells with 2 flops" in result.stdout
    assert result.stdout.endswith("top floorplan check: pass\n")


def gate_flop(top):
    """Put core_d behind a clock gate on the core tree, with its test enable on scan_en."""
    top.components["clock_gate"] = ["ICGx2_ASAP7_75t_L", 30.0, 1.08, "N", "PLACED"]
    top.connect("clock_tree", "clock_gate", "CLK")
    top.connect("scan_enable", "clock_gate", "SE")
    top.connect("gate_enable", "clock_gate", "ENA")
    top.connect("gated_clock", "clock_gate", "GCLK")
    top.connect("gated_clock", "core_d", "CLK")


def test_gated_flop_passes(tmp_path):
    top = Top()
    gate_flop(top)
    result = run_check(tmp_path, top)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 clock gates, test enables on scan_en" in result.stdout
    assert result.stdout.endswith("top floorplan check: pass\n")


# BAD INPUTS
# Each case spoils one feature of the drawn top and names the line that the check must print.
def taller_die(top):
    top.die = (230.364, 450.0)


def missing_tile(top):
    del top.components["u_tile_c1_r3"]


def upright_mirrored_tile(top):
    top.components["u_tile_c1_r2"][3] = "N"


def loose_tile(top):
    top.components["u_tile_c0_r1"][4] = "PLACED"


def shifted_tile(top):
    top.components["u_tile_c0_r2"][1] += 0.054


def wide_channel(top):
    top.components["u_tile_c1_r3"][2] += 3.0


def missing_sram(top):
    del top.components["u_table.u_sram.u_macro"]


def turned_sram(top):
    top.components["u_fri.u_pair1_b.u_macro"][3] = "FN"


def loose_sram(top):
    top.components["u_fri.u_pair0_a.u_macro"][4] = "PLACED"


def tall_sram_row(top):
    top.components["u_table.u_sram.u_macro"][2] = 70.0


def swapped_pair(top):
    first, second = top.components["u_fri.u_pair1_a.u_macro"], top.components["u_fri.u_pair1_b.u_macro"]
    first[1], second[1] = second[1] + 10.0, first[1]


def cell_in_halo(top):
    top.components["stray_buffer"] = ["BUFx4_ASAP7_75t_L", 50.0, 30.0, "N", "PLACED"]


def full_rows(top):
    top.row_sites = 60


def unknown_cell(top):
    top.components["stray_cell"] = ["STRAY_CELL", 40.0, 1.08, "N", "PLACED"]


def stray_pin(top):
    top.pins["debug_out"] = ("OUTPUT", "M4", *east(200.0))


def unplaced_pin(top):
    top.pins["cw_tlast"] = ("INPUT", "M4")


def pin_off_edge(top):
    top.pins["gr_tvalid"] = ("OUTPUT", "M6", *west(400.0))


def codeword_pins_north(top):
    for name in ("cw_tvalid", "cw_tlast", "cw_tready"):
        direction, layer, _, y, _ = top.pins[name]
        top.pins[name] = (direction, layer, *west(y + 300.0))


def result_pins_south(top):
    for name in ("gr_tvalid", "gr_tready"):
        direction, _, _, y, _ = top.pins[name]
        top.pins[name] = (direction, "M4", *east(y - 300.0))


def command_pins_low(top):
    for name in ("gc_tvalid", "gc_tready"):
        direction, layer, _, y, _ = top.pins[name]
        top.pins[name] = (direction, layer, *east(y - 60.0))


def clock_pin_low(top):
    top.pins["clk"] = ("INPUT", "M4", *west(60.0))


def pin_on_power_layer(top):
    top.pins["reg_req"] = ("INPUT", "M8", *south(140.0 + 0.384 * 2))


def supply_pins_on_m8(top):
    top.supply_layer = "M8"


def strap_over_tile(top):
    top.straps.append(("M6", 288, (1.0, 140.0), (229.0, 140.0)))


def chain_missing(top):
    del top.chains[10]


def unlisted_flop(top):
    top.components["core_e"] = ["SDFHx1_ASAP7_75t_L", 40.0, 1.35, "FS", "PLACED"]
    top.connect("clock_tree", "core_e", "CLK")
    top.connect("scan_enable", "core_e", "SE")


def chain_out_of_order(top):
    top.chains[8].reverse()


def flop_on_register_clock(top):
    top.connect("reg_clock_tree", "core_c", "CLK")


def scan_output_cut_off(top):
    top.connect("register_spare_out", "spare_0_SDFHx1_reg_clk", "QN")


def uneven_chains(top):
    top.chains = {8: ["core_a", "core_b", "core_c"], 9: ["core_d"], 10: ["register_a"]}
    top.nets["scan_in[9]"] = [("PIN", "scan_in[9]")]
    top.connect("chain_8_1", "core_b", "QN")
    top.connect("chain_8_1", "core_c", "SI")
    top.connect("scan_in[9]", "core_d", "SI")
    top.nets["scan_out[8]"] = [("PIN", "scan_out[8]")]
    top.connect("scan_out[8]", "core_c", "QN")
    del top.nets["chain_9_0"]


def enable_off_tree(top):
    top.connect("scan_enable_spare", "core_d", "SE")


def gate_test_enable_tied(top):
    gate_flop(top)
    top.connect("tie_low", "clock_gate", "SE")


def gate_on_register_clock(top):
    gate_flop(top)
    top.connect("reg_clock_tree", "clock_gate", "CLK")


def spare_in_halo(top):
    top.components["spare_0_INVx1_0"][1:3] = [25.0, 5.67]


def spare_behind_gate(top):
    gate_flop(top)
    top.connect("gated_clock", "spare_0_SDFHx1_clk", "CLK")


CASES = [
    (taller_die, {}, "die height 450.00 um is not within 5% of 420.0"),
    (missing_tile, {}, "tiles found at [(0, 0), (0, 1), (0, 2), (0, 3), (1, 0), (1, 1), (1, 2)], not two columns"),
    (upright_mirrored_tile, {}, "tile c1 r2 stands N, expected FN"),
    (loose_tile, {}, "tile c0 r1 is not fixed"),
    (shifted_tile, {}, "tile c0 r2 at x 5.67 is not above r1 at x 5.616"),
    (wide_channel, {}, "channel under tile c1 r3 is 10.83 um, limit 10.0"),
    (None, {"clock_side": "west"}, "tile c0 r0 turns its clock pin away from the centre channel"),
    (None, {"moved": "res_out_hit"}, "c0 r0 res_out_hit at x 46.904 misses r1 res_in_hit at x 46.616"),
    (None, {"missing": "rst_in_n"}, "tile pin rst_out_n has no twin rst_in_n"),
    (missing_sram, {}, "SRAM u_table.u_sram.u_macro is missing"),
    (turned_sram, {}, "SRAM u_fri.u_pair1_b.u_macro stands FN, expected R0"),
    (loose_sram, {}, "SRAM u_fri.u_pair0_a.u_macro is not fixed"),
    (tall_sram_row, {}, "SRAM u_table.u_sram.u_macro reaches above the first tile row"),
    (swapped_pair, {}, "SRAMs u_fri.u_pair1_a.u_macro and u_fri.u_pair1_b.u_macro do not face each other"),
    (cell_in_halo, {}, "stray_buffer lies within the halo of u_fri.u_pair0_b.u_macro"),
    (full_rows, {}, "the rows are 0.846 full, over 0.55"),
    (unknown_cell, {}, "no LEF size for STRAY_CELL"),
    (stray_pin, {}, "pin debug_out is on no planned edge"),
    (unplaced_pin, {}, "pin cw_tlast is not placed"),
    (pin_off_edge, {}, "pin gr_tvalid is not on the east edge"),
    (codeword_pins_north, {}, "cw_ pins are not in the south part"),
    (result_pins_south, {}, "gr_ pins are not in the north part"),
    (command_pins_low, {}, "gc_ pins are not above the cf_ pins"),
    (clock_pin_low, {}, "clk does not enter beside the tile columns"),
    (pin_on_power_layer, {}, "pin reg_req on M8, outside M2 to M7"),
    (supply_pins_on_m8, {}, "supply pins on ['M8'], not M9"),
    (strap_over_tile, {}, "an M6 strap at y 139.86 lies over a tile's M6 bands"),
    (chain_missing, {}, "chains [8, 9] in the description, expected [8, 9, 10]"),
    (unlisted_flop, {}, "the chains list 7 flops, the DEF has 8 scan flops"),
    (chain_out_of_order, {}, "chain 8: SI of core_b is not on the previous stage"),
    (flop_on_register_clock, {}, "chain 9: core_c is not clocked by clk"),
    (scan_output_cut_off, {}, "chain 10: scan_out[10] is not driven by its last flop"),
    (uneven_chains, {}, "core chains of [3, 1] flops are not of equal length"),
    (enable_off_tree, {}, "1 scan flops have SE off the scan_en buffer tree"),
    (gate_test_enable_tied, {}, "1 clock gates have SE off the scan_en buffer tree"),
    (gate_on_register_clock, {}, "chain 9: core_d is not clocked by clk"),
    (spare_in_halo, {}, "spare_0_INVx1_0 lies in the halo of u_fri.u_pair0_a.u_macro"),
    (spare_behind_gate, {}, "spare_0_SDFHx1_clk CLK is behind the clock gate clock_gate"),
]


@pytest.mark.parametrize("spoil, tile_options, message", CASES,
                         ids=[spoil.__name__ if spoil else "tile_" + "_".join(map(str, *options.items()))
                              for spoil, options, _ in CASES])
def test_spoiled_top_fails(tmp_path, spoil, tile_options, message):
    top = Top()
    if spoil:
        spoil(top)
    result = run_check(tmp_path, top, **tile_options)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"FAIL {message}" in result.stdout, result.stdout
    assert "top floorplan check:" in result.stdout and "failures" in result.stdout
