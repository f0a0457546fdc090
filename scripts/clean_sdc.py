#!/usr/bin/env python3
"""Turn constraints written from a timing session into plain SDC for the hand-off."""
import argparse
import re
import sys
from pathlib import Path

# Every command that the hand-off may hold, and every command allowed inside brackets.
COMMANDS = {
    "current_design", "set_units", "set_operating_conditions", "create_clock", "create_generated_clock",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_propagated_clock",
    "set_clock_groups", "set_case_analysis", "set_timing_derate", "set_input_delay", "set_output_delay",
    "set_load", "set_driving_cell", "set_input_transition", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
    "set_disable_timing",
}
QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "list"}

# The writer names the library of each driving cell, which holds only at the corner of
# the session that wrote it. The cell name alone is unique within one corner's libraries.
LIBRARY_OPTION = re.compile(r" -library \S+")
REFERENCE = re.compile(r"(-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{)([^}]+)(\}\])")


class InputError(Exception):
    pass


def commands(text):
    """Logical lines with continuations joined, each with the number of its first line."""
    joined = []
    pending = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        joined.append((start, pending + line))
        pending = ""
    if pending:
        raise InputError(f"line {start}: the file ends inside a continued command")
    return joined


def check_words(number, line):
    """Fails on a variable, a procedure or any command outside plain SDC."""
    first = line.split()[0]
    if first not in COMMANDS:
        raise InputError(f"line {number}: '{first}' is not a plain SDC command")
    outside = re.sub(r"\{[^{}]*\}", "{}", line)
    if "$" in outside:
        raise InputError(f"line {number}: a variable remains: {line}")
    for query in re.findall(r"\[\s*(\S+)", outside):
        if query not in QUERIES:
            raise InputError(f"line {number}: '[{query}' is not an object query")
    if outside.count("[") != outside.count("]") or outside.count("{") != outside.count("}"):
        raise InputError(f"line {number}: unbalanced brackets: {line}")


# The timer writes times in ps and loads in fF, the units of the kit's libraries. The
# derates hold only under on-chip variation, which some readers do not take by default.
SETTINGS = ["set_units -time ps -capacitance fF", "set_operating_conditions -analysis_type on_chip_variation"]


def read_references(path):
    """{clock: register clock pin} chosen for the port budgets."""
    references = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 3:
            raise InputError(f"{path}: cannot read '{line}'")
        references[words[0]] = words[1]
    return references


def clean(text, title, references):
    lines = [f"# {title}"]
    seen = set()
    delays = 0
    for number, line in commands(text):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        line = LIBRARY_OPTION.sub("", re.sub(r"\s+", " ", line))
        match = REFERENCE.search(line)
        if match:
            if match.group(2) not in references:
                raise InputError(f"line {number}: no reference pin chosen for clock {match.group(2)}")
            line = line[:match.start(3)] + references[match.group(2)] + line[match.end(3):]
        check_words(number, line)
        if line.startswith(("set_units", "set_operating_conditions")):
            continue
        if line in seen:
            continue
        seen.add(line)
        if line.startswith(("set_input_delay", "set_output_delay")):
            delays += 1
        lines.append(line)
        if line.startswith("current_design"):
            lines += SETTINGS
    if not any(line.startswith("current_design") for line in lines):
        raise InputError("no current_design line")
    if not any(line.startswith("create_clock") for line in lines):
        raise InputError("no clock is defined")
    if delays == 0:
        raise InputError("no port delay is set")
    return lines, delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="SDC written by write_sdc")
    parser.add_argument("--references", required=True, help="lines of clock, reference pin and its distance from the mean")
    parser.add_argument("--title", required=True, help="comment line that names the source and the run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lines, delays = clean(Path(args.raw).read_text(), args.title, read_references(args.references))
    except (OSError, InputError) as error:
        print(f"clean sdc: {args.raw}: {error}")
        return 1
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"clean sdc: {args.out}, {len(lines)} lines, {delays} port delays")
    return 0


if __name__ == "__main__":
    sys.exit(main())
