#!/usr/bin/env python3
"""Utilization, hold-buffer area and Vt mix of a placed or routed DEF."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Hold repair (repair_timing -hold) names each buffer or delay cell that it inserts
# "hold" followed by a number, and the flow gives no other instance such a name.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


class InputError(Exception):
    pass


def read_lef(paths):
    """Area, class and site size of every macro and site in the LEF files."""
    masters = {}
    sites = {}
    for path in paths:
        macro = site = None
        area = kind = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, area, kind = words[1], None, "CORE"
                elif words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif words[0] == "SIZE" and site:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif macro and words[0] == "CLASS":
                    kind = " ".join(words[1:3])
                elif macro and words[0] == "SIZE":
                    area = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    if area is None:
                        raise InputError(f"{path}: macro {macro} has no SIZE")
                    masters[macro] = (area, kind)
                    macro = None
    return masters, sites


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise InputError(f"{path} has no UNITS line")
    rows = re.findall(r"^ROW \S+ (\S+) \S+ \S+ \S+ DO (\d+) BY (\d+)", text, re.M)
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise InputError(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*- (\S+) (\S+)", match.group(2), re.M)
    if len(components) != int(match.group(1)):
        raise InputError(f"{path}: read {len(components)} of {match.group(1)} components")
    return rows, [(name.replace("\\", ""), master) for name, master in components]


def flavour(master):
    suffix = master.rsplit("_", 1)[-1]
    return FLAVOURS.get(suffix, "other")


def measure(rows, components, masters, sites):
    unknown = sorted({master for _, master in components if master not in masters})
    if unknown:
        raise InputError(f"no LEF for {', '.join(unknown[:5])}")
    missing_sites = sorted({site for site, _, _ in rows if site not in sites})
    if missing_sites or not rows:
        raise InputError(f"no rows, or no LEF size for the sites {missing_sites}")

    core = sum(int(across) * int(up) * sites[site][0] * sites[site][1] for site, across, up in rows)
    figures = Counter()
    flavours = Counter()
    hold_masters = Counter()
    for name, master in components:
        area, kind = masters[master]
        if kind == "BLOCK":
            figures["macro_area"] += area
        elif kind == "CORE SPACER":
            continue
        elif kind == "CORE WELLTAP":
            figures["tap_area"] += area
        else:
            figures["cells"] += 1
            figures["cell_area"] += area
            flavours[flavour(master)] += 1
            if HOLD_NAME.search(name):
                figures["hold_area"] += area
                hold_masters[master] += 1
    if figures["cells"] == 0:
        raise InputError("no standard cells")
    figures["core_area"] = core
    figures["utilization"] = (figures["cell_area"] + figures["tap_area"]) / core
    figures["hold_share"] = figures["hold_area"] / figures["cell_area"]
    figures["slvt_share"] = flavours["SLVT"] / figures["cells"]
    return figures, flavours, hold_masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold-limit", type=float, help="largest hold-buffer share of the cell area")
    parser.add_argument("--slvt-limit", type=float, default=0.25, help="largest SLVT share of the cells")
    parser.add_argument("--report", help="also write the lines to this file")
    args = parser.parse_args()

    try:
        masters, sites = read_lef(args.lef)
        rows, components = read_def(args.def_path)
        figures, flavours, hold_masters = measure(rows, components, masters, sites)
    except (OSError, ValueError, IndexError, InputError) as error:
        print(f"cell check: {error}")
        return 1

    lines = [
        f"design           {args.def_path}",
        f"core area        {figures['core_area']:.1f} um2 in rows",
        f"cell area        {figures['cell_area']:.1f} um2 in {figures['cells']} cells, taps "
        f"{figures['tap_area']:.1f} um2, macros {figures['macro_area']:.1f} um2",
        f"utilization      {figures['utilization']:.3f} (cells and taps over the rows)",
        f"hold buffers     {sum(hold_masters.values())} cells, {figures['hold_area']:.1f} um2, "
        f"{100 * figures['hold_share']:.2f}% of the cell area",
        "flavours         " + ", ".join(f"{name} {count}" for name, count in flavours.most_common()),
        f"SLVT share       {100 * figures['slvt_share']:.2f}% of the cells",
    ]
    if hold_masters:
        lines.append("hold masters     " + ", ".join(f"{name} {count}" for name, count in hold_masters.most_common()))

    failures = []
    if args.hold_limit is not None and figures["hold_share"] >= args.hold_limit:
        failures.append(f"hold buffers are {100 * figures['hold_share']:.2f}% of the cell area, "
                        f"limit under {100 * args.hold_limit:.0f}%")
    if figures["slvt_share"] > args.slvt_limit:
        failures.append(f"SLVT cells are {100 * figures['slvt_share']:.2f}% of the cells, "
                        f"limit {100 * args.slvt_limit:.0f}%")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"cell check: {'fail' if failures else 'pass'}")

    print("\n".join(lines))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
