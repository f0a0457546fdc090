#!/usr/bin/env python3
"""Hold a placed tile's DEF to the floorplan and scan targets of its flow settings."""
import argparse
import re
import sys
from collections import defaultdict

import spare_rules

INPUT_CHAIN = re.compile(r"^(cmd_in_|res_in_|rst_in_n$|scan_in\[)")
SIDE_PINS = ("clk", "scan_en", "test_mode")
EDGE_TOLERANCE = 0.01      # um between a pin shape and its die edge
MIDDLE_TOLERANCE = 0.02    # share of the edge by which a pin group may miss its middle


def read_settings(path):
    """Plain `set name value` lines of a Tcl settings file. A braced value, which may span
    several lines, is a list, and a value of `$name` takes that earlier setting."""
    settings = {}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            line = re.sub(r";\s*#.*$", "", line)
            match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            while value.startswith("{") and value.count("{") > value.count("}"):
                more = next(lines, None)
                if more is None:
                    raise SystemExit(f"{path}: the braces of {name} are not closed")
                value += " " + more.strip()
            reference = re.fullmatch(r"\$(\w+)", value)
            if reference and reference.group(1) in settings:
                settings[name] = settings[reference.group(1)]
            elif "$" in value or "[" in value.split("{")[0]:
                continue
            elif value.startswith("{") and value.endswith("}"):
                settings[name] = value[1:-1].split()
            else:
                settings[name] = value
    return settings


def read_lef(paths):
    """Cell areas, outlines and pin directions by macro name, the block macros, and site heights."""
    sizes = {}
    extents = {}
    directions = defaultdict(dict)
    blocks = set()
    sites = {}
    for path in paths:
        macro = pin = site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = float(words[3])
                    site = None
                elif words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    extents[macro] = (float(words[1]), float(words[3]))
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, extents, directions, blocks, sites


def sections(text):
    """Statements of the DEF sections that the checks read, split at semicolons."""
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        body = match.group(1) if match else ""
        found[name] = [part.strip() for part in body.split(";") if part.strip()]
    return found


class Floorplan:
    def __init__(self, def_path, lef_paths):
        with open(def_path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = [v / self.units for v in die]
        self.sizes, self.extents, self.directions, self.blocks, self.sites = read_lef(lef_paths)
        parts = sections(text)
        row_lines = re.findall(r"^ROW .*$", text, re.M)
        self.rows = [self._row(line) for line in row_lines]
        self.core = self._core(row_lines)
        self.components, self.placements = self._components(parts["COMPONENTS"])
        self.pins = self._pins(parts["PINS"])
        self.nets = self._nets(parts["NETS"])
        self.special_pins = self._nets(parts["SPECIALNETS"])
        self.special_shapes = self._special_shapes(parts["SPECIALNETS"])
        self.blockages = self._blockages(parts["BLOCKAGES"])

    def _row(self, line):
        words = line.split()
        count_x, count_y, step_x = int(words[7]), int(words[9]), float(words[11])
        return (words[2], count_x * step_x / self.units, count_y)

    def _core(self, lines):
        """The box of the rows, in microns."""
        boxes = []
        for line in lines:
            words = line.split()
            x, y = float(words[3]) / self.units, float(words[4]) / self.units
            count_x, count_y = int(words[7]), int(words[9])
            step_x, step_y = float(words[11]) / self.units, float(words[12]) / self.units
            height = self.sites.get(words[2], 0.0)
            boxes.append((x, y, x + count_x * step_x, y + (count_y - 1) * step_y + height))
        if not boxes:
            return None
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    def _components(self, statements):
        """Master, and status, place and orientation in microns, of each component."""
        components = {}
        placements = {}
        for statement in statements:
            match = re.match(r"- (\S+) (\S+)", statement)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            components[name] = match.group(2)
            place = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if place:
                x, y = (int(v) / self.units for v in place.group(2, 3))
                placements[name] = (place.group(1), x, y, place.group(4))
            else:
                placements[name] = ("UNPLACED", None, None, None)
        return components, placements

    def _pins(self, statements):
        pins = {}
        for statement in statements:
            name = re.match(r"- (\S+)", statement).group(1)
            layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", statement)
            if not layer or not place:
                pins[name] = None
                continue
            x0, y0, x1, y1 = (float(v) / self.units for v in layer.groups()[1:])
            x, y = (float(v) / self.units for v in place.groups()[:2])
            if place.group(3) not in ("N", "FN", "S", "FS"):
                raise SystemExit(f"pin {name}: orientation {place.group(3)} is not read")
            if place.group(3) in ("S", "FS"):
                x0, y0, x1, y1 = -x1, -y1, -x0, -y0
            pins[name] = (layer.group(1), x + x0, y + y0, x + x1, y + y1)
        return pins

    def _nets(self, statements):
        """The connections of each net, which stand ahead of its first option."""
        nets = {}
        for statement in statements:
            name = re.match(r"- (\S+)", statement).group(1)
            connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
        return nets

    def _special_shapes(self, statements):
        shapes = []
        for statement in statements:
            for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement
            ):
                half = float(width) / 2 / self.units
                xs = sorted(float(v) / self.units for v in (x0, x1))
                ys = sorted(float(v) / self.units for v in (y0, y1))
                if xs[0] == xs[1]:
                    xs = [xs[0] - half, xs[1] + half]
                else:
                    ys = [ys[0] - half, ys[1] + half]
                shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
        return shapes

    def _blockages(self, statements):
        blockages = []
        for statement in statements:
            match = re.match(r"- LAYER (\S+).*RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
            if match:
                blockages.append((match.group(1), *(float(v) / self.units for v in match.groups()[1:])))
        return blockages


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def check(plan, settings, chains_path):
    failures = []
    notes = []
    die_x0, die_y0, die_x1, die_y1 = plan.die
    width, height = die_x1 - die_x0, die_y1 - die_y0

    # OUTLINE
    ratio = width / height
    target = float(settings["aspect_ratio"])
    if abs(ratio - target) > float(settings["aspect_tolerance"]):
        failures.append(f"outline {width:.2f} x {height:.2f} um has ratio {ratio:.3f}, not {target}")
    notes.append(f"outline {width:.2f} x {height:.2f} um, ratio {ratio:.3f}")

    # UTILIZATION
    core = sum(row_width * count * plan.sites[site] for site, row_width, count in plan.rows)
    unknown = sorted({master for master in plan.components.values() if master not in plan.sizes})
    if unknown:
        failures.append(f"no LEF size for {', '.join(unknown[:5])}")
    used = sum(plan.sizes.get(master, 0.0) for master in plan.components.values())
    utilization = used / core if core else 0.0
    low, high = (float(v) for v in settings["utilization_band"])
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.3f} outside {low} to {high}")
    notes.append(f"utilization {utilization:.3f} ({used:.1f} of {core:.1f} um2)")

    # CHAIN PINS
    chain_layer = settings["chain_pin_layer"]
    inputs = sorted(name for name in plan.pins if INPUT_CHAIN.match(name))
    if not inputs:
        failures.append("no chain input pins")
    xs = []
    for name in inputs:
        twin = re.sub(r"^(cmd|res)_in_", r"\1_out_", name)
        twin = twin.replace("rst_in_n", "rst_out_n").replace("scan_in[", "scan_out[")
        south, north = plan.pins.get(name), plan.pins.get(twin)
        if south is None or north is None:
            failures.append(f"{name} or {twin} is not placed")
            continue
        if south[0] != chain_layer or north[0] != chain_layer:
            failures.append(f"{name} on {south[0]} and {twin} on {north[0]}, not on {chain_layer}")
        if abs(south[2] - die_y0) > EDGE_TOLERANCE:
            failures.append(f"{name} is not on the south edge (y {south[2]:.3f})")
        if abs(north[4] - die_y1) > EDGE_TOLERANCE:
            failures.append(f"{twin} is not on the north edge (y {north[4]:.3f})")
        if abs((south[1] + south[3]) - (north[1] + north[3])) > 1e-6:
            failures.append(f"{twin} at x {(north[1] + north[3]) / 2:.3f} is not above {name} at x {(south[1] + south[3]) / 2:.3f}")
        xs.append((south[1] + south[3]) / 2)
    if xs:
        middle = (min(xs) + max(xs)) / 2
        if abs(middle - (die_x0 + width / 2)) > MIDDLE_TOLERANCE * width:
            failures.append(f"chain pins centred at x {middle:.2f}, not in the middle of the edge")
        notes.append(f"{len(inputs)} chain pin pairs from x {min(xs):.2f} to {max(xs):.2f}")

    # CLOCK AND TEST PINS
    for name in SIDE_PINS:
        pin = plan.pins.get(name)
        if pin is None:
            failures.append(f"{name} is not placed")
            continue
        if abs(pin[3] - die_x1) > EDGE_TOLERANCE:
            failures.append(f"{name} is not on the east edge")
        if abs((pin[2] + pin[4]) / 2 - (die_y0 + height / 2)) > MIDDLE_TOLERANCE * height:
            failures.append(f"{name} is not at mid-height")

    # ROUTING LAYERS
    top = layer_level(settings["max_routing_layer"])
    bottom = layer_level(settings["min_routing_layer"])
    if (bottom, top) != (1, 6):
        failures.append(f"routing layers {settings['min_routing_layer']} to {settings['max_routing_layer']}, not M1 to M6")
    used_layers = {pin[0] for pin in plan.pins.values() if pin} | {shape[0] for shape in plan.special_shapes}
    for layer in sorted(used_layers):
        level = layer_level(layer)
        if level is None or not bottom <= level <= top:
            failures.append(f"shapes on {layer}, outside the routing layers")

    # M6 BANDS
    bands = [b for b in plan.blockages if b[0] == "M6"]
    if len(bands) != int(settings["m6_band_count"]):
        failures.append(f"{len(bands)} M6 bands, expected {settings['m6_band_count']}")
    for band in bands:
        if band[1] > die_x0 + EDGE_TOLERANCE or band[3] < die_x1 - EDGE_TOLERANCE:
            failures.append(f"M6 band at y {band[2]:.2f} does not cross the tile")
        for shape in plan.special_shapes:
            if shape[0] == "M6" and shape[2] < band[4] and shape[4] > band[2]:
                failures.append(f"an M6 supply strap at y {shape[2]:.2f} lies in a band")
                break
    free = sum(band[4] - band[2] for band in bands) / height
    if free < float(settings["m6_band_share"]) - 0.01:
        failures.append(f"M6 bands keep {free:.3f} of the tracks free, not {settings['m6_band_share']}")
    notes.append(f"{len(bands)} M6 bands keep {free:.3f} of the height free")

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
        """The net behind any buffers and inverters that drive this one, and whether it is inverted."""
        inverted = False
        for _ in range(64):
            inst, _pin = drivers.get(net, (None, None))
            master = plan.components.get(inst, "")
            if not master.startswith(("BUF", "HB", "INV")):
                break
            inverted ^= master.startswith("INV")
            net = pin_net.get((inst, "A"))
        return net, inverted

    def fed_by(pin, net):
        return net is not None and source(pin_net.get(pin)) == (net, False)

    chains = defaultdict(list)
    with open(chains_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0].isdigit():
                chains[int(words[0])].append(words[2])
    expected = int(settings["scan_chains"])
    if sorted(chains) != list(range(expected)):
        failures.append(f"{len(chains)} chains in the description, expected {expected}")
    scan_flops = {inst for inst, master in plan.components.items() if "SI" in plan.directions.get(master, {})}
    listed = [flop for order in chains.values() for flop in order]
    if set(listed) != scan_flops or len(listed) != len(scan_flops):
        failures.append(f"the chains list {len(listed)} flops, the DEF has {len(scan_flops)} scan flops")

    for k, order in sorted(chains.items()):
        net = pin_net.get(("PIN", f"scan_in[{k}]"))
        for flop in order:
            if not fed_by((flop, "SI"), net):
                failures.append(f"chain {k}: SI of {flop} is not on the previous stage")
                break
            net = pin_net.get((flop, "QN"))
        else:
            latches = [inst for inst, master in plan.components.items()
                       if master.startswith("DLL") and fed_by((inst, "D"), net)]
            output = source(pin_net.get(("PIN", f"scan_out[{k}]")))
            if len(latches) != 1 or output != (pin_net.get((latches[0], "Q")), False):
                failures.append(f"chain {k}: no lockup latch between its last flop and scan_out[{k}]")

    scan_enable = pin_net.get(("PIN", "scan_en"))
    stray = sum(1 for flop in scan_flops if not fed_by((flop, "SE"), scan_enable))
    if stray:
        failures.append(f"{stray} scan flops have SE off the scan_en buffer tree")
    notes.append(f"{len(chains)} chains of {', '.join(str(len(order)) for _, order in sorted(chains.items()))} flops")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    plan = Floorplan(args.def_path, args.lef)
    failures, notes = check(plan, read_settings(args.settings), args.chains)
    for note in notes:
        print(note)
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        print(f"floorplan check: {len(failures)} failures")
        return 1
    print("floorplan check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
