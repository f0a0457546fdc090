#!/usr/bin/env python3
"""Judge the tables of the flat timing runs: clock skew across levels, or slack between levels."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = re.compile(r"^# corner (\S+),")
CHECK_NAMES = {"max": "setup", "min": "hold"}


class InputError(Exception):
    pass


def read_table(path, columns):
    """The corner named in the header and the rows, each split into `columns` fields."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = HEADER.match(lines[0]) if lines else None
    if not header:
        raise InputError(f"{path} has no corner header")
    if lines[-1] != "# end":
        raise InputError(f"{path} ends early, its run did not finish")
    rows = []
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        if len(fields) != columns:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        rows.append(fields)
    if not rows:
        raise InputError(f"{path} holds no rows")
    return header.group(1), rows


def skew(args):
    lines = ["Clock skew across levels", ""]
    failures = []
    for path in args.tables:
        corner, rows = read_table(path, 3)
        arrivals = defaultdict(list)
        macros = []
        for level, pin, arrival in rows:
            if level == "macro":
                macros.append((pin, float(arrival)))
            else:
                arrivals[level].append(float(arrival))
        if not arrivals:
            raise InputError(f"{path} holds no flops")
        lines += [f"corner {corner} ({path})",
                  f"  {'level':<16} {'flops':>6} {'earliest ps':>12} {'latest ps':>10} {'mean ps':>8}"]
        for level in sorted(arrivals):
            values = arrivals[level]
            lines.append(f"  {level:<16} {len(values):>6} {min(values):>12.1f} {max(values):>10.1f} "
                         f"{sum(values) / len(values):>8.1f}")
        every = [value for values in arrivals.values() for value in values]
        spread = max(every) - min(every)
        lines.append(f"  skew over all levels {spread:.1f} ps, limit under {args.limit:.0f} ps")
        if macros:
            top = arrivals.get("top", every)
            mean = sum(top) / len(top)
            lines.append(f"  macro clock pins, led on purpose and not counted above "
                         f"(ahead of the top's mean flop arrival of {mean:.1f} ps):")
            for pin, arrival in sorted(macros):
                lines.append(f"    {pin:<40} {arrival:>8.1f} ps, {mean - arrival:>5.1f} ps ahead")
        tiles = [sum(values) / len(values) for level, values in arrivals.items() if level != "top"]
        if len(tiles) > 1:
            lines.append(f"  spread of the tiles' mean arrivals {max(tiles) - min(tiles):.1f} ps, "
                         f"aim {args.aim:.0f} ps")
        if spread >= args.limit:
            failures.append(f"skew at {corner} is {spread:.1f} ps")
        lines.append("")
    return lines, failures


def paths(args):
    lines = []
    failures = []
    by_kind = defaultdict(list)
    seen = defaultdict(int)
    for path in args.tables:
        corner, rows = read_table(path, 7)
        for kind, check, source, target, slack, start, end in rows:
            if check not in CHECK_NAMES:
                raise InputError(f"{path}: unknown check {check}")
            by_kind[kind].append((float(slack), corner, CHECK_NAMES[check], source, target, start, end))
            seen[(corner, check, kind)] += 1
    for expected in args.expect:
        corner, check = expected.split(":")
        for kind in ("tile_to_tile", "top_to_tile"):
            if seen[(corner, check, kind)] == 0:
                failures.append(f"no {kind} paths for {CHECK_NAMES.get(check, check)} at {corner}")

    def write(report, kinds, title):
        text = [title, ""]
        for kind in kinds:
            entries = sorted(by_kind[kind])
            groups = defaultdict(list)
            for entry in entries:
                groups[(entry[1], entry[2])].append(entry[0])
            text.append(f"{kind.replace('_', ' ')}: {len(entries)} path ends")
            for (corner, check), slacks in sorted(groups.items()):
                negative = sum(1 for slack in slacks if slack < 0)
                text.append(f"  {check} at {corner}: worst slack {min(slacks):.1f} ps, {negative} negative")
                if negative:
                    failures.append(f"{negative} {kind} {check} paths fail at {corner}, worst {min(slacks):.1f} ps")
            text += ["", f"  {'slack ps':>9}  {'corner':<6} {'check':<5} {'from':<14} {'to':<14} startpoint -> endpoint"]
            for slack, corner, check, source, target, start, end in entries:
                text.append(f"  {slack:>9.1f}  {corner:<6} {check:<5} {source:<14} {target:<14} {start} -> {end}")
            text.append("")
        Path(report).parent.mkdir(parents=True, exist_ok=True)
        Path(report).write_text("\n".join(text) + "\n")
        lines.extend(line for line in text if not line.startswith("  ") or "worst slack" in line)

    run = f", {args.run}" if args.run else ""
    write(args.tile_report, ["tile_to_tile"], "Flat timing between tiles" + run)
    write(args.report, ["top_to_tile", "tile_to_top"], "Flat timing between the top and the tiles" + run)
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    skew_parser = commands.add_parser("skew")
    skew_parser.add_argument("--tables", nargs="+", required=True)
    skew_parser.add_argument("--limit", type=float, default=100.0, help="ps")
    skew_parser.add_argument("--aim", type=float, default=30.0, help="ps, between tiles")
    skew_parser.add_argument("--report", required=True)
    paths_parser = commands.add_parser("paths")
    paths_parser.add_argument("--tables", nargs="+", required=True)
    paths_parser.add_argument("--expect", nargs="+", required=True, help="CORNER:max or CORNER:min")
    paths_parser.add_argument("--run", help="the run that writes the reports, for their header lines")
    paths_parser.add_argument("--tile-report", required=True)
    paths_parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        lines, failures = skew(args) if args.command == "skew" else paths(args)
    except (OSError, ValueError, InputError) as error:
        print(f"flat {args.command}: {error}")
        return 1

    if args.command == "skew":
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"flat {args.command}: {'fail' if failures else 'pass'}")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
