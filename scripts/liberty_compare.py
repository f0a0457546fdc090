#!/usr/bin/env python3
import argparse
import re
import sys
from bisect import bisect_right

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;\s*$")
TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def read_liberty(path):
    """{template: (index_1, index_2)} and {(pin, arc..., table): (template, values)}."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    templates = {}
    arcs = {}
    stack = []
    for line in text.splitlines():
        if not line.strip():
            continue
        group = GROUP.match(line)
        if group:
            stack.append({"kind": group.group(1), "name": group.group(2).strip('"'), "attributes": {}})
            continue
        if line.strip() == "}":
            if not stack:
                sys.exit(f"{path}: unbalanced braces")
            done = stack.pop()
            if done["kind"] == "lu_table_template":
                attributes = done["attributes"]
                templates[done["name"]] = (numbers(attributes.get("index_1", "")), numbers(attributes.get("index_2", "")))
            elif done["kind"] in TABLES:
                timing = stack[-1]
                pin = next(entry["name"] for entry in reversed(stack) if entry["kind"] in ("pin", "bus"))
                key = (pin,) + tuple(timing["attributes"].get(name, "") for name in ARC_KEYS) + (done["kind"],)
                if key in arcs:
                    sys.exit(f"{path}: {key} given twice")
                arcs[key] = (done["name"], numbers(done["attributes"]["values"]))
            continue
        if not stack:
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute:
            stack[-1]["attributes"][attribute.group(1)] = attribute.group(2)
            continue
        complex_attribute = re.match(r"^\s*(index_1|index_2|values)\s*\((.*)\)\s*;\s*$", line)
        if complex_attribute:
            stack[-1]["attributes"][complex_attribute.group(1)] = complex_attribute.group(2)
    if stack:
        sys.exit(f"{path}: {len(stack)} groups left open")
    return templates, arcs


def grid(templates, entry):
    name, values = entry
    first, second = templates.get(name, ([], []))
    if name == "scalar":
        return [0.0], [0.0], [values]
    if not second:
        second = [0.0]
        rows = [[value] for value in values]
    else:
        rows = [values[k * len(second):(k + 1) * len(second)] for k in range(len(first))]
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        sys.exit(f"table of template {name} does not match its indices")
    return first, second, rows


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    k = min(max(bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return k, k + 1, (value - axis[k]) / (axis[k + 1] - axis[k])


def evaluate(table, x, y):
    first, second, rows = table
    i0, i1, fx = interpolate(first, x)
    j0, j1, fy = interpolate(second, y)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fy
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fy
    return low + (high - low) * fx


def compare(old_path, new_path):
    old_templates, old_arcs = read_liberty(old_path)
    new_templates, new_arcs = read_liberty(new_path)
    only_old = sorted(set(old_arcs) - set(new_arcs))
    only_new = sorted(set(new_arcs) - set(old_arcs))
    largest = []
    for key in sorted(set(old_arcs) & set(new_arcs)):
        old = grid(old_templates, old_arcs[key])
        new = grid(new_templates, new_arcs[key])
        # Points of the old table that lie inside the new table's range.
        worst = 0.0
        for i, x in enumerate(old[0]):
            for j, y in enumerate(old[1]):
                if not (new[0][0] <= x <= new[0][-1] and new[1][0] <= y <= new[1][-1]):
                    continue
                worst = max(worst, abs(evaluate(new, x, y) - old[2][i][j]))
        largest.append((worst, key))
    largest.sort(reverse=True)
    return only_old, only_new, largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()
    only_old, only_new, largest = compare(args.old, args.new)
    print(f"{len(largest)} tables in both, {len(only_old)} only in {args.old}, {len(only_new)} only in {args.new}")
    for key in only_old[:args.show]:
        print("only old:", " ".join(key))
    for key in only_new[:args.show]:
        print("only new:", " ".join(key))
    for worst, key in largest[:args.show]:
        print(f"{worst:8.2f}  {' '.join(part for part in key if part)}")
    for kind in sorted(TABLES):
        found = [(worst, key) for worst, key in largest if key[-1] == kind]
        if found:
            worst, key = found[0]
            print(f"largest {kind}: {worst:.2f} ({' '.join(part for part in key[:-1] if part)}), {len(found)} tables")
    if only_old or only_new:
        print("FAIL: the two views do not hold the same arcs")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
