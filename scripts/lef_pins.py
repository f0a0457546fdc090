#!/usr/bin/env python3
"""Write a level's pin table from its released abstract, and compare a later abstract with it."""
import argparse
import hashlib
import re
import subprocess
import sys
from collections import namedtuple
from pathlib import Path

Source = namedtuple("Source", "commit md5 title label views_target")

# Each table comes from the abstract of one commit alone. The top's is the last commit that
# builds the abort change on the released layout, and its abstract equals the released
# top's. The tile's is release 1.2, and its table also records how it was written.
SOURCES = {
    "madrone_fri": Source("c2e3de68cf06189cf20b8c2b84c0c6efbb1489ab", "59ca69ea32d6a8ceee22a0915eade9d2",
                          "# Pins of the top's hand-off abstract, written by scripts/lef_pins.py table. Do not edit.",
                          "the released abstract's", None),
    "grind_tile": Source("1561a50d5b9775bc4a45cbe510162a32b9e4509a", "ff88ee10dc6aa817e163af2648e844f1",
                         "# Pins of the tile's abstract of release 1.2, written by scripts/lef_pins.py table. Do not edit.",
                         "release 1.2's", "tile-views"),
}


class InputError(Exception):
    pass


def read_lef(text, path):
    """The macro's size and, for each pin, its direction, use and sorted (layer, rectangle) shapes."""
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise InputError(f"{path} has no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise InputError(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        name, pin_text = match.groups()
        direction = re.search(r"DIRECTION (\S+) ;", pin_text)
        use = re.search(r"USE (\S+) ;", pin_text)
        if not direction or not use:
            raise InputError(f"{path}: pin {name} has no DIRECTION or USE")
        shapes = []
        layer = None
        for line in pin_text.splitlines():
            words = line.split()
            if not words or words[0] in ("DIRECTION", "USE", "PORT", "END"):
                continue
            if words[0] == "LAYER" and len(words) == 3:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 6 and layer:
                shapes.append((layer, tuple(words[1:5])))
            else:
                raise InputError(f"{path}: pin {name}: cannot read '{line.strip()}'")
        if not shapes:
            raise InputError(f"{path}: pin {name} has no shape")
        pins[name] = (direction.group(1), use.group(1), sorted(shapes))
    if not pins:
        raise InputError(f"{path} has no PIN")
    return macro.group(1), (size.group(1), size.group(2)), pins


def table_lines(macro, size, pins, source, command=()):
    lines = [source.title] + [f"# {line}" for line in command]
    lines += [f"# source commit {source.commit}", f"# source LEF md5 {source.md5}",
              f"macro {macro}", f"size {size[0]} {size[1]}"]
    for name in sorted(pins):
        direction, use, shapes = pins[name]
        for layer, rect in shapes:
            lines.append(f"pin {name} {direction} {use} {layer} {' '.join(rect)}")
    return lines


def read_table(path):
    header = {}
    macro = size = None
    pins = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if line.startswith("# source commit "):
            header["commit"] = words[3]
        elif line.startswith("# source LEF md5 "):
            header["md5"] = words[4]
        elif line.startswith("#"):
            continue
        elif words[:1] == ["macro"] and len(words) == 2:
            macro = words[1]
        elif words[:1] == ["size"] and len(words) == 3:
            size = (words[1], words[2])
        elif words[:1] == ["pin"] and len(words) == 9:
            direction, use, shapes = pins.setdefault(words[1], (words[2], words[3], []))
            if (direction, use) != (words[2], words[3]):
                raise InputError(f"{path}:{number}: pin {words[1]} changes its direction or use")
            shapes.append((words[4], tuple(words[5:9])))
        else:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
    if set(header) != {"commit", "md5"} or macro is None or size is None or not pins:
        raise InputError(f"{path} lacks its source lines, macro, size or pins")
    return header, macro, size, {name: (d, u, sorted(s)) for name, (d, u, s) in pins.items()}


def compare(table_path, lef_path, level="madrone_fri"):
    """FAIL lines for every difference between the table and the abstract, none if they agree."""
    source = SOURCES[level]
    header, macro, size, pins = read_table(table_path)
    failures = []
    if header != {"commit": source.commit, "md5": source.md5}:
        failures.append(f"table source {header['commit']} {header['md5']} is not {source.label} "
                        f"abstract ({source.commit} {source.md5})")
    lef_macro, lef_size, lef_pins = read_lef(Path(lef_path).read_text(), lef_path)
    if lef_macro != macro:
        failures.append(f"macro {lef_macro}, table has {macro}")
    if lef_size != size:
        failures.append(f"outline {lef_size[0]} x {lef_size[1]}, table has {size[0]} x {size[1]}")
    for name in sorted(set(pins) - set(lef_pins)):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(lef_pins) - set(pins)):
        failures.append(f"pin {name} is not in the table")
    for name in sorted(set(pins) & set(lef_pins)):
        if lef_pins[name] != pins[name]:
            failures.append(f"pin {name}: {describe(lef_pins[name])}, table has {describe(pins[name])}")
    return failures, len(pins)


def describe(pin):
    direction, use, shapes = pin
    return f"{direction} {use} " + ", ".join(f"{layer} {' '.join(rect)}" for layer, rect in shapes)


def write_table(lef_path, out_path, level="madrone_fri", checkout="."):
    """The checkout is the clean one of the source commit that built the abstract."""
    source = SOURCES[level]
    data = Path(lef_path).read_bytes()
    md5 = hashlib.md5(data).hexdigest()
    if md5 != source.md5:
        raise InputError(f"{lef_path} has md5 {md5}, not the source abstract's {source.md5}")
    git = ["git", "-C", str(checkout)]
    head = subprocess.run(git + ["rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(git + ["status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    if head != source.commit or changed:
        raise InputError(f"the table is written at a clean checkout of {source.commit}; this is {head}"
                         + (" with changes" if changed else ""))
    macro, size, pins = read_lef(data.decode(), lef_path)
    command = ()
    if source.views_target:
        command = (f"command python3 scripts/lef_pins.py table --level {level} --checkout {checkout} "
                   f"--lef {lef_path} --out {out_path}",
                   f"run in a checkout of this repository, with {checkout} a clean clone of the source commit "
                   f"in which make {source.views_target} built the LEF")
    Path(out_path).write_text("\n".join(table_lines(macro, size, pins, source, command)) + "\n")
    print(f"{out_path}: {len(pins)} pins of {macro} from {lef_path} ({md5}, commit {head})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table")
    table.add_argument("--level", choices=sorted(SOURCES), default="madrone_fri")
    table.add_argument("--checkout", default=".")
    table.add_argument("--lef", required=True)
    table.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--level", choices=sorted(SOURCES), default="madrone_fri")
    check.add_argument("--table", required=True)
    check.add_argument("--lef", required=True)
    check.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "table":
            write_table(args.lef, args.out, args.level, args.checkout)
            return 0
        failures, count = compare(args.table, args.lef, args.level)
    except (InputError, OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    verdict = "FAIL" if failures else "PASS"
    lines = [f"Pins of {args.lef} against {args.table}: {count} pins in the table"]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"{verdict}: {len(failures)} differences")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
