import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_spares.py"

SETTINGS = """\
set macro_halo 1.0
set spare_cells {
  TIEHIx1 1 TIELOx1 1 INVx1 2
  NAND2xp5 1 NOR2xp33 1
}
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
set spare_keepouts {south 4 north 4}
"""

PINS = {
    "TIEHIx1": [("H", "OUTPUT")],
    "TIELOx1": [("L", "OUTPUT")],
    "INVx1": [("A", "INPUT"), ("Y", "OUTPUT")],
    "BUFx4": [("A", "INPUT"), ("Y", "OUTPUT")],
    "NAND2xp5": [("A", "INPUT"), ("B", "INPUT"), ("Y", "OUTPUT")],
    "NOR2xp33": [("A", "INPUT"), ("B", "INPUT"), ("Y", "OUTPUT")],
    "XOR2xp5": [("A", "INPUT"), ("B", "INPUT"), ("Y", "OUTPUT")],
    "SDFHx1": [("CLK", "INPUT"), ("D", "INPUT"), ("SE", "INPUT"), ("SI", "INPUT"), ("QN", "OUTPUT")],
    "DFFHQNx1": [("CLK", "INPUT"), ("D", "INPUT"), ("QN", "OUTPUT")],
    "DLLx1": [("CLK", "INPUT"), ("D", "INPUT"), ("Q", "OUTPUT")],
    "ICGx2": [("CLK", "INPUT"), ("ENA", "INPUT"), ("SE", "INPUT"), ("GCLK", "OUTPUT")],
}


def lef():
    """Cells of one by one micron, each with its supply pins, and a 10 um square RAM."""
    lines = ["SITE core", "  SIZE 1 BY 1 ;", "END core"]
    for base, pins in PINS.items():
        for flavour in ("L", "SL"):
            name = f"{base}_ASAP7_75t_{flavour}"
            lines += [f"MACRO {name}", "  CLASS CORE ;", "  SIZE 1 BY 1 ;"]
            for pin, direction in pins + [("VDD", "INOUT"), ("VSS", "INOUT")]:
                lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
            lines.append(f"END {name}")
    lines += ["MACRO ram", "  CLASS BLOCK ;", "  SIZE 10 BY 10 ;", "  PIN clk", "    DIRECTION INPUT ;", "  END clk",
              "END ram"]
    return "\n".join(lines) + "\n"


def cell(base):
    return f"{base}_ASAP7_75t_L"


class Design:
    """An 80 x 50 um block with two spare clusters, drawn to pass every spare rule.

    Cluster 0 serves clk alone and cluster 1 both clocks. Chain 0 runs from scan_in[0]
    through f0, spare 0, a hold buffer, f1, spare 1 and f2 to a lockup latch, and chain 1
    through r0 and the reg_clk spare to scan_out[1]. scan_en reaches the flops through
    two inverters, and g0 stands behind a clock gate.
    """

    def __init__(self):
        self.components = {
            "f0": [cell("SDFHx1"), 8.0, 12.0, "N", "PLACED"],
            "f1": [cell("SDFHx1"), 30.0, 40.0, "N", "PLACED"],
            "f2": [cell("SDFHx1"), 55.0, 10.0, "N", "PLACED"],
            "r0": [cell("SDFHx1"), 40.0, 30.0, "N", "PLACED"],
            "g0": [cell("DFFHQNx1"), 25.0, 35.0, "N", "PLACED"],
            "lockup_0": [cell("DLLx1"), 56.0, 10.0, "N", "PLACED"],
            "clock_root": [cell("BUFx4"), 40.0, 20.0, "N", "PLACED"],
            "clock_gate": [cell("ICGx2"), 26.0, 35.0, "N", "PLACED"],
            "enable_first": [cell("INVx1"), 70.0, 40.0, "N", "PLACED"],
            "enable_second": [cell("INVx1"), 71.0, 40.0, "N", "PLACED"],
            "hold_0": [cell("BUFx4"), 25.0, 30.0, "N", "PLACED"],
            "ram": ["ram", 60.0, 20.0, "N", "FIXED"],
        }
        self.nets = {
            "clk": [("PIN", "clk"), ("clock_root", "A")],
            "clock_tree": [("clock_root", "Y"), ("f0", "CLK"), ("f1", "CLK"), ("f2", "CLK"), ("clock_gate", "CLK"),
                           ("lockup_0", "CLK")],
            "gated_clock": [("clock_gate", "GCLK"), ("g0", "CLK")],
            "reg_clk": [("PIN", "reg_clk"), ("r0", "CLK")],
            "scan_en": [("PIN", "scan_en"), ("enable_first", "A")],
            "scan_enable_n": [("enable_first", "Y"), ("enable_second", "A")],
            "scan_enable": [("enable_second", "Y"), ("f0", "SE"), ("f1", "SE"), ("f2", "SE"), ("r0", "SE"),
                            ("clock_gate", "SE")],
            "scan_in[0]": [("PIN", "scan_in[0]"), ("f0", "SI")],
            "link_0": [("f0", "QN")],
            "spare_0_SDFHx1_clk_scan": [],
            "hold_link": [("hold_0", "Y"), ("f1", "SI")],
            "link_1": [("f1", "QN")],
            "spare_1_SDFHx1_clk_scan": [("f2", "SI")],
            "link_2": [("f2", "QN"), ("lockup_0", "D")],
            "scan_out[0]": [("lockup_0", "Q"), ("PIN", "scan_out[0]")],
            "scan_in[1]": [("PIN", "scan_in[1]"), ("r0", "SI")],
            "link_3": [("r0", "QN")],
            "scan_out[1]": [("PIN", "scan_out[1]")],
        }
        self.supplies = {"VDD": [], "VSS": []}
        self.chains = {0: ["f0", "spare_0_SDFHx1_clk", "f1", "spare_1_SDFHx1_clk", "f2"],
                       1: ["r0", "spare_1_SDFHx1_reg_clk"]}
        self.lockups = {0: "lockup_0", 1: "none"}
        self.cluster(0, 18.0, 24.0, ["clk"], "link_0", "spare_0_SDFHx1_clk_scan")
        self.connect("spare_0_SDFHx1_clk_scan", "hold_0", "A")
        self.cluster(1, 44.0, 24.0, ["clk", "reg_clk"], "link_1", "spare_1_SDFHx1_clk_scan")
        self.connect("link_3", "spare_1_SDFHx1_reg_clk", "SI")
        self.connect("scan_out[1]", "spare_1_SDFHx1_reg_clk", "QN")

    def cluster(self, k, x, y, domains, link_in, link_out):
        """Two rows of spares from (x, y), tied to their own pair and clocked on the free-running trees."""
        high, low = f"spare_{k}_high", f"spare_{k}_low"
        gates = [("TIEHIx1", 0), ("TIELOx1", 0), ("INVx1", 0), ("INVx1", 1), ("NAND2xp5", 0), ("NOR2xp33", 0)]
        for index, (base, i) in enumerate(gates):
            name = f"spare_{k}_{base}_{i}"
            self.components[name] = [cell(base), x + index % 3, y + index // 3, "N", "FIXED"]
            inputs = [pin for pin, direction in PINS[base] if direction == "INPUT"]
            for pin in inputs:
                self.connect(high if base.startswith("NOR2") else low, name, pin)
        self.connect(high, f"spare_{k}_TIEHIx1_0", "H")
        self.connect(low, f"spare_{k}_TIELOx1_0", "L")
        for index, domain in enumerate(domains):
            name = f"spare_{k}_SDFHx1_{domain}"
            self.components[name] = [cell("SDFHx1"), x + 3, y + index, "N", "FIXED"]
            self.connect("clock_tree" if domain == "clk" else "reg_clk", name, "CLK")
            self.connect("scan_enable", name, "SE")
            self.connect(low, name, "D")
        self.connect(link_in, f"spare_{k}_SDFHx1_clk", "SI")
        self.connect(link_out, f"spare_{k}_SDFHx1_clk", "QN")

    def connect(self, net, inst, pin):
        """Move one instance pin onto another net, a supply included."""
        for members in list(self.nets.values()) + list(self.supplies.values()):
            if (inst, pin) in members:
                members.remove((inst, pin))
        target = self.supplies if net in self.supplies else self.nets
        target.setdefault(net, []).append((inst, pin))

    def remove(self, name):
        del self.components[name]
        for members in list(self.nets.values()) + list(self.supplies.values()):
            members[:] = [member for member in members if member[0] != name]

    def write(self, folder):
        def at(value):
            return round(value * 1000)

        rows = "".join(f"ROW row_{r} core 1000 {1000 + 1000 * r} {('N', 'FS')[r % 2]} DO 78 BY 1 STEP 1000 0 ;\n"
                       for r in range(48))
        components = [f"    - {name} {master} + {status} ( {at(x)} {at(y)} ) {orient} ;\n"
                      for name, (master, x, y, orient, status) in self.components.items()]
        ports = sorted({pin for members in self.nets.values() for inst, pin in members if inst == "PIN"})
        pins = [f"    - {port} + NET {port} + DIRECTION INPUT + USE SIGNAL ;\n" for port in ports]
        supplies = [f"    - {net} ( * {net} ) {' '.join(f'( {inst} {pin} )' for inst, pin in members)} "
                    f"+ USE {'POWER' if net == 'VDD' else 'GROUND'} ;\n" for net, members in self.supplies.items()]
        nets = [f"    - {name} {' '.join(f'( {inst} {pin} )' for inst, pin in members)} + USE SIGNAL ;\n"
                for name, members in self.nets.items()]
        text = (
            "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN block ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"DIEAREA ( 0 0 ) ( 80000 50000 ) ;\n{rows}"
            f"COMPONENTS {len(components)} ;\n{''.join(components)}END COMPONENTS\n"
            f"PINS {len(pins)} ;\n{''.join(pins)}END PINS\n"
            f"SPECIALNETS {len(supplies)} ;\n{''.join(supplies)}END SPECIALNETS\n"
            f"NETS {len(nets)} ;\n{''.join(nets)}END NETS\nEND DESIGN\n"
        )
        (folder / "block.def").write_text(text)
        chains = "# chain position instance\n"
        for k, order in self.chains.items():
            chains += (f"chain {k} scan_in[{k}] scan_out[{k}] flops {len(order)} lockup {self.lockups[k]} "
                       "inverting 1\n")
            chains += "".join(f"{k} {position} {flop}\n" for position, flop in enumerate(order))
        (folder / "block.chains").write_text(chains)
        (folder / "cells.lef").write_text(lef())
        (folder / "settings.tcl").write_text(SETTINGS)


def run_check(folder, design=None, used=None):
    """The check on a drawn block. A used list of names is written beside it, and a path
    is passed as it stands."""
    if design:
        design.write(folder)
    options = []
    if isinstance(used, list):
        (folder / "used.txt").write_text("".join(f"{name}\n" for name in used))
        options = ["--used", str(folder / "used.txt")]
    elif used is not None:
        options = ["--used", str(used)]
    return subprocess.run(
        [sys.executable, str(SCRIPT), "--def", str(folder / "block.def"), "--settings", str(folder / "settings.tcl"),
         "--chains", str(folder / "block.chains"), "--lef", str(folder / "cells.lef"), *options],
        capture_output=True, text=True,
    )


def test_drawn_spares_pass(tmp_path):
    result = run_check(tmp_path, Design())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spares: 2 clusters of 15 cells with 3 flops" in result.stdout
    assert "spares: farthest register 26.29 um from the centre of a cluster with unused spares (f1)" in result.stdout
    assert "spares: reach left 26.29 um for 4 of 4 kinds" in result.stdout
    assert "used (" not in result.stdout
    assert result.stdout.endswith("spare check: pass\n")


# BAD INPUTS
# Each case breaks one rule of the drawn block and names the line that the check must print.
def missing_kind(design):
    design.remove("spare_0_NAND2xp5_0")


def extra_kind(design):
    design.components["spare_1_XOR2xp5_0"] = [cell("XOR2xp5"), 47.0, 26.0, "N", "FIXED"]
    design.connect("spare_1_low", "spare_1_XOR2xp5_0", "A")
    design.connect("spare_1_low", "spare_1_XOR2xp5_0", "B")


def missing_core_flop(design):
    design.remove("spare_0_SDFHx1_clk")
    design.chains[0].remove("spare_0_SDFHx1_clk")
    design.connect("link_0", "hold_0", "A")


def flop_of_other_domain(design):
    design.components["spare_0_SDFHx1_test_clk"] = design.components.pop("spare_0_SDFHx1_clk")
    for members in design.nets.values():
        members[:] = [("spare_0_SDFHx1_test_clk" if inst == "spare_0_SDFHx1_clk" else inst, pin)
                      for inst, pin in members]
    design.chains[0][1] = "spare_0_SDFHx1_test_clk"


def wrong_flavour(design):
    design.components["spare_1_INVx1_1"][0] = "INVx1_ASAP7_75t_SL"


def unnumbered_spare(design):
    design.components["spare_0_INVx1_a"] = design.components.pop("spare_0_INVx1_1")
    design.connect("spare_0_low", "spare_0_INVx1_a", "A")


def placed_spare(design):
    design.components["spare_1_INVx1_1"][4] = "PLACED"


def input_on_other_tie(design):
    design.connect("spare_1_low", "spare_0_NAND2xp5_0", "B")


def input_on_rail(design):
    design.connect("VDD", "spare_1_NOR2xp33_0", "A")


def flop_data_on_high(design):
    design.connect("spare_1_high", "spare_1_SDFHx1_reg_clk", "D")


def tie_in_logic(design):
    design.connect("spare_0_low", "f0", "D")


def output_connected(design):
    design.connect("spare_fix", "spare_0_INVx1_0", "Y")
    design.connect("spare_fix", "g0", "D")


def clock_behind_gate(design):
    design.connect("gated_clock", "spare_0_SDFHx1_clk", "CLK")


def clock_inverted(design):
    design.components["clock_invert"] = [cell("INVx1"), 41.0, 20.0, "N", "PLACED"]
    design.connect("clock_tree", "clock_invert", "A")
    design.connect("clock_inverted", "clock_invert", "Y")
    design.connect("clock_inverted", "spare_0_SDFHx1_clk", "CLK")


def clock_from_logic(design):
    design.connect("link_3", "spare_0_SDFHx1_clk", "CLK")


def clock_of_other_domain(design):
    design.connect("reg_clk", "spare_1_SDFHx1_clk", "CLK")


def enable_inverted(design):
    design.connect("scan_enable_n", "spare_1_SDFHx1_reg_clk", "SE")


def enable_tied(design):
    design.connect("spare_1_low", "spare_1_SDFHx1_clk", "SE")


def scan_input_off_chain(design):
    design.connect("link_1", "spare_0_SDFHx1_clk", "SI")
    design.connect("spare_0_open", "f0", "QN")


def scan_output_off_chain(design):
    design.connect("spare_1_open", "spare_1_SDFHx1_clk", "QN")


def flop_not_described(design):
    design.chains[1].remove("spare_1_SDFHx1_reg_clk")


def far_register(design):
    # Cluster 1 is centred at (46.0, 25.0), and the flop's centre at (66.0, 36.0).
    design.components["far_flop"] = [cell("DFFHQNx1"), 65.5, 35.5, "N", "PLACED"]


def spare_in_halo(design):
    design.components["spare_1_TIEHIx1_0"][1:3] = [58.5, 25.0]


def spare_in_pin_strip(design):
    design.components["spare_0_TIELOx1_0"][1:3] = [19.0, 4.5]


CASES = [
    (missing_kind, "cluster 0 has 0 NAND2xp5, the settings ask for 1"),
    (extra_kind, "cluster 1 has 1 XOR2xp5, the settings ask for 0"),
    (missing_core_flop, "cluster 0 has no spare flop of clk"),
    (flop_of_other_domain, "cluster 0 has a spare flop of test_clk, which is not a spare domain"),
    (wrong_flavour, "spare_1_INVx1_1 has master INVx1_ASAP7_75t_SL, not INVx1_ASAP7_75t_L"),
    (unnumbered_spare, "spare_0_INVx1_a has no index"),
    (placed_spare, "spare_1_INVx1_1 is PLACED, not FIXED"),
    (input_on_other_tie, "spare_0_NAND2xp5_0 B is on spare_1_low, not spare_0_low"),
    (input_on_rail, "spare_1_NOR2xp33_0 A is on VDD, not spare_1_high"),
    (flop_data_on_high, "spare_1_SDFHx1_reg_clk D is on spare_1_high, not spare_1_low"),
    (tie_in_logic, "spare_0_low reaches f0 D, outside cluster 0"),
    (output_connected, "spare_0_INVx1_0 Y drives spare_fix, where a spare output stays open"),
    (clock_behind_gate, "spare_0_SDFHx1_clk CLK is behind the clock gate clock_gate"),
    (clock_inverted, "spare_0_SDFHx1_clk CLK is on the inverted clk, not the free-running clk"),
    (clock_from_logic, "spare_0_SDFHx1_clk CLK is driven by r0 QN, not by the clk tree"),
    (clock_of_other_domain, "spare_1_SDFHx1_clk CLK is on reg_clk, not the free-running clk"),
    (enable_inverted, "spare_1_SDFHx1_reg_clk SE is on the inverted scan_en"),
    (enable_tied, "spare_1_SDFHx1_clk SE is off the scan_en tree, driven by spare_1_TIELOx1_0 L"),
    (scan_input_off_chain, "spare_0_SDFHx1_clk SI is driven by f1 QN, not by chain 0's previous stage f0 QN"),
    (scan_output_off_chain, "spare_1_SDFHx1_clk QN does not reach chain 0's next stage f2 SI"),
    (flop_not_described, "spare_1_SDFHx1_reg_clk is in no chain of the description"),
    (far_register, "register far_flop lies 31.00 um from the nearest cluster centre, over 30.0"),
    (spare_in_halo, "spare_1_TIEHIx1_0 lies in the halo of ram"),
    (spare_in_pin_strip, "spare_0_TIELOx1_0 lies in the south keep-out strip"),
]


@pytest.mark.parametrize("spoil, message", CASES, ids=[spoil.__name__ for spoil, _ in CASES])
def test_broken_rule_fails(tmp_path, spoil, message):
    design = Design()
    spoil(design)
    result = run_check(tmp_path, design)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"FAIL {message}" in result.stdout, result.stdout
    assert "spare check:" in result.stdout and "failures" in result.stdout


# INPUTS THAT CANNOT BE READ
def test_missing_chains_fail(tmp_path):
    Design().write(tmp_path)
    (tmp_path / "block.chains").unlink()
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "FAIL spare rules: cannot read the chains description" in result.stdout


def test_unread_chain_line_fails(tmp_path):
    Design().write(tmp_path)
    with open(tmp_path / "block.chains", "a") as handle:
        handle.write("0 5\n")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "line 11 is not read: 0 5" in result.stdout


@pytest.mark.parametrize("line, replacement, message", [
    ("set spare_reach 30.0\n", "", "the settings give no spare_reach"),
    ("  NAND2xp5 1 NOR2xp33 1\n", "  NAND2xp5 1 NOR2xp33\n", "spare_cells is not a list of pairs"),
    ("{south 4 north 4}", "{south 4 east 4}", "unknown keep-out edge east"),
], ids=["missing", "odd_list", "unknown_edge"])
def test_unread_setting_fails(tmp_path, line, replacement, message):
    Design().write(tmp_path)
    text = (tmp_path / "settings.tcl").read_text()
    assert line in text
    (tmp_path / "settings.tcl").write_text(text.replace(line, replacement))
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert f"FAIL spare rules: {message}" in result.stdout, result.stdout


def test_missing_layout_fails(tmp_path):
    Design().write(tmp_path)
    (tmp_path / "block.def").unlink()
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "FAIL cannot read the layout or its settings" in result.stdout


def test_layout_without_spares_fails(tmp_path):
    design = Design()
    for name in [name for name in design.components if name.startswith("spare_")]:
        design.remove(name)
    design.chains = {0: ["f0", "f1", "f2"], 1: ["r0"]}
    result = run_check(tmp_path, design)
    assert result.returncode == 1
    assert "FAIL no spare cells in the layout" in result.stdout


# SPARES IN USE
# A metal change that took cluster 0's NAND2 as an inverter of g0's output into g0's D,
# and cluster 1's clk flop, whose D then comes from that inverter and whose QN also
# feeds f0's D.
TAKEN = ["spare_0_NAND2xp5_0", "spare_1_SDFHx1_clk"]


def take(design):
    design.connect("fix_in", "g0", "QN")
    design.connect("fix_in", "spare_0_NAND2xp5_0", "A")
    design.connect("fix_in", "spare_0_NAND2xp5_0", "B")
    design.connect("fix_out", "spare_0_NAND2xp5_0", "Y")
    design.connect("fix_out", "g0", "D")
    design.connect("fix_out", "spare_1_SDFHx1_clk", "D")
    design.connect("spare_1_SDFHx1_clk_scan", "f0", "D")
    return design


def take_gate(design, name, index):
    """Every input of a spare gate on fix_in, and its output into a new NAND2 of the logic."""
    load = f"fix_load_{index}"
    design.components[load] = [cell("NAND2xp5"), 30.0 + index, 5.0, "N", "PLACED"]
    for pin, direction in PINS[design.components[name][0].split("_ASAP7")[0]]:
        if direction == "INPUT":
            design.connect("fix_in", name, pin)
    design.connect(f"fix_net_{index}", name, "Y")
    design.connect(f"fix_net_{index}", load, "A")


def test_spares_in_use_pass(tmp_path):
    result = run_check(tmp_path, take(Design()), TAKEN)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spares: 2 used (spare_0_NAND2xp5_0, spare_1_SDFHx1_clk)" in result.stdout
    # f0 now finds an unused NAND2 only in cluster 1, centred at (46.00, 25.00), and f2 an
    # unused clk flop only in cluster 0, centred at (19.79, 24.93).
    assert ("spares: reach left 26.29 um for 2 of 4 kinds, NAND2xp5 50.00 um (f0), SDFHx1 on clk 50.14 um (f2)"
            in result.stdout), result.stdout
    assert result.stdout.endswith("spare check: pass\n")


def test_empty_used_list_passes(tmp_path):
    result = run_check(tmp_path, Design(), [])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spares: 0 used (none)" in result.stdout


def test_missing_used_list_fails(tmp_path):
    result = run_check(tmp_path, take(Design()), tmp_path / "absent.txt")
    assert result.returncode == 1
    assert "FAIL cannot read the used list" in result.stdout


def used_gate_on_tie(design):
    design.connect("spare_0_low", "spare_0_NAND2xp5_0", "B")


def used_flop_on_tie(design):
    design.connect("spare_1_low", "spare_1_SDFHx1_clk", "D")


def used_gate_unloaded(design):
    design.connect("fix_out", "spare_1_NOR2xp33_0", "Y")
    design.connect("fix_unloaded", "spare_0_NAND2xp5_0", "Y")


def used_flop_in_chain_alone(design):
    design.connect("f0_data", "f0", "D")


def unused_gate_loaded(design):
    design.connect("fix_side", "spare_1_INVx1_0", "Y")
    design.connect("fix_side", "r0", "D")


def unused_flop_loaded(design):
    design.connect("spare_0_SDFHx1_clk_scan", "r0", "D")


def unlisted_gate(design):
    take_gate(design, "spare_1_NOR2xp33_0", 0)


def all_of_cluster(design):
    # Cluster 1 keeps its ties alone, so every register counts from cluster 0.
    for index, name in enumerate(["spare_1_INVx1_0", "spare_1_INVx1_1", "spare_1_NAND2xp5_0", "spare_1_NOR2xp33_0"]):
        take_gate(design, name, index)
    design.connect("fix_out", "spare_1_SDFHx1_reg_clk", "D")
    design.connect("scan_out[1]", "r0", "D")


USED_CASES = [
    (used_gate_on_tie, TAKEN, "spare_0_NAND2xp5_0 B is on spare_0_low, though the used list names it"),
    (used_flop_on_tie, TAKEN, "spare_1_SDFHx1_clk D is on spare_1_low, though the used list names it"),
    (used_gate_unloaded, TAKEN,
     "spare_0_NAND2xp5_0 Y drives fix_unloaded without a load, though the used list names it"),
    (used_flop_in_chain_alone, TAKEN, "spare_1_SDFHx1_clk QN feeds its chain alone, though the used list names it"),
    (unused_gate_loaded, TAKEN, "spare_1_INVx1_0 Y drives fix_side, where a spare output stays open"),
    (unused_flop_loaded, TAKEN, "spare_0_SDFHx1_clk QN drives r0 D beside its chain, where a spare flop feeds its "
                                "chain alone"),
    (unlisted_gate, TAKEN, "spare_1_NOR2xp33_0 is wired into the logic, but the used list does not name it"),
    (lambda design: None, TAKEN[:1], "spare_1_SDFHx1_clk is wired into the logic, but the used list does not name it"),
    (lambda design: None, None, "spare_0_NAND2xp5_0 is wired into the logic, but no used list is given"),
    (lambda design: None, TAKEN + ["spare_0_XOR2xp5_0"],
     "the used list names spare_0_XOR2xp5_0, which is no spare of the layout"),
    (lambda design: None, TAKEN + ["spare_1_TIELOx1_0"],
     "the used list names spare_1_TIELOx1_0, a tie of its cluster, which no change takes"),
    (all_of_cluster, TAKEN + ["spare_1_INVx1_0", "spare_1_INVx1_1", "spare_1_NAND2xp5_0", "spare_1_NOR2xp33_0",
                              "spare_1_SDFHx1_reg_clk"],
     "register f2 lies 50.14 um from the nearest cluster centre, over 30.0"),
]
USED_IDS = ["used_gate_on_tie", "used_flop_on_tie", "used_gate_unloaded", "used_flop_in_chain_alone",
            "unused_gate_loaded", "unused_flop_loaded", "unlisted_gate", "unlisted_flop", "no_list",
            "name_of_no_spare", "tie_named", "cluster_used_up"]


@pytest.mark.parametrize("spoil, used, message", USED_CASES, ids=USED_IDS)
def test_broken_use_fails(tmp_path, spoil, used, message):
    design = take(Design())
    spoil(design)
    result = run_check(tmp_path, design, used)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"FAIL {message}" in result.stdout, result.stdout
