#!/usr/bin/env python3
"""Copies of the functional constraints with the core clock at another period."""
import argparse
import re
import sys
from pathlib import Path

CLOCK = re.compile(r"^create_clock -name clk -period (\d+(?:\.\d+)?) ")
BUDGET = re.compile(r"^(set_input_delay|set_output_delay|set_max_delay)\b(.*)$")
NUMBER = re.compile(r"(?<![\w.\[])(-?\d+(?:\.\d+)?)(?![\w.\]])")

# The tile's chain and scan budgets split one period between two tiles, so their
# -max values follow it. Hold budgets (-min) rest on the skew alone.
TILE_DERIVED = re.compile(r"-max (\d+(?:\.\d+)?) .*(data_inputs|data_outputs|scan_in|scan_out)")


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def rounded(value):
    return 5 * round(value / 5)


def derive(kind, old, committed, period):
    """A budget at the new period, to the nearest 5 ps."""
    if kind == "set_max_delay":
        return period

    # The scan output's lockup latch launches on the falling edge, and its latch and
    # buffer do not scale, so the budget moves by half the change of the period.
    if kind == "scan_out":
        return rounded(old + (period - committed) / 2)
    return rounded(old * period / committed)


def committed_period(path):
    periods = [CLOCK.match(line).group(1) for line in path.read_text().splitlines() if CLOCK.match(line)]
    if len(periods) != 1:
        fail(f"{path}: {len(periods)} core clock definitions, expected 1")
    return periods[0]


def rewrite(path, period, committed, derived):
    rows = []
    out = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if CLOCK.match(line):
            line = line.replace(f"-period {committed}", f"-period {period:g}")
            rows.append((path.name, number, "create_clock clk", committed, f"{period:g}", "derived"))
        match = BUDGET.match(line)
        if match:
            found = derived.search(line)
            if found:
                old = float(found.group(1))
                kind = match.group(1) if match.group(1) == "set_max_delay" else found.group(2)
                new = derive(kind, old, float(committed), period)
                line = line.replace(found.group(1), f"{new:g}", 1)
                rows.append((path.name, number, line, f"{old:g}", f"{new:g}", "derived"))
            else:
                values = NUMBER.findall(match.group(2))
                rows.append((path.name, number, line, " ".join(values), " ".join(values), "kept"))
        out.append(line)
    return "\n".join(out) + "\n", rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, required=True, help="core clock period in ps")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--root", type=Path, default=Path("."))
    args = parser.parse_args()

    sources = [args.root / "constraints" / name for name in ("grind_tile.func.sdc", "madrone_fri.func.sdc")]
    for source in sources:
        if not source.exists():
            fail(f"{source} not found")
    committed = {committed_period(source) for source in sources}
    if len(committed) != 1:
        fail(f"the two files define the core clock at {' and '.join(sorted(committed))} ps")
    committed = committed.pop()

    # One-period bounds into the core clock's domain.
    top_derived = re.compile(rf"^set_max_delay ({re.escape(committed)}) ")

    copies = {}
    table = []
    for source, derived, expected in zip(sources, (TILE_DERIVED, top_derived), (4, 2)):
        text, rows = rewrite(source, args.period, committed, derived)
        count = sum(1 for row in rows if row[5] == "derived" and not row[2].startswith("create_clock"))
        if count != expected:
            fail(f"{source}: {count} budgets derived from the {committed} ps period, expected {expected}")
        copies[source.name] = text
        table.extend(rows)

    for file, number, line, old, new, state in table:
        print(f"{file}:{number}\t{state}\t{old}\t{new}\t{line}")

    # CHAIN RULE
    # input + output >= period - setup uncertainty + channel + tile-to-tile skew
    need = args.period - 27 + 2 + 30
    tile = {row[2]: float(row[4]) for row in table if row[0] == "grind_tile.func.sdc" and row[5] == "derived"}
    short = []
    for first, second in (("data_inputs", "data_outputs"), ("scan_in", "scan_out")):
        inputs = [value for line, value in tile.items() if "-max" in line and first in line]
        outputs = [value for line, value in tile.items() if "-max" in line and second in line]
        if len(inputs) != 1 or len(outputs) != 1:
            fail(f"chain pair {first}/{second} not found once")
        total = inputs[0] + outputs[0]
        state = "met" if total >= need else "MISSED"
        print(f"chain rule {first} + {second}: {inputs[0]:g} + {outputs[0]:g} = {total:g} ps, "
              f"{need:g} ps needed, {state}")
        if total < need:
            short.append(f"{first} + {second} short by {need - total:g} ps")
    if short:
        fail(f"the derived budgets miss the chain rule at {args.period:g} ps ({', '.join(short)}), "
             f"so no copy was written")

    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in copies.items():
        (args.out / name).write_text(text)
    print(f"copies at {args.period:g} ps (committed {committed} ps) in {args.out}")


if __name__ == "__main__":
    main()
