#!/usr/bin/env python3
"""Time a block's Liberty model in a wrapper against its port budgets, and compare with its netlist."""
import argparse
import re
import sys
from pathlib import Path

# Port groups of the top, as the specification names them. The register port leaves out
# its clock and reset, which carry no budget.
GROUPS = [
    ("codeword", r"cw_\w+"),
    ("coefficient", r"cf_\w+"),
    ("grind_command", r"gc_\w+"),
    ("grind_result", r"gr_\w+"),
    ("register_port", r"reg_(req|we|addr|wdata|ack|rdata)"),
    ("scan", r"scan_(in|out)"),
]
# Sign-off judges setup at the slow corner and hold at the fast one. Each check of a port
# group is the worst over the paths that start at its inputs or end at its outputs.
CHECKS = {"SS": "setup", "FF": "hold"}

DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*)$")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{[^}]*\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{(\S+)\}\]")
PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]")


class InputError(Exception):
    pass


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, base):
            return name
    return None


def wrapper_ports(path):
    """Input and output ports of the wrapper netlist, one bit each."""
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:0\])?\s*(\w+);", Path(path).read_text(), re.M):
        if width:
            high = int(width[1:].split(":")[0])
            ports.update({f"{names}[{index}]": kind for index in range(high + 1)})
        else:
            ports[names] = kind
    if not ports:
        raise InputError(f"{path} declares no ports")
    return ports


def read_references(path):
    """{clock: (early, late)} from a timing table of the hand-off constraints."""
    references = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "# end":
        raise InputError(f"{path} ends early, its run did not finish")
    for line in lines:
        words = line.split()
        if words[:1] == ["reference"]:
            references[words[1]] = (float(words[3]), float(words[4]))
    if not references:
        raise InputError(f"{path} holds no reference arrival")
    return references


def model_sdc(text, top, references):
    """The hand-off constraints for the wrapper: each port budget moved by its clock's arrival
    at the reference pin, late for -max and early for -min, and every line that names an
    inner object left out."""
    lines = []
    dropped = 0
    for line in text.splitlines():
        if line.startswith("current_design"):
            lines.append(f"current_design {top}")
            continue
        match = DELAY.match(line)
        if not match:
            if re.search(r"\[get_(pins|cells|nets|lib_cells) ", line):
                dropped += 1
            else:
                lines.append(line)
            continue
        command, value, rest = match.groups()
        clock = CLOCK.search(rest)
        if not clock or clock.group(1) not in references:
            raise InputError(f"no reference arrival for: {line}")
        if not REFERENCE.search(rest):
            raise InputError(f"port delay without a reference pin: {line}")
        rest = REFERENCE.sub("", rest)
        early, late = references[clock.group(1)]
        sides = [side for side in ("-min", "-max") if f" {side} " in f" {rest} "]
        for side in sides or ["-min", "-max"]:
            shift = late if side == "-max" else early
            moved = float(value) + (shift if command == "set_input_delay" else -shift)
            lines.append(f"{command} {moved:.3f} {rest if sides else f'{side} {rest}'}")
    return lines, dropped


def arc_sdc(lines, inputs, transition):
    """Constraints for the arcs from unclocked inputs: the derates and those inputs' drivers
    left out, and a fixed transition at each of them, so that the model's arcs are read as
    written and both sides start from the same edge at the pin."""
    kept = []
    for line in lines:
        if line.startswith("set_timing_derate"):
            continue
        if line.startswith("set_driving_cell"):
            named = {name for group in PORTS.findall(line) for name in group.split()}
            mentioned = {name for name in inputs if re.search(rf"(?<!\w){re.escape(name)}(?!\w)", line)}
            if mentioned - named or (named & set(inputs) and named - set(inputs)):
                raise InputError(f"cannot take the driver off {', '.join(sorted(mentioned))} in: {line}")
            if named & set(inputs):
                continue
        kept.append(line)
    return kept + [f"set_input_transition {transition:.3f} [get_ports {{{name}}}]" for name in inputs]


def prepare(args):
    ports = wrapper_ports(args.wrapper)
    groups = {}
    for port, kind in sorted(ports.items()):
        name = group_of(port)
        if name:
            groups.setdefault((name, "in" if kind == "input" else "out"), []).append(port)
    missing = {name for name, _pattern in GROUPS} - {name for name, _side in groups}
    if missing:
        raise InputError(f"no ports for {', '.join(sorted(missing))}")
    Path(args.groups).write_text("".join(f"{name} {side} {' '.join(members)}\n"
                                         for (name, side), members in sorted(groups.items())))
    references = read_references(args.references)
    lines, dropped = model_sdc(Path(args.sdc).read_text(), args.top, references)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"model constraints: {args.out}, {dropped} lines on inner objects left out, "
          + ", ".join(f"{clock} from {early:.1f}/{late:.1f} ps" for clock, (early, late) in sorted(references.items())))
    if args.arc_inputs:
        netlist_lines = Path(args.sdc).read_text().splitlines()
        Path(args.arc_sdc).write_text("\n".join(arc_sdc(lines, args.arc_inputs, args.input_transition)) + "\n")
        Path(args.netlist_arc_sdc).write_text(
            "\n".join(arc_sdc(netlist_lines, args.arc_inputs, args.input_transition)) + "\n")
        print(f"arc constraints: {args.arc_sdc} and {args.netlist_arc_sdc}, {' '.join(args.arc_inputs)} "
              f"at {args.input_transition:.1f} ps without driver or derate")
    return []


def read_model(path):
    """The corner of one session and its {(group, side, check): slack in ps or None}, after
    checking that its log is clean."""
    corner, slacks, _arcs = read_session(path)
    return corner, slacks


def read_arcs(path):
    """The corner of one session and its {(input, output, edge): delay in ps}."""
    corner, _slacks, arcs = read_session(path)
    return corner, arcs


def read_session(path):
    log = Path(path).with_suffix(".log")
    messages = [line for line in log.read_text().splitlines() if re.match(r"^(Warning|Error)\b", line)]
    if messages:
        raise InputError(f"{log}: {messages[0]}")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "# end":
        raise InputError(f"{path} ends early, its session did not finish")
    corner = None
    slacks = {}
    arcs = {}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if words[:1] == ["corner"] and len(words) == 2:
            corner = words[1]
        elif words[:1] == ["group"] and len(words) == 5:
            slacks[tuple(words[1:4])] = None if words[4] == "none" else float(words[4])
        elif words[:1] == ["arc"] and len(words) == 5 and words[3] in ("rise", "fall"):
            arcs[tuple(words[1:4])] = float(words[4])
        else:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
    if corner not in CHECKS:
        raise InputError(f"{path} names no corner of {', '.join(CHECKS)}")
    return corner, slacks, arcs


def compare_arcs(model_tables, netlist_tables, tolerance):
    """Report lines and failures for the arcs from unclocked inputs, model against netlist."""
    lines = ["", f"{'arc':<24} {'edge':<5} {'corner':<6} {'model ps':>9} {'netlist ps':>12} {'difference':>11}"]
    failures = []
    models = dict(read_arcs(table) for table in model_tables)
    netlists = dict(read_arcs(table) for table in netlist_tables)
    if set(models) != set(netlists):
        raise InputError(f"arc tables of the model at {' '.join(models)}, of the netlist at {' '.join(netlists)}")
    for corner, model in models.items():
        netlist = netlists[corner]
        if not model and not netlist:
            failures.append(f"no arc from an unclocked input at {corner} on either side")
        for key in sorted(set(model) | set(netlist)):
            source, output, edge = key
            name = f"{source} to {output}"
            if key not in model or key not in netlist:
                failures.append(f"{name} {edge} at {corner}: timed by {'the netlist' if key in netlist else 'the model'} alone")
                continue
            difference = model[key] - netlist[key]
            lines.append(f"{name:<24} {edge:<5} {corner:<6} {model[key]:>9.2f} {netlist[key]:>12.2f} {difference:>+11.2f}")
            if abs(difference) > tolerance:
                failures.append(f"{name} {edge} at {corner} is {difference:+.2f} ps off the netlist")
    return lines, failures


def report(args):
    failures = []
    lines = [f"Model against the final netlist at the ports, {args.run}", ""]
    cover = Path(args.wrapper_report).read_text().splitlines()
    supplies = [line for line in cover if line.startswith("supply ")]
    if not supplies:
        failures.append(f"{args.wrapper_report} names no supply pin")
    for line in supplies:
        lines.append(line)
        if not line.endswith(" 0 under an obstruction"):
            failures.append(f"an obstruction covers a supply pin: {line}")
    lines += ["", f"{'group':<14} {'side':<4} {'check':<6} {'corner':<6} {'model ps':>9} {'netlist ps':>12} {'difference':>11}"]
    netlists = dict(read_model(table) for table in args.netlist_tables)
    for table in args.tables:
        corner, model = read_model(table)
        check = CHECKS[corner]
        if corner not in netlists:
            raise InputError(f"no netlist table of corner {corner}")
        netlist = netlists[corner]
        for name, _pattern in GROUPS:
            for side in ("in", "out"):
                if (name, side, check) not in model:
                    continue
                ours = model[(name, side, check)]
                theirs = netlist.get((name, side, check))
                if ours is None and theirs is None:
                    lines.append(f"{name:<14} {side:<4} {check:<6} {corner:<6} {'-':>9} {'-':>12} {'':>11}")
                    continue
                if ours is None or theirs is None:
                    failures.append(f"{name} {side} {check}: timed by {'the netlist' if ours is None else 'the model'} alone")
                    continue
                difference = ours - theirs
                lines.append(f"{name:<14} {side:<4} {check:<6} {corner:<6} {ours:>9.2f} {theirs:>12.2f} {difference:>+11.2f}")
                if abs(difference) > args.tolerance:
                    failures.append(f"{name} {side} {check} at {corner} is {difference:+.2f} ps off the netlist")
    if args.arc_tables:
        arc_lines, arc_failures = compare_arcs(args.arc_tables, args.netlist_arc_tables, args.tolerance)
        lines += arc_lines
        failures += arc_failures
    lines += ["", f"tolerance {args.tolerance:.1f} ps", ""]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"model correlation: {'fail' if failures else 'pass'}")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("--wrapper", required=True)
    prepare_parser.add_argument("--top", required=True, help="wrapper module")
    prepare_parser.add_argument("--sdc", required=True, help="the block's hand-off constraints of the mode")
    prepare_parser.add_argument("--references", required=True, help="timing table of those constraints")
    prepare_parser.add_argument("--groups", required=True)
    prepare_parser.add_argument("--out", required=True)
    prepare_parser.add_argument("--arc-inputs", nargs="+", default=[], help="unclocked inputs whose arcs are compared")
    prepare_parser.add_argument("--input-transition", type=float, help="ps at each of those inputs")
    prepare_parser.add_argument("--arc-sdc", help="the model's constraints for the arcs")
    prepare_parser.add_argument("--netlist-arc-sdc", help="the netlist's constraints for the arcs")
    report_parser = commands.add_parser("report")
    report_parser.add_argument("--tables", nargs="+", required=True, help="model tables, each beside its .log")
    report_parser.add_argument("--netlist-tables", nargs="+", required=True,
                               help="the same groups timed on the final netlist, each beside its .log")
    report_parser.add_argument("--arc-tables", nargs="+", default=[], help="the model's arc tables, each beside its .log")
    report_parser.add_argument("--netlist-arc-tables", nargs="+", default=[], help="the netlist's arc tables")
    report_parser.add_argument("--wrapper-report", required=True, help="output of model_wrapper.py")
    report_parser.add_argument("--tolerance", type=float, required=True, help="ps")
    report_parser.add_argument("--run", required=True)
    report_parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.command == "prepare" and args.arc_inputs and None in (args.input_transition, args.arc_sdc,
                                                                   args.netlist_arc_sdc):
        parser.error("--arc-inputs needs --input-transition, --arc-sdc and --netlist-arc-sdc")
    if args.command == "report" and bool(args.arc_tables) != bool(args.netlist_arc_tables):
        parser.error("--arc-tables and --netlist-arc-tables go together")

    try:
        failures = prepare(args) if args.command == "prepare" else report(args)
    except (OSError, ValueError, InputError) as error:
        print(f"model correlation: {error}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
