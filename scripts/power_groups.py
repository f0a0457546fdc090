#!/usr/bin/env python3
"""Group a level's sign-off power report (power/instances.tsv) by register group, clock tree, cell class, SRAM and unit."""
import argparse
import csv
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LEVELS = ("grind_tile", "madrone_fri")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWERS = COLUMNS[2:]
TILE_CELL = "grind_tile"

# The timer adds each row's parts in single precision.
ROW_TOLERANCE = 1e-5
TOLERANCE_MW = 1e-3

SECTIONS = ("registers", "own units", "clock tree", "logic by cell class", "buffers from repair and hold",
            "spare cells", "SRAMs", "tiles", "fill and tap cells")
SPARE = re.compile(r"spare_\d+_")

# TILE REGISTERS
TILE_REGISTERS = [
    (r"g_lane\[\d+\]\.u_lane\.state_q\[", "Keccak state flops"),
    (r"cmd_q_digest\[", "command chain: digest"),
    (r"(lane_base_q|next_base_q)\[", "command chain: bases and next base"),
    (r"cmd_q_difficulty\[", "command chain: difficulty"),
    (r"cmd_q_(valid|stop)\$", "command chain: valid and stop"),
    (r"hash_difficulty_q\[", "difficulty register"),
    (r"g_lane\[\d+\]\.u_lane\.nonce_q\[", "lanes' nonce registers"),
    (r"res_out_(nonce\[|hit\$|valid\$)", "result chain"),
    (r"g_lane\[\d+\]\.u_lane\.load_q\[", "lanes' load selects"),
    (r"(round_q\[|busy_q\$|final_q\$)", "round counter and control"),
    (r"rst_q\$", "reset chain register"),
    (r"scan_lockup_\d+$", "scan lockup latches"),
]

# TOP UNITS
# The longest prefix wins, so a sub-unit of the engine gets its own row.
TOP_UNITS = [
    ("u_fri.u_butterfly.u_multiplier", "u_fri.u_butterfly.u_multiplier"),
    ("u_fri.u_butterfly", "u_fri.u_butterfly"),
    ("u_fri.u_control", "u_fri.u_control"),
    ("u_fri.u_loader", "u_fri.u_loader"),
    ("u_fri.u_output", "u_fri.u_output"),
    ("u_fri", "u_fri (own registers)"),
    ("u_table", "u_table"),
    ("u_feeder", "u_feeder"),
    ("u_arbiter", "u_arbiter"),
    ("u_reg_core", "u_reg_core"),
    ("u_reg_front", "u_reg_front"),
    ("u_core_reset", "u_core_reset"),
    ("u_cw_open", "port gates"),
    ("u_cf_open", "port gates"),
    ("u_gc_open", "port gates"),
    ("u_gr_open", "port gates"),
]

# CELL NAMES
# The tree builder names its buffers clkbuf_*, and the top's trunk is placed by script
# as clock_* and reg_clock_*. Repair names its buffers after the step that adds them.
CLOCK_BUFFER = re.compile(r"^(clkbuf_|clock_|reg_clock_)")
REPAIR_BUFFER = re.compile(r"^(rebuffer|split|load_slew|max_length|wire)\d+$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(port_buffer\d+|scan_out_buffer_\d+)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SEQUENTIAL = re.compile(r"^(SDFH|SDFL|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
FAKERAM = re.compile(r"^fakeram")
CELL_CLASSES = [
    (re.compile(r"^XN?OR"), "XOR/XNOR"),
    (re.compile(r"^OR\d"), "OR"),
    (re.compile(r"^INV"), "INV"),
    (re.compile(r"^(AOI?|OAI?)\d"), "AO/OA"),
    (re.compile(r"^(FA|HA)"), "full and half adders"),
    (re.compile(r"^BUF"), "buffers from synthesis"),
]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class InputError(Exception):
    pass


def base_cell(cell):
    """The cell's name without its library suffix, and its Vt flavour."""
    match = re.match(r"^(.*)_ASAP7_75t_(SL|L|R)$", cell)
    return (match.group(1), FLAVOURS[match.group(2)]) if match else (cell, "")


def read_instances(path):
    """Rows of a power report, in W, after checking every line."""
    rows = []
    with open(path, newline="") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise InputError(f"{path}: missing column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
            instance, cell, *text = (fields[position] for position in index)
            if not instance or not cell:
                raise InputError(f"{path} line {number}: no instance or cell name")
            try:
                values = [float(value) for value in text]
            except ValueError:
                raise InputError(f"{path} line {number}: a power is not a number") from None
            if min(values) < 0 or any(value != value for value in values):
                raise InputError(f"{path} line {number}: a power is negative or not a number")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > ROW_TOLERANCE * total + 1e-18:
                raise InputError(f"{path} line {number}: total_w is not the sum of its parts")
            rows.append((instance, cell, values))
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows


def read_figures(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"{path}: cannot read the figures ({error})") from None
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise InputError(f"{path}: no figure {name}")
    return figures


def read_macro_mw(path):
    """The assumed SRAM powers that sign-off adds, from the limits file's [power] table."""
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: cannot read the limits ({error})") from None
    return limits.get("power", {}).get("macro_mw", {})


def register_group(level, instance):
    if level == "grind_tile":
        for pattern, group in TILE_REGISTERS:
            if re.match(pattern, instance):
                return "registers", group
    else:
        unit = top_unit(instance)
        if unit:
            return "own units", unit
    raise InputError(f"register {instance} is in no group")


def top_unit(instance):
    for prefix, unit in TOP_UNITS:
        if instance == prefix or instance.startswith(prefix + "."):
            return unit
    return None


def classify(level, instance, cell):
    """Section, group and cell class of one instance."""
    base, _ = base_cell(cell)
    if cell == TILE_CELL:
        return "tiles", "grind_tile macros"
    if FAKERAM.match(cell):
        return "SRAMs", f"{cell} (Liberty)"
    if PHYSICAL.match(base):
        return "fill and tap cells", "fill and tap cells"
    if SPARE.match(instance):
        return "spare cells", "spare flops" if SEQUENTIAL.match(base) else "spare gates and ties"
    if CLOCK_GATE.match(base):
        return "clock tree", "clock gates"
    if CLOCK_BUFFER.match(instance):
        return "clock tree", "clock buffers"
    if SEQUENTIAL.match(base):
        return register_group(level, instance)
    if HOLD_BUFFER.match(instance):
        return "buffers from repair and hold", "hold buffers"
    if REPAIR_BUFFER.match(instance):
        return "buffers from repair and hold", "repair buffers"
    if PORT_BUFFER.match(instance):
        return "buffers from repair and hold", "port buffers"
    if level == "madrone_fri" and top_unit(instance):
        return "own units", top_unit(instance)
    for pattern, name in CELL_CLASSES:
        if pattern.match(base):
            return "logic by cell class", name
    return "logic by cell class", "others"


def group(level, rows):
    groups = defaultdict(lambda: {"cells": 0, "powers": [0.0] * 4, "sizes": Counter()})
    for instance, cell, values in rows:
        key = classify(level, instance, cell)
        entry = groups[key]
        entry["cells"] += 1
        entry["powers"] = [sum(pair) for pair in zip(entry["powers"], values)]
        entry["sizes"][base_cell(cell)[0]] += 1
    return groups


def size_list(sizes):
    """Cell counts by size, the strongest first."""
    def drive(size):
        match = re.search(r"x(\d+)", size)
        return -int(match.group(1)) if match else 0
    return ", ".join(f"{count} {size}" for size, count in sorted(sizes.items(), key=lambda item: (drive(item[0]), item[0])))


def cell_types(rows):
    """Count, flavours and power of every cell type over the whole level."""
    types = defaultdict(lambda: {"cells": 0, "total": 0.0, "flavours": Counter()})
    for _, cell, values in rows:
        base, flavour = base_cell(cell)
        types[base]["cells"] += 1
        types[base]["total"] += values[3]
        types[base]["flavours"][flavour] += 1
    return types


def build_table(level, rows, figures, tile=None, macro_mw=None, estimate=False):
    """Rows of the table in mW, checked against sign-off's own totals."""
    groups = group(level, rows)
    file_mw = sum(values[3] for _, _, values in rows) * 1e3

    table = []
    for key, entry in groups.items():
        section, name = key
        if section == "clock tree":
            name = f"{name} ({size_list(entry['sizes'])})"
        table.append({"section": section, "part": name, "cells": entry["cells"], "listed": True,
                      **{column.replace("_w", "_mw"): value * 1e3 for column, value in zip(POWERS, entry["powers"])}})

    expected_mw = file_mw
    if level == "madrone_fri" and not estimate:
        tiles = sum(1 for _, cell, _ in rows if cell == TILE_CELL)
        srams = Counter(cell for _, cell, _ in rows if FAKERAM.match(cell))
        if tiles and tile is None:
            raise InputError("the top holds tiles, and no tile power was given")
        tile_mw = tile["power_mw"] if tile else 0.0
        unknown = sorted(cell for cell in srams if cell not in (macro_mw or {}))
        if unknown:
            raise InputError(f"no assumed power for {', '.join(unknown)}")

        # Sign-off adds each SRAM's assumed power and each tile's own run, which the file holds at zero.
        assumed = {cell: count * macro_mw[cell] for cell, count in srams.items()}
        for cell, value in assumed.items():
            table.append({"section": "SRAMs", "part": f"{cell} (assumed, {macro_mw[cell]:g} mW each)",
                          "cells": srams[cell], "listed": False, "internal_mw": None, "switching_mw": None,
                          "leakage_mw": None, "total_mw": value})
        for row in table:
            if row["section"] == "tiles":
                row["part"] = f"grind_tile ({tiles} x {tile_mw:.3f} mW, from its own run)"
                for part in ("internal", "switching", "leakage"):
                    value = tile.get(f"{part}_power_mw")
                    row[f"{part}_mw"] = row[f"{part}_mw"] + tiles * value if isinstance(value, (int, float)) else None
                row["total_mw"] += tiles * tile_mw
        extra_mw = sum(assumed.values()) + tiles * tile_mw
        expected_mw += extra_mw
        liberty_mw = sum(values[3] for _, cell, values in rows if FAKERAM.match(cell)) * 1e3
        if abs(liberty_mw + extra_mw - figures["macro_power_mw"]) > TOLERANCE_MW:
            raise InputError(f"the macros add up to {liberty_mw + extra_mw:.6f} mW, and sign-off's "
                             f"macro_power_mw is {figures['macro_power_mw']:.6f}")
    if abs(expected_mw - figures["power_mw"]) > TOLERANCE_MW:
        raise InputError(f"the groups add up to {expected_mw:.6f} mW, and sign-off's power_mw is "
                         f"{figures['power_mw']:.6f}")
    table.sort(key=lambda row: (SECTIONS.index(row["section"]), -row["total_mw"], row["part"]))
    return table, expected_mw


def text_table(level, table, total_mw, types, file_mw):
    lines = [f"{level}: {total_mw:.3f} mW on the workload", "",
             f"{'part':58} {'cells':>8} {'mW':>9} {'share':>7}"]
    section = None
    for row in table:
        if row["section"] != section:
            section = row["section"]
            subtotal = sum(other["total_mw"] for other in table if other["section"] == section)
            lines.append(f"{section.upper():58} {'':>8} {subtotal:9.3f} {100 * subtotal / total_mw:6.1f}%")
        lines.append(f"  {row['part']:56} {row['cells']:8,} {row['total_mw']:9.3f} {100 * row['total_mw'] / total_mw:6.1f}%")
    lines.append(f"{'TOTAL':58} {sum(row['cells'] for row in table if row['listed']):8,} "
                 f"{total_mw:9.3f} {100.0:6.1f}%")

    # LARGEST CELL TYPES
    # Every instance of a cell type counts here, whatever its name or group.
    lines += ["", f"{'cell type (all instances)':58} {'cells':>8} {'mW':>9} {'share':>7}"]
    largest = sorted(types.items(), key=lambda item: -item[1]["total"])
    for base, entry in largest:
        if entry["total"] * 1e3 < 0.01 * file_mw:
            break
        flavours = ", ".join(f"{count:,} {flavour}" for flavour, count in sorted(entry["flavours"].items()) if flavour)
        name = f"{base} ({flavours})" if flavours else base
        lines.append(f"  {name:56} {entry['cells']:8,} {entry['total'] * 1e3:9.3f} {100 * entry['total'] * 1e3 / total_mw:6.1f}%")
    return lines


def write_table(path, level, table):
    delimiter = "," if path.suffix == ".csv" else "\t"
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter=delimiter, lineterminator="\n")
        writer.writerow(["level", "section", "part", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
        for row in table:
            writer.writerow([level, row["section"], row["part"], row["cells"],
                             *("" if row[name] is None else f"{row[name]:.9f}"
                               for name in ("internal_mw", "switching_mw", "leakage_mw", "total_mw"))])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("run", type=Path, help="the level's sign-off folder, holding power/instances.tsv and report.json")
    parser.add_argument("--instances", type=Path, help="default: RUN/power/instances.tsv")
    parser.add_argument("--report", type=Path, help="default: RUN/report.json")
    parser.add_argument("--tile-report", type=Path, help="the tile's report.json, for the top; default: RUN/../grind_tile/report.json")
    parser.add_argument("--limits", type=Path, help="default: signoff/LEVEL.limits.toml")
    parser.add_argument("--out", type=Path, help="table to write, as CSV if it ends in .csv, else TSV")
    parser.add_argument("--estimate", action="store_true",
                        help="RUN is the output of scripts/power_breakdown.tcl, whose tiles read zero and whose "
                             "SRAMs count at their Liberty figure alone")
    args = parser.parse_args()

    try:
        rows = read_instances(args.instances or args.run / ("instances.tsv" if args.estimate else "power/instances.tsv"))
        figures = read_figures(args.report or args.run / "report.json")
        tile = macro_mw = None
        if args.level == "madrone_fri" and not args.estimate:
            tile = read_figures(args.tile_report or args.run.parent / "grind_tile" / "report.json")
            macro_mw = read_macro_mw(args.limits or ROOT / "signoff" / f"{args.level}.limits.toml")
        table, total_mw = build_table(args.level, rows, figures, tile, macro_mw, args.estimate)
    except (InputError, OSError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1

    file_mw = sum(values[3] for _, _, values in rows) * 1e3
    print("\n".join(text_table(args.level, table, total_mw, cell_types(rows), file_mw)))
    source = "the estimate's" if args.estimate else "sign-off's"
    print(f"\n{source} power_mw {figures['power_mw']:.3f}, matched by the groups within {TOLERANCE_MW} mW")
    if args.out:
        write_table(args.out, args.level, table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
