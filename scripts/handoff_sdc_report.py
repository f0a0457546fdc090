#!/usr/bin/env python3
"""Judge the timing sessions on the hand-off constraints against the sign-off runs."""
import argparse
import json
import re
import sys
from pathlib import Path

TABLE_NAME = re.compile(r"^(\w+)\.(\w+)\.(SS|FF)\.txt$")
REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")
# Sign-off judges setup at the slow corner and hold at the fast one.
JUDGED = {"SS": "setup", "FF": "hold"}


class InputError(Exception):
    pass


def read_table(path):
    """Slacks in ps and reference arrivals of one session, after checking that its log is clean."""
    log = path.with_suffix(".log")
    messages = [line for line in log.read_text().splitlines() if re.match(r"^(Warning|Error)\b", line)]
    if messages:
        raise InputError(f"{log}: {messages[0]}" + (f" (and {len(messages) - 1} more)" if len(messages) > 1 else ""))
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "# end":
        raise InputError(f"{path} ends early, its session did not finish")
    slacks = {}
    references = set()
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if words[:1] == ["corner"] and len(words) == 2:
            continue
        if words[:1] in (["setup"], ["hold"]) and len(words) == 2:
            slacks[words[0]] = float(words[1])
        elif words[:1] == ["reference"] and len(words) == 5:
            references.add((words[1], words[2]))
        else:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
    return slacks, references


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", nargs="+", required=True, help="LEVEL.MODE.CORNER.txt, each beside its .log")
    parser.add_argument("--sdc-dir", required=True, help="folder of LEVEL/LEVEL.MODE.sdc")
    parser.add_argument("--signoff", required=True, help="folder of LEVEL/report.json")
    parser.add_argument("--level-run", nargs="*", default=[], metavar="LEVEL:RUN",
                        help="read LEVEL's figures from RUN/report.json instead")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--run", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = [f"Hand-off constraints against sign-off, {args.run}", "",
             f"{'level':<12} {'mode':<6} {'check':<6} {'corner':<6} {'session ps':>11} {'sign-off ps':>12} {'difference':>11}"]
    failures = []
    if any(":" not in pair for pair in args.level_run):
        parser.error("--level-run takes LEVEL:RUN")
    runs = dict(pair.split(":", 1) for pair in args.level_run)
    for name in args.tables:
        path = Path(name)
        match = TABLE_NAME.match(path.name)
        try:
            if not match:
                raise InputError(f"{path} is not named LEVEL.MODE.CORNER.txt")
            level, mode, corner = match.groups()
            slacks, references = read_table(path)
            sdc = Path(args.sdc_dir) / level / f"{level}.{mode}.sdc"
            wanted = set(REFERENCE.findall(sdc.read_text()))
            for clock, pin in sorted(wanted - references):
                failures.append(f"{path}: no {clock} arrival at the reference pin {pin}")
            check = JUDGED[corner]
            if check not in slacks:
                raise InputError(f"{path} has no {check} slack")
            run = runs.get(level, level)
            figures = json.loads((Path(args.signoff) / run / "report.json").read_text())["figures"]
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                raise InputError(f"the sign-off report of {run} has no {key}")
        except (OSError, ValueError, KeyError, InputError) as error:
            failures.append(str(error))
            continue
        signoff = figures[key] * 1000
        difference = slacks[check] - signoff
        lines.append(f"{level:<12} {mode:<6} {check:<6} {corner:<6} {slacks[check]:>11.3f} {signoff:>12.3f} {difference:>+11.3f}")
        if abs(difference) > args.tolerance:
            failures.append(f"{level} {mode} {check} at {corner} is {difference:+.3f} ps off sign-off")
    lines += ["", f"tolerance {args.tolerance:.1f} ps"]
    lines += [f"{level} against the sign-off run {run}" for level, run in sorted(runs.items()) if run != level]
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"hand-off constraints: {'fail' if failures else 'pass'}")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
