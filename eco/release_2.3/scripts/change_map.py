"""Draw a metal-only change from its DEF as a PNG: the wires of the nets that it routed
again and the spares that it took, over the level's macros and registers."""

import argparse
import re
import sys

from spare_map import lef_sizes, read_def, write_png

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_wires(path, names):
    """Segments of the named nets, in um, as (x0, y0, x1, y1)."""
    units = 1000
    wires = {name: [] for name in names}
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif re.match(r"^(SPECIAL)?NETS ", line):
                inside = line.startswith("NETS")
            elif line.startswith("END NETS"):
                break
            elif inside:
                found = re.match(r"^\s*- (\S+)", line)
                if found:
                    name = found.group(1).replace("\\", "")
                    current = name if name in wires else None
                    continue
                if current is None:
                    continue
                if "ROUTED" in line or line.lstrip().startswith("NEW"):
                    points = []
                    last = (None, None)
                    for x, y in POINT.findall(line):
                        point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                        points.append(point)
                        last = point
                    for first, second in zip(points, points[1:]):
                        wires[current].append((first[0] / units, first[1] / units, second[0] / units, second[1] / units))
    missing = [name for name, segments in wires.items() if not segments]
    return wires, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", required=True, help="file of the nets routed again, one a line")
    parser.add_argument("--used", required=True, help="file of the spares taken, one a line")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = [line.strip() for line in open(args.nets) if line.strip()]
    used = {line.strip() for line in open(args.used) if line.strip()}
    die, cells = read_def(args.def_path, lef_sizes(args.lef))
    wires, missing = read_wires(args.def_path, nets)
    if missing:
        print(f"change map: no wires for {', '.join(missing)}", file=sys.stderr)
        return 1
    width, height = int(die[0] * args.scale) + 1, int(die[1] * args.scale) + 1
    pixels = bytearray([16, 16, 24] * width * height)

    def paint(x0, y0, x1, y1, colour):
        for py in range(max(0, int(y0 * args.scale)), min(height, int(y1 * args.scale) + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, int(x0 * args.scale)), min(width, int(x1 * args.scale) + 1)):
                pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(colour)

    found = set()
    for name, master, x, y, w, h in cells:
        if w > 5 and h > 5:
            paint(x, y, x + w, y + h, (70, 70, 110))
    for name, master, x, y, w, h in cells:
        if re.match(r"(SDFH|DFF)", master) and not name.startswith("spare_"):
            paint(x, y, x + w, y + h, (110, 110, 110))
        elif name.startswith("spare_"):
            paint(x, y, x + w, y + h, (60, 160, 230))
    for segments in wires.values():
        for x0, y0, x1, y1 in segments:
            paint(min(x0, x1) - 0.4, min(y0, y1) - 0.4, max(x0, x1) + 0.4, max(y0, y1) + 0.4, (250, 210, 40))
    for name, master, x, y, w, h in cells:
        if name in used:
            paint(x - 1.5, y - 1.5, x + w + 1.5, y + h + 1.5, (230, 60, 60))
            found.add(name)
    if found != used:
        print(f"change map: spares not in the DEF: {', '.join(sorted(used - found))}", file=sys.stderr)
        return 1
    write_png(args.out, pixels, width, height)
    print(f"{len(nets)} nets and {len(used)} spares drawn in {args.out} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
