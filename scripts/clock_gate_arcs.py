#!/usr/bin/env python3
"""Copy a cell library, with each clock gate's clock arc that holds in scan shift left unconditional."""
import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;\s*$')
TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


class InputError(Exception):
    pass


class Group:
    def __init__(self, kind, name, line, parent):
        self.kind = kind
        self.name = name.strip().strip('"')
        self.line = line
        self.attributes = {}
        self.children = []
        if parent is not None:
            parent.children.append(self)

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def value(self, name):
        return self.attributes.get(name, (None, None))[0]


def read_groups(lines):
    """The group tree of a Liberty file, with each group's simple attributes and their lines."""
    root = Group("file", "", 0, None)
    stack = [root]
    quoted = False
    for number, line in enumerate(lines):
        header = None if quoted else HEADER.match(line)
        opened = closed = 0
        for character in re.findall(r'[{}"]', line):
            if character == '"':
                quoted = not quoted
            elif not quoted:
                opened += character == "{"
                closed += character == "}"
        if header and opened:
            stack.append(Group(header.group(1), header.group(2), number, stack[-1]))
            opened -= 1
        elif not header:
            attribute = ATTRIBUTE.match(line)
            if attribute:
                stack[-1].attributes[attribute.group(1)] = (attribute.group(2).strip(), number)
        if opened:
            raise InputError(f"line {number + 1}: a group opens without a header")
        for _ in range(closed):
            if len(stack) == 1:
                raise InputError(f"line {number + 1}: a group closes that never opened")
            stack.pop()
    if len(stack) != 1 or quoted:
        raise InputError("the file ends inside a group or a string")
    return root


# BOOLEAN CONDITIONS
# Liberty's operators, loosest first: + and | (or), ^ (xor), * and & and a space
# (and), then ! and a trailing ' (not).
def parse_condition(text):
    tokens = []
    for name, constant, other in TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("constant", int(constant)))
        elif other.strip():
            tokens.append(("operator", other))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = exclusive()
        while peek()[1] in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek()[1] == "^":
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = negated()
        while peek()[1] in ("*", "&") or peek()[0] in ("name", "constant") or peek()[1] in ("!", "("):
            if peek()[1] in ("*", "&"):
                take()
            node = ("and", node, negated())
        return node

    def negated():
        if peek()[1] == "!":
            take()
            return ("not", negated())
        node = single()
        while peek()[1] == "'":
            take()
            node = ("not", node)
        return node

    def single():
        kind, value = peek()
        if kind in ("name", "constant"):
            take()
            return (kind, value)
        if value == "(":
            take()
            node = either()
            if peek()[1] != ")":
                raise InputError(f"unbalanced parentheses in '{text}'")
            take()
            return node
        raise InputError(f"cannot read the condition '{text}'")

    tree = either()
    if position != len(tokens):
        raise InputError(f"cannot read the condition '{text}'")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "name":
        return values[node[1]]
    if kind == "constant":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"or": left | right, "xor": left ^ right, "and": left & right}[kind]


def names(node):
    if node[0] == "name":
        return {node[1]}
    return set().union(*(names(child) for child in node[1:] if isinstance(child, tuple)))


def holds_in_shift(condition, test_pin):
    """True when the condition holds for every value of its other pins while the test pin is high."""
    tree = parse_condition(condition)
    others = sorted(names(tree) - {test_pin})
    for combination in itertools.product((0, 1), repeat=len(others)):
        if not evaluate(tree, dict(zip(others, combination), **{test_pin: 1})):
            return False
    return True


# CLOCK GATES
def pin_with(cell, attribute):
    found = [pin for pin in cell.find("pin") if pin.value(attribute) == "true"]
    if len(found) != 1:
        raise InputError(f"cell {cell.name}: {len(found)} pins are marked {attribute}")
    return found[0]


def conditions_to_drop(root):
    """Lines of the conditions to drop, and the names of the gates that hold them."""
    lines = []
    gates = []
    for library in root.find("library"):
        for cell in library.find("cell"):
            if cell.value("clock_gating_integrated_cell") is None:
                continue
            clock = pin_with(cell, "clock_gate_clock_pin").name
            test = pin_with(cell, "clock_gate_test_pin").name
            output = pin_with(cell, "clock_gate_out_pin")
            arcs = [arc for arc in output.find("timing") if arc.value("related_pin") == clock]
            plain = [arc for arc in arcs if arc.value("when") is None]
            shifting = [arc for arc in arcs if arc.value("when") is not None and holds_in_shift(arc.value("when"), test)]
            if not plain:
                raise InputError(f"cell {cell.name}: no arc from {clock} to {output.name} without a condition")
            if not shifting:
                raise InputError(f"cell {cell.name}: no arc from {clock} to {output.name} whose condition holds "
                                 f"with {test} high")
            lines += [arc.attributes["when"][1] for arc in shifting]
            gates.append(cell.name)
    if not gates:
        raise InputError("no clock gate cell")
    return lines, gates


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("library", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        lines = read_text(args.library).splitlines(keepends=True)
        dropped, gates = conditions_to_drop(read_groups(lines))
    except (OSError, InputError) as error:
        print(f"clock gate arcs: {args.library}: {error}")
        return 1
    dropped = set(dropped)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(line for number, line in enumerate(lines) if number not in dropped))
    print(f"clock gate arcs: {args.out}, {len(dropped)} conditions dropped in {len(gates)} gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
