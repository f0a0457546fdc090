#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
FUNCTION = re.compile(r'^function\s*:\s*"([^"]*)"')


# LIBERTY FUNCTIONS
def read_functions(paths):
    """Output pin functions of every cell, as {cell: {pin: expression}}."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                if match:
                    pin = match.group(1)
                    continue
                match = FUNCTION.match(stripped)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def python_expression(liberty):
    """A Liberty function as a Python expression on integer truth tables."""
    text = liberty.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    if re.search(r"[^\w\s~&|^()]", text):
        raise ValueError(f"cannot read the function '{liberty}'")
    return text


# NETLIST
def read_netlist(path):
    """Instances as {name: (cell, {pin: net})}, names without the escape."""
    text = Path(path).read_text()
    start = text.index(");", text.index("module")) + 2
    instances = {}
    for match in INSTANCE.finditer(text, start):
        cell, name, body = match.groups()
        if cell in ("wire", "input", "output", "inout", "assign", "module"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def register_instance(instances, name):
    """The register whose netlist name is the RTL name with the synthesis suffix."""
    found = [inst for inst in instances if inst == name or inst.startswith(name + "$")]
    if len(found) != 1:
        raise ValueError(f"register {name} matches {len(found)} instances")
    return found[0]


# TRUTH TABLES
class Space:
    """Truth tables over a list of registers, one bit a start state."""

    def __init__(self, registers):
        self.registers = registers
        self.size = 1 << len(registers)
        self.full = (1 << self.size) - 1
        self.tables = {}
        for index, name in enumerate(registers):
            block = ((1 << (1 << index)) - 1) << (1 << index)
            pattern = 0
            period = 2 << index
            for base in range(0, self.size, period):
                pattern |= block << base
            self.tables[name] = pattern

    def register(self, name):
        if name not in self.tables:
            raise ValueError(f"{name} is not among the registers of the target")
        return self.tables[name]

    def equal(self, bus, width, value):
        table = self.full
        for bit in range(width):
            term = self.register(f"{bus}[{bit}]")
            table &= term if (value >> bit) & 1 else ~term & self.full
        return table


def propagate(instances, functions, register_nets, full):
    """Truth tables of every net whose fan-in lies within the given register outputs."""
    tables = dict(register_nets)
    loads = {}
    for name, (cell, pins) in instances.items():
        outputs = functions.get(cell, {})
        if not outputs or "CLK" in pins or any(value.strip() in ("IQ", "IQN") for value in outputs.values()):
            continue
        for pin, net in pins.items():
            if pin not in outputs:
                loads.setdefault(net, []).append(name)
    for name, (cell, pins) in instances.items():
        if cell.startswith("TIEHI"):
            tables[pins.get("H", "")] = full
        elif cell.startswith("TIELO"):
            tables[pins.get("L", "")] = 0
    pending = list(tables)
    while pending:
        net = pending.pop()
        for name in loads.get(net, []):
            cell, pins = instances[name]
            inputs = {pin: tables.get(net_name) for pin, net_name in pins.items()
                      if pin not in functions[cell]}
            if any(value is None for value in inputs.values()):
                continue
            for pin, expression in functions[cell].items():
                out = pins.get(pin)
                if not out or out in tables:
                    continue
                tables[out] = eval(python_expression(expression), {}, inputs) & full
                pending.append(out)
    return tables


# TARGETS
def target_tables(instances, functions, target):
    registers = sorted(set(re.findall(r"r\('([^']+)'\)", target))
                       | {f"{bus}[{bit}]" for bus, width, _ in
                          re.findall(r"eq\('([^']+)',\s*(\d+),\s*(\w+)\)", target)
                          for bit in range(int(width))})
    if not registers or len(registers) > 20:
        raise ValueError(f"the target names {len(registers)} registers, from 1 to 20 are allowed")
    space = Space(registers)
    register_nets = {}
    for name in registers:
        inst = register_instance(instances, name)
        cell, pins = instances[inst]
        for pin, expression in functions.get(cell, {}).items():
            net = pins.get(pin)
            if not net:
                continue
            if expression.strip() in ("IQ", "IQN"):
                value = space.register(name)
                register_nets[net] = value if expression.strip() == "IQ" else ~value & space.full
            else:
                raise ValueError(f"register {inst} has output {pin} with function {expression}")
    wanted = eval(target, {"r": space.register, "eq": space.equal}) & space.full
    return wanted, propagate(instances, functions, register_nets, space.full), registers


def search(wanted, tables, pair_limit):
    exact = sorted(net for net, table in tables.items() if table == wanted)
    pairs = []
    if not exact:
        covering = sorted(net for net, table in tables.items() if table & wanted == wanted and table != wanted)
        for index, first in enumerate(covering):
            for second in covering[index + 1:]:
                if tables[first] & tables[second] == wanted:
                    pairs.append((first, second))
                    if len(pairs) >= pair_limit:
                        return exact, pairs
    return exact, pairs


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description="nets of a netlist that carry a function of named registers")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--target", nargs=2, action="append", metavar=("NAME", "EXPRESSION"), required=True,
                        help="r('reg') is a register, eq('bus', width, value) a bus compared with a value")
    parser.add_argument("--register", action="append", default=[], metavar="NAME",
                        help="a register whose netlist instance is written out")
    parser.add_argument("--pairs", type=int, default=200)
    parser.add_argument("--out", required=True, help="Tcl file of the nets found")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    instances = read_netlist(args.netlist)
    lines = []
    status = 0
    for name, expression in args.target:
        try:
            wanted, tables, registers = target_tables(instances, functions, expression)
        except ValueError as error:
            print(f"logic query: {name}: {error}", file=sys.stderr)
            status = 1
            continue
        if wanted in (0, (1 << (1 << len(registers))) - 1):
            print(f"logic query: {name} is a constant", file=sys.stderr)
            status = 1
            continue
        exact, pairs = search(wanted, tables, args.pairs)
        print(f"logic query: {name}: {len(tables)} nets with a table over {len(registers)} registers, "
              f"{len(exact)} equal to the target, {len(pairs)} pairs whose AND is")
        if not exact and not pairs:
            print(f"logic query: {name}: no net or pair of nets carries the target", file=sys.stderr)
            status = 1
        lines.append(f"set query_exact({name}) {tcl_list(exact)}")
        lines.append(f"set query_pairs({name}) {{{' '.join(tcl_list(pair) for pair in pairs)}}}")
    for name in args.register:
        try:
            inst = register_instance(instances, name)
        except ValueError as error:
            print(f"logic query: {error}", file=sys.stderr)
            status = 1
            continue
        lines.append(f"set query_register({name}) {{{inst}}}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
