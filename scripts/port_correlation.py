#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

CHECKS = {
    "max": ("SS", "slow", ("setup", "output setup")),
    "min": ("FF", "fast", ("hold", "output hold")),
}


def signoff_paths(run, side, count):
    corner_dir, corner, kinds = CHECKS[side]
    table = Path(run) / "timing" / "func" / corner_dir / "sta.tsv"
    if not table.exists():
        sys.exit(f"no sign-off timing table at {table}")
    paths = []
    with open(table) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if len(row) < 7 or row[0] != "slack" or row[1] != side or row[2] not in kinds:
                continue
            endpoint, startpoint = row[5], row[6]
            if row[3] == "1" or "/" not in startpoint:
                paths.append((float(row[4]) * 1000.0, corner, endpoint, startpoint))
    if len(paths) < count:
        sys.exit(f"{table}: {len(paths)} port paths, {count} asked for")
    paths.sort(key=lambda path: (path[0], path[2]))
    return paths[:count]


def select(args):
    with open(args.out, "w") as handle:
        for side in ("min", "max"):
            for slack, corner, endpoint, startpoint in signoff_paths(args.run, side, args.count):
                handle.write(f"{side}\t{corner}\t{endpoint}\t{startpoint}\n")


def read_flow(path):
    slacks = {}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if len(row) != 5:
                sys.exit(f"{path}: unreadable line {row}")
            slacks[(row[0], row[2], row[3])] = float(row[4])
    return slacks


def table(args):
    methods = [item.split("=", 1) for item in args.flow]
    flows = [(name, read_flow(path)) for name, path in methods]
    lines = [args.title, ""]
    worst = {}
    for side, title in (("min", "Hold at FF"), ("max", "Setup at SS")):
        lines += [title, "", "| endpoint | startpoint | sign-off ps | " +
                  " | ".join(f"{name} ps | {name} - sign-off" for name, _ in flows) + " |",
                  "|---|---|---:|" + "---:|---:|" * len(flows)]
        for slack, corner, endpoint, startpoint in signoff_paths(args.run, side, args.count):
            cells = [endpoint, startpoint, f"{slack:.1f}"]
            for name, slacks in flows:
                key = (side, endpoint, startpoint)
                if key not in slacks:
                    sys.exit(f"{name}: no flow slack for {side} {endpoint} from {startpoint}")
                difference = slacks[key] - slack
                worst[(name, side)] = max(worst.get((name, side), 0.0), abs(difference))
                cells += [f"{slacks[key]:.1f}", f"{difference:+.1f}"]
            lines.append("| " + " | ".join(cells) + " |")
        lines.append("")
    for (name, side), value in sorted(worst.items()):
        lines.append(f"largest difference, {name}, {'hold at FF' if side == 'min' else 'setup at SS'}: {value:.2f} ps")
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    paths = commands.add_parser("paths")
    paths.add_argument("run")
    paths.add_argument("--count", type=int, default=20)
    paths.add_argument("--out", required=True)
    report = commands.add_parser("table")
    report.add_argument("run")
    report.add_argument("--flow", action="append", required=True, help="NAME=slacks.tsv")
    report.add_argument("--count", type=int, default=20)
    report.add_argument("--title", required=True)
    report.add_argument("--out", required=True)
    args = parser.parse_args()
    select(args) if args.command == "paths" else table(args)


if __name__ == "__main__":
    main()
