#!/usr/bin/env python3
"""Report that every north chain pin of the tile lies above its south twin and that the stacked tiles of the top line up."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SOUTH_PIN = re.compile(r"^(cmd_in_.*|res_in_.*|rst_in_n|scan_in\[\d+\])$")
NORTH_PIN = re.compile(r"^(cmd_out_.*|res_out_.*|rst_out_n|scan_out\[\d+\])$")
TILE_NAME = re.compile(r"_c(\d+)_r(\d+)$")

# A pin shape's point (x, y) as placed in each DEF orientation.
PIN_TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or DIEAREA line")
    return text, int(units.group(1)), [int(value) for value in die.groups()]


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise InputError(f"{path} has no {name} section")
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def tile_pins(path):
    """Die size and the x and y of each chain pin's centre, in database units from the die's corner."""
    text, units, (x0, y0, x1, y1) = read_def(path)
    pins = {}
    for statement in section(text, "PINS", path):
        name = re.match(r"- (\S+)", statement).group(1).replace("\\", "")
        if not (SOUTH_PIN.match(name) or NORTH_PIN.match(name)):
            continue
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not shape or not place or place.group(3) not in PIN_TURNS:
            raise InputError(f"{path}: cannot read the shape or place of pin {name}")
        turn = PIN_TURNS[place.group(3)]
        corners = [turn(int(shape.group(1)), int(shape.group(2))), turn(int(shape.group(3)), int(shape.group(4)))]
        x = int(place.group(1)) + (corners[0][0] + corners[1][0]) / 2 - x0
        y = int(place.group(2)) + (corners[0][1] + corners[1][1]) / 2 - y0
        pins[name] = (x, y)
    return units, (x1 - x0, y1 - y0), pins


def twin_of(name):
    name = re.sub(r"^(cmd|res)_in_", r"\1_out_", name)
    return name.replace("rst_in_n", "rst_out_n").replace("scan_in[", "scan_out[")


def check_tile(units, size, pins, lines):
    failures = []
    south = sorted(name for name in pins if SOUTH_PIN.match(name))
    north = {name for name in pins if NORTH_PIN.match(name)}
    pairs = [(name, twin_of(name)) for name in south]
    if not pairs:
        failures.append("the tile has no chain pins")
    for name, twin in pairs:
        if twin not in north:
            failures.append(f"{name} has no twin {twin}")
    for name in sorted(north - {twin for _, twin in pairs}):
        failures.append(f"{name} has no south twin")
    pairs = [(name, twin) for name, twin in pairs if twin in north]

    offsets = [abs(pins[twin][0] - pins[name][0]) for name, twin in pairs]
    for (name, twin), offset in zip(pairs, offsets):
        if offset:
            failures.append(f"{twin} is {offset / units:.3f} um off {name}")
        if pins[twin][1] <= pins[name][1]:
            failures.append(f"{twin} does not lie north of {name}")
    if pairs:
        xs = [pins[name][0] / units for name, _ in pairs]
        lines.append(f"tile outline      {size[0] / units:.3f} x {size[1] / units:.3f} um")
        lines.append(f"chain pin pairs   {len(pairs)}, from x {min(xs):.3f} to {max(xs):.3f} um")
        lines.append(f"largest offset    {max(offsets) / units:.3f} um between a north pin and its south twin")
    return failures, pairs


def place_point(x, y, origin, orient, size):
    """A point of the tile's own frame in the top, for the orientations that keep north and south edges."""
    width, height = size
    if orient == "N":
        return origin[0] + x, origin[1] + y
    if orient == "FN":
        return origin[0] + width - x, origin[1] + y
    if orient == "S":
        return origin[0] + width - x, origin[1] + height - y
    if orient == "FS":
        return origin[0] + x, origin[1] + height - y
    raise InputError(f"orientation {orient} turns the tile on its side")


def check_top(path, master, tile_units, size, pins, pairs, channel_limit, lines):
    text, units, _ = read_def(path)
    scale = units / tile_units
    tile_size = (size[0] * scale, size[1] * scale)
    tile_points = {name: (x * scale, y * scale) for name, (x, y) in pins.items()}
    columns = defaultdict(dict)
    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not match or match.group(2) != master:
            continue
        name = match.group(1)
        where = TILE_NAME.search(name)
        if not where:
            raise InputError(f"tile {name} has no column and row in its name")
        origin = (int(match.group(3)), int(match.group(4)))
        columns[int(where.group(1))][int(where.group(2))] = (name, origin, match.group(5))
    if not columns:
        raise InputError(f"{path} holds no placed {master}")

    failures = []
    lines += ["", f"stacked tiles     {path}",
              f"{'column':>6} {'row':>4}  {'instance':<16} {'orient':<6} {'x um':>9} {'y um':>9}"
              f" {'channel um':>11} {'offset um':>10}"]
    for column in sorted(columns):
        rows = columns[column]
        if sorted(rows) != list(range(len(rows))):
            failures.append(f"column {column} has rows {sorted(rows)}")
            continue
        for row in sorted(rows):
            name, origin, orient = rows[row]
            channel = offset = None
            if orient not in ("N", "FN"):
                failures.append(f"{name} is placed {orient}, so its chain pins do not face north")
            elif row + 1 in rows:
                above, above_origin, above_orient = rows[row + 1]
                channel = (above_origin[1] - origin[1] - tile_size[1]) / units
                if not 0 <= channel <= channel_limit:
                    failures.append(f"channel between {name} and {above} is {channel:.3f} um")
                offset = 0.0
                for south, north in pairs:
                    low = place_point(*tile_points[north], origin, orient, tile_size)
                    high = place_point(*tile_points[south], above_origin, above_orient, tile_size)
                    offset = max(offset, abs(high[0] - low[0]) / units)
                if offset:
                    failures.append(f"{above} pins are up to {offset:.3f} um off those of {name}")
            lines.append(f"{column:>6} {row:>4}  {name:<16} {orient:<6} {origin[0] / units:>9.3f} "
                         f"{origin[1] / units:>9.3f} {'-' if channel is None else f'{channel:.3f}':>11} "
                         f"{'-' if offset is None else f'{offset:.3f}':>10}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", help="placed or routed top, whose stacked tiles are checked too")
    parser.add_argument("--master", default="grind_tile")
    parser.add_argument("--channel-limit", type=float, default=10.0, help="largest channel between stacked tiles, um")
    parser.add_argument("--run", help="the run that writes the report, for its header line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = ["Pin offsets" + (f", {args.run}" if args.run else ""), "", f"tile              {args.tile_def}"]
    try:
        units, size, pins = tile_pins(args.tile_def)
        failures, pairs = check_tile(units, size, pins, lines)
        if args.top_def:
            failures += check_top(args.top_def, args.master, units, size, pins, pairs, args.channel_limit, lines)
        else:
            lines += ["", "stacked tiles     not checked, no top given"]
    except (OSError, ValueError, InputError) as error:
        failures = [str(error)]

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures[:40]]
    lines.append(f"pin offsets: {'fail' if failures else 'pass'}")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
