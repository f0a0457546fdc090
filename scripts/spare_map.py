"""Draw a level's registers, macros and spare clusters from its DEF as a PNG."""

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)")
MACRO_SIZE = re.compile(r"^MACRO (\S+)")
SIZE = re.compile(r"^\s*SIZE ([\d.]+) BY ([\d.]+)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                found = MACRO_SIZE.match(line)
                if found:
                    macro = found.group(1)
                found = SIZE.match(line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path, sizes):
    units, die, cells = 1000, None, []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    width, height = sizes.get(master, (0.0, 0.0))
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    cells.append((name, master, int(x) / units, int(y) / units, width, height))
    if die is None:
        raise ValueError(f"{path} has no DIEAREA")
    return die, cells


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def canvas(die, scale):
    """A blank picture of the die and the routine that fills a box of it in um."""
    width, height = int(die[0] * scale) + 1, int(die[1] * scale) + 1
    pixels = bytearray([16, 16, 24] * width * height)

    def paint(x0, y0, x1, y1, colour):
        for py in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                pixels[(row + px) * 3:(row + px) * 3 + 3] = bytes(colour)

    return pixels, width, height, paint


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um, drawn as a diamond round each cluster")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, cells = read_def(args.def_path, lef_sizes(args.lef))
    pixels, width, height, paint = canvas(die, args.scale)

    clusters = defaultdict(list)
    for name, master, x, y, w, h in cells:
        found = re.match(r"spare_(\d+)_", name)
        if found:
            clusters[int(found.group(1))].append((x + w / 2, y + h / 2))
        elif w > 5 and h > 5:
            paint(x, y, x + w, y + h, (70, 70, 110))
    for name, master, x, y, w, h in cells:
        if re.match(r"(SDFH|DFF)", master) and not name.startswith("spare_"):
            paint(x, y, x + w, y + h, (150, 150, 150))
    for members in clusters.values():
        cx = sum(p[0] for p in members) / len(members)
        cy = sum(p[1] for p in members) / len(members)
        steps = int(4 * args.reach * args.scale)
        for step in range(steps):
            t = step / steps * 4
            side, part = int(t), t - int(t)
            corners = [(args.reach, 0), (0, args.reach), (-args.reach, 0), (0, -args.reach), (args.reach, 0)]
            (ax, ay), (bx, by) = corners[side], corners[side + 1]
            px, py = cx + ax + (bx - ax) * part, cy + ay + (by - ay) * part
            paint(px, py, px, py, (60, 160, 230))
        paint(cx - 2, cy - 2, cx + 2, cy + 2, (230, 60, 60))
    write_png(args.out, pixels, width, height)
    print(f"{len(clusters)} clusters drawn in {args.out} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
