#!/usr/bin/env python3
"""Hold the spare cells of a level's layout to the spare settings of its flow."""
import argparse
import sys

import spare_rules
from check_floorplan import Floorplan, read_settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True, help="the placement stage's chains description")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--used", help="the spares that a metal change took, one name a line. An empty file "
                        "means none, and without the option no spare is taken.")
    args = parser.parse_args()

    used = None
    if args.used:
        try:
            with open(args.used) as handle:
                used = [line.strip() for line in handle if line.strip()]
        except OSError as error:
            print(f"FAIL cannot read the used list: {error}")
            print("spare check: 1 failures")
            return 1

    try:
        plan = Floorplan(args.def_path, args.lef)
        settings = read_settings(args.settings)
    except (OSError, AttributeError) as error:
        print(f"FAIL cannot read the layout or its settings: {error}")
        print("spare check: 1 failures")
        return 1
    failures, notes = spare_rules.check(plan, settings, args.chains, used)
    for note in notes:
        print(note)
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        print(f"spare check: {len(failures)} failures")
        return 1
    print("spare check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
