#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from stage_checksums import stage_rows, table

RULE = re.compile(r"^=+( +=+)*$")
HEADER = ["level", "stage", "database md5", "DEF md5"]


class NotesError(Exception):
    pass


def release_section(lines, release):
    title = f"Release {release}"
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and is_underline(lines[index], lines[index + 1]):
            start = index + 2
            break
    if start is None:
        raise NotesError(f"no section '{title}'")
    for index in range(start, len(lines) - 1):
        if is_underline(lines[index], lines[index + 1]) and lines[index + 1][0] == lines[start - 1][0]:
            return lines[start:index]
    return lines[start:]


def is_underline(text, line):
    return bool(text.strip()) and len(set(line)) == 1 and line[0] in "=-~^" and len(line) >= len(text.rstrip())


def simple_tables(lines):
    tables = []
    rules = [index for index, line in enumerate(lines) if RULE.match(line) and " " in line]
    while len(rules) >= 3:
        first, second, third = rules[:3]
        if lines[first] == lines[second] == lines[third]:
            tables.append((lines[first], lines[first + 1:second], lines[second + 1:third]))
            rules = rules[3:]
        else:
            rules = rules[1:]
    return tables


def columns(rule, line):
    spans = [match.span() for match in re.finditer(r"=+", rule)]
    cells = []
    for number, (begin, end) in enumerate(spans):
        end = len(line) if number == len(spans) - 1 else end
        cells.append(line[begin:end].strip())
    return cells


def checksum_table(section):
    # The stage table is the one whose header starts with level and stage. Its header
    # may wrap over several lines.
    for rule, header_lines, body in simple_tables(section):
        header = [" ".join(words).strip() for words in zip(*(columns(rule, line) for line in header_lines))]
        if header[:2] != HEADER[:2]:
            continue
        if len(header) != 4 or not header[2].startswith(HEADER[2]) or header[3] != HEADER[3]:
            raise NotesError("stage table header is " + " | ".join(header))
        rows = {}
        for line in body:
            level, stage, database, def_md5 = columns(rule, line)
            if not level or not stage:
                raise NotesError(f"stage table row without level or stage: '{line.strip()}'")
            if (level, stage) in rows:
                raise NotesError(f"stage table holds {level} {stage} twice")
            rows[(level, stage)] = (database, def_md5)
        return rows
    raise NotesError("no stage checksum table")


def main():
    parser = argparse.ArgumentParser(description="compare every stage's checksum with a release's notes")
    parser.add_argument("build", type=Path, help="build folder that holds one folder a level")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--notes", type=Path, required=True, help="release notes (reStructuredText)")
    parser.add_argument("--release", required=True, help="release whose section is read, such as 2.2")
    parser.add_argument("--stamp", type=Path, help="written when every stage is equal, removed otherwise")
    args = parser.parse_args()

    if args.stamp is not None:
        args.stamp.unlink(missing_ok=True)

    try:
        section = release_section(args.notes.read_text().splitlines(), args.release)
        released = checksum_table(section)
    except (OSError, NotesError) as error:
        print(f"release {args.release} notes {args.notes}: {error}", file=sys.stderr)
        return 1

    problems = []
    rows = []
    for level in args.levels:
        for row in stage_rows(args.build, level):
            key = (row[0], row[1])
            if key not in released:
                problems.append(f"{level} {row[1]}: no row in the release {args.release} notes")
                rows.append([*row, "DIFFERS"])
                continue
            built = tuple(row[2:])
            expected = released.pop(key)
            rows.append([*row, "equal" if built == expected else "DIFFERS"])
            if built != expected:
                problems.append(f"{level} {row[1]}: build {' '.join(filter(None, built))}, "
                                f"release {' '.join(filter(None, expected))}")

    # A row of the notes that this build does not hold is left out of the comparison,
    # which would pass a shorter table.
    for level, stage in released:
        if level in args.levels:
            problems.append(f"{level} {stage}: row of the release {args.release} notes not compared")

    header = ["level", "stage", "database md5 (netlist at synthesis)", "DEF md5", f"release {args.release}"]
    report = table(header, rows)
    print(report)
    for text in problems:
        print(text, file=sys.stderr)
    if problems:
        return 1

    if args.stamp is not None:
        args.stamp.parent.mkdir(parents=True, exist_ok=True)
        args.stamp.write_text(f"every stage equal to release {args.release} ({args.notes})\n{report}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
