#!/usr/bin/env python3
"""Hold the placed top's DEF to the floorplan and scan targets of its flow settings."""
import argparse
import re
import sys
from collections import defaultdict

import spare_rules
from check_floorplan import Floorplan, layer_level, read_settings

OUTLINE = (230.0, 420.0)     # um, the specification's die estimate
OUTLINE_TOLERANCE = 0.05     # share by which each side may differ from it
EDGE_TOLERANCE = 0.01        # um between a pin shape and its die edge
MIRRORED = {"N": False, "FN": True}
CHAIN_PREFIXES = (("cmd_out_", "cmd_in_"), ("res_out_", "res_in_"), ("rst_out_n", "rst_in_n"),
                  ("scan_out[", "scan_in["))
PIN_EDGES = {
    "west": ("clk", "cw_"),
    "east": ("cf_", "gc_", "gr_"),
    "south": ("reg_", "rst_n", "scan_en", "test_mode", "scan_in[", "scan_out["),
}


def read_macro_lef(paths):
    """Size and the first pin shape of each macro, in the macro's own frame."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    macros[macro] = {"size": None, "pins": {}}
                elif macro and words[0] == "SIZE" and pin is None:
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "RECT" and pin not in macros[macro]["pins"]:
                    macros[macro]["pins"][pin] = tuple(float(v) for v in words[1:5])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def placements(def_path, units):
    """Place and orientation of every component, in microns."""
    found = {}
    pattern = re.compile(r"^\s+- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(def_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                found[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient, "FIXED" in line)
    return found


def pin_x(macro, pin, x, orient):
    """Centre x of a macro pin once the macro stands at x in orient (N or FN)."""
    x0, _, x1, _ = macro["pins"][pin]
    width = macro["size"][0]
    middle = (x0 + x1) / 2
    return x + (width - middle if MIRRORED[orient] else middle)


def check(plan, place, macros, settings, chains_path):
    failures = []
    notes = []
    die_x0, die_y0, die_x1, die_y1 = plan.die
    width, height = die_x1 - die_x0, die_y1 - die_y0

    # OUTLINE
    for side, size, target in (("width", width, OUTLINE[0]), ("height", height, OUTLINE[1])):
        if abs(size - target) > OUTLINE_TOLERANCE * target:
            failures.append(f"die {side} {size:.2f} um is not within {OUTLINE_TOLERANCE:.0%} of {target}")
    notes.append(f"die {width:.3f} x {height:.3f} um")

    # TILE COLUMNS
    tile = settings["tile"]
    tiles = {}
    for name, (master, x, y, orient, fixed) in place.items():
        match = re.search(r"_c(\d+)_r(\d+)$", name)
        if master == tile and match:
            tiles[(int(match.group(1)), int(match.group(2)))] = (x, y, orient, fixed)
    if sorted(tiles) != [(c, r) for c in range(2) for r in range(4)]:
        failures.append(f"tiles found at {sorted(tiles)}, not two columns of four")
        return failures, notes
    tile_width, tile_height = macros[tile]["size"]
    limit = float(settings["tile_channel_limit"])
    for (column, row), (x, y, orient, fixed) in sorted(tiles.items()):
        expected = ("N", "FN")[column]
        if orient != expected:
            failures.append(f"tile c{column} r{row} stands {orient}, expected {expected}")
        if not fixed:
            failures.append(f"tile c{column} r{row} is not fixed")
        if row > 0:
            below_x, below_y = tiles[(column, row - 1)][:2]
            channel = y - below_y - tile_height
            if x != below_x:
                failures.append(f"tile c{column} r{row} at x {x} is not above r{row - 1} at x {below_x}")
            if not 0 < channel <= limit:
                failures.append(f"channel under tile c{column} r{row} is {channel:.2f} um, limit {limit}")
    channels = [tiles[(0, r)][1] - tiles[(0, r - 1)][1] - tile_height for r in range(1, 4)]
    notes.append(f"tile channels {', '.join(f'{c:.2f}' for c in channels)} um")

    # Every tile's clock pin faces the centre channel.
    for (column, row), (x, _, orient, _) in sorted(tiles.items()):
        clock_x = pin_x(macros[tile], "clk", x, orient)
        facing = clock_x > x + tile_width / 2 if column == 0 else clock_x < x + tile_width / 2
        if not facing:
            failures.append(f"tile c{column} r{row} turns its clock pin away from the centre channel")

    # CHAIN PINS ACROSS THE CHANNELS
    pairs = 0
    for output in macros[tile]["pins"]:
        twin = next((output.replace(out, into) for out, into in CHAIN_PREFIXES if output.startswith(out)), None)
        if twin is None:
            continue
        if twin not in macros[tile]["pins"]:
            failures.append(f"tile pin {output} has no twin {twin}")
            continue
        for column in range(2):
            for row in range(3):
                x_low, _, orient_low, _ = tiles[(column, row)]
                x_high, _, orient_high, _ = tiles[(column, row + 1)]
                north = pin_x(macros[tile], output, x_low, orient_low)
                south = pin_x(macros[tile], twin, x_high, orient_high)
                if abs(north - south) > 1e-6:
                    failures.append(f"c{column} r{row} {output} at x {north:.3f} misses r{row + 1} {twin} at x {south:.3f}")
                pairs += 1
    notes.append(f"{pairs} chain pin pairs line up across the channels")

    # SRAM ROW
    row = settings["sram_row"]
    srams = list(zip(row[0::2], row[1::2]))
    orient_names = {"R0": "N", "MY": "FN"}
    for name, orient in srams:
        if name not in place:
            failures.append(f"SRAM {name} is missing")
            continue
        master, x, y, placed, fixed = place[name]
        if placed != orient_names[orient]:
            failures.append(f"SRAM {name} stands {placed}, expected {orient}")
        if not fixed:
            failures.append(f"SRAM {name} is not fixed")
        top = y + macros[master]["size"][1]
        if top > min(t[1] for t in tiles.values()):
            failures.append(f"SRAM {name} reaches above the first tile row")
    for (first, _), (second, _) in (srams[0:2], srams[2:4]):
        master, x, _, orient, _ = place[first]
        pins_east = pin_x(macros[master], "clk", x, orient) > x + macros[master]["size"][0] / 2
        master_b, x_b, _, orient_b, _ = place[second]
        pins_west = pin_x(macros[master_b], "clk", x_b, orient_b) < x_b + macros[master_b]["size"][0] / 2
        if not (pins_east and pins_west and x < x_b):
            failures.append(f"SRAMs {first} and {second} do not face each other across their channel")
        else:
            notes.append(f"pair {first.split('.')[1]}: pin channel {x_b - x - macros[master]['size'][0]:.2f} um")

    # KEEP-OUTS
    halo = float(settings["macro_halo"])
    boxes = []
    for name, (master, x, y, orient, _) in place.items():
        if master in macros and macros[master]["size"]:
            w, h = macros[master]["size"]
            boxes.append((name, x - halo, y - halo, x + w + halo, y + h + halo))
    intruders = 0
    for name, (master, x, y, _, _) in place.items():
        if master in macros or master.startswith("TAPCELL"):
            continue
        for box in boxes:
            if box[1] + 1e-6 < x < box[3] - 1e-6 and box[2] + 1e-6 < y < box[4] - 1e-6:
                intruders += 1
                if intruders <= 5:
                    failures.append(f"{name} lies within the halo of {box[0]}")
                break
    if intruders > 5:
        failures.append(f"{intruders} cells lie within macro halos")

    # UTILIZATION
    core = sum(row_width * count * plan.sites[site] for site, row_width, count in plan.rows)
    unknown = sorted({master for master in plan.components.values() if master not in plan.sizes})
    if unknown:
        failures.append(f"no LEF size for {', '.join(unknown[:5])}")
    used = sum(plan.sizes.get(master, 0.0) for master in plan.components.values() if master not in macros)
    utilization = used / core if core else 0.0
    if utilization > float(settings["engine_utilization"]):
        failures.append(f"the rows are {utilization:.3f} full, over {settings['engine_utilization']}")
    notes.append(f"utilization {utilization:.3f} ({used:.1f} of {core:.1f} um2 of rows)")

    # PIN EDGES
    counts = defaultdict(int)
    for name, pin in plan.pins.items():
        if name in ("VDD", "VSS"):
            continue
        edge = next((e for e, prefixes in PIN_EDGES.items() if name.startswith(prefixes)), None)
        if pin is None or edge is None:
            failures.append(f"pin {name} is {'not placed' if pin is None else 'on no planned edge'}")
            continue
        layer, x0, y0, x1, y1 = pin
        at = {"west": abs(x0 - die_x0), "east": abs(x1 - die_x1), "south": abs(y0 - die_y0)}[edge]
        if at > EDGE_TOLERANCE:
            failures.append(f"pin {name} is not on the {edge} edge")
        counts[edge] += 1
    middle = die_y0 + height / 2
    for prefix, south_part in (("cw_", True), ("cf_", True), ("gc_", True), ("gr_", False)):
        ys = [(p[2] + p[4]) / 2 for n, p in plan.pins.items() if n.startswith(prefix) and p]
        if ys and (max(ys) < middle) != south_part:
            failures.append(f"{prefix} pins are not in the {'south' if south_part else 'north'} part")
    cf_top = max((p[4] for n, p in plan.pins.items() if n.startswith("cf_") and p), default=0)
    gc_bottom = min((p[2] for n, p in plan.pins.items() if n.startswith("gc_") and p), default=0)
    if gc_bottom < cf_top:
        failures.append("gc_ pins are not above the cf_ pins")
    clock = plan.pins.get("clk")
    rows = sorted(t[1] for t in tiles.values())
    if clock and not rows[0] < (clock[2] + clock[4]) / 2 < rows[-1] + tile_height:
        failures.append("clk does not enter beside the tile columns")
    notes.append("pins: " + ", ".join(f"{counts[e]} {e}" for e in PIN_EDGES))

    # ROUTING LAYERS
    top = layer_level(settings["max_routing_layer"])
    bottom = layer_level(settings["signal_min_layer"])
    for name, pin in plan.pins.items():
        if pin and name not in ("VDD", "VSS") and not bottom <= layer_level(pin[0]) <= top:
            failures.append(f"pin {name} on {pin[0]}, outside {settings['signal_min_layer']} to {settings['max_routing_layer']}")
    supply_layers = {pin[0] for name, pin in plan.pins.items() if name in ("VDD", "VSS") and pin}
    if supply_layers != {"M9"}:
        failures.append(f"supply pins on {sorted(supply_layers)}, not M9")
    tile_boxes = [(x, y, x + tile_width, y + tile_height) for x, y, _, _ in tiles.values()]
    for layer, x0, y0, x1, y1 in plan.special_shapes:
        if layer_level(layer) is None or layer_level(layer) > 9:
            failures.append(f"supply shapes on {layer}")
            break
        if layer == "M6" and any(x0 < b[2] and x1 > b[0] and y0 < b[3] and y1 > b[1] for b in tile_boxes):
            failures.append(f"an M6 strap at y {y0:.2f} lies over a tile's M6 bands")
            break

    # SCAN CHAINS
    failures.extend(check_chains(plan, settings, chains_path, notes))

    # SPARE CELLS
    spare_failures, spare_notes = spare_rules.check(plan, settings, chains_path)
    failures.extend(spare_failures)
    notes.extend(spare_notes)
    return failures, notes


def check_chains(plan, settings, chains_path, notes):
    failures = []
    pin_net = {}
    drivers = {}
    for net, pins in plan.nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst == "PIN" or plan.directions.get(plan.components.get(inst), {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)

    def source(net):
        """The net behind any buffers that drive this one."""
        for _ in range(64):
            inst, _pin = drivers.get(net, (None, None))
            if not plan.components.get(inst, "").startswith(("BUF", "HB")):
                break
            net = pin_net.get((inst, "A"))
        return net

    def clock_source(net):
        """The clock behind buffers and at most one clock gate."""
        net = source(net)
        inst, pin = drivers.get(net, (None, None))
        if pin == "GCLK":
            net = source(pin_net.get((inst, "CLK")))
        return net

    chains = defaultdict(list)
    with open(chains_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0].isdigit():
                chains[int(words[0])].append(words[2])
    core = [int(k) for k in settings["core_scan_chains"]]
    register = int(settings["register_scan_chain"])
    if sorted(chains) != sorted(core + [register]):
        failures.append(f"chains {sorted(chains)} in the description, expected {sorted(core + [register])}")
        return failures
    scan_flops = {inst for inst, master in plan.components.items() if "SI" in plan.directions.get(master, {})}
    listed = [flop for order in chains.values() for flop in order]
    if set(listed) != scan_flops or len(listed) != len(scan_flops):
        failures.append(f"the chains list {len(listed)} flops, the DEF has {len(scan_flops)} scan flops")

    clocks = {name: clock_source(pin_net.get(("PIN", name))) for name in ("clk", "reg_clk")}
    for k, order in sorted(chains.items()):
        expected = clocks["reg_clk" if k == register else "clk"]
        net = pin_net.get(("PIN", f"scan_in[{k}]"))
        for flop in order:
            if source(pin_net.get((flop, "SI"))) != net or net is None:
                failures.append(f"chain {k}: SI of {flop} is not on the previous stage")
                break
            if clock_source(pin_net.get((flop, "CLK"))) != expected:
                failures.append(f"chain {k}: {flop} is not clocked by {'reg_clk' if k == register else 'clk'}")
                break
            net = pin_net.get((flop, "QN"))
        else:
            if source(pin_net.get(("PIN", f"scan_out[{k}]"))) != net:
                failures.append(f"chain {k}: scan_out[{k}] is not driven by its last flop")
    lengths = [len(chains[k]) for k in core]
    if max(lengths) - min(lengths) > 1:
        failures.append(f"core chains of {lengths} flops are not of equal length")

    scan_enable = pin_net.get(("PIN", "scan_en"))
    stray = sum(1 for flop in scan_flops if source(pin_net.get((flop, "SE"))) != scan_enable)
    if stray:
        failures.append(f"{stray} scan flops have SE off the scan_en buffer tree")

    # Shift mode must clock every flop, so each clock gate is held open by scan_en.
    gates = {inst for inst, master in plan.components.items() if "GCLK" in plan.directions.get(master, {})}
    tied = sum(1 for gate in gates if source(pin_net.get((gate, "SE"))) != scan_enable)
    if tied:
        failures.append(f"{tied} clock gates have SE off the scan_en buffer tree")
    if gates:
        notes.append(f"{len(gates)} clock gates, test enables on scan_en")
    notes.append("chains " + ", ".join(f"{k} of {len(order)}" for k, order in sorted(chains.items())) + " flops")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    plan = Floorplan(args.def_path, args.lef)
    place = placements(args.def_path, plan.units)
    macros = {name: macro for name, macro in read_macro_lef(args.lef).items() if macro["size"] and
              name in {master for master, *_ in place.values()} and not name.endswith(("_L", "_SL", "_R"))}
    settings = read_settings(args.settings)
    failures, notes = check(plan, place, macros, settings, args.chains)
    for note in notes:
        print(note)
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        print(f"top floorplan check: {len(failures)} failures")
        return 1
    print("top floorplan check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
