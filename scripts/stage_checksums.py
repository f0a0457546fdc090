#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

STAGES = ["synth", "floorplan", "scan", "place", "cts", "route", "eco", "final"]
STAGE_NAMES = {
    "synth": "synthesis",
    "floorplan": "floorplan",
    "scan": "scan",
    "place": "placement",
    "cts": "clock tree",
    "route": "route",
    "eco": "ECO",
    "final": "final",
    "metal": "metal",
}


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stage_rows(build, level, stages=STAGES, design=None):
    design = design or level
    rows = []
    for stage in stages:
        folder = build / level / stage
        if stage == "synth":
            files = [folder / f"{design}.v", None]
        else:
            files = [folder / f"{design}.odb", folder / f"{design}.def"]
        sums = []
        for path in files:
            if path is None:
                sums.append("")
            elif path.is_file():
                sums.append(md5(path))
            else:
                sums.append(f"missing {path}")
        rows.append([level, STAGE_NAMES[stage], *sums])
    return rows


def table(header, rows):
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="md5 of every stage's database at each level")
    parser.add_argument("build", type=Path, help="build folder that holds one folder a level")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--metal", nargs=2, action="append", default=[], metavar=("FOLDER", "DESIGN"),
                        help="a metal-only change of DESIGN whose final stage alone is listed, as its metal stage")
    args = parser.parse_args()

    rows = []
    for level in args.levels:
        rows.extend(stage_rows(args.build, level))
    for level, design in args.metal:
        for row in stage_rows(args.build, level, ["final"], design):
            rows.append([row[0], STAGE_NAMES["metal"], *row[2:]])
    header = ["level", "stage", "database md5 (netlist at synthesis)", "DEF md5"]
    print(table(header, rows))

    # A release note with a row left out would read as complete, so any missing file fails.
    missing = [text for row in rows for text in row if text.startswith("missing ")]
    for text in missing:
        print(text, file=sys.stderr)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
