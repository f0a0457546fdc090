#!/usr/bin/env python3
"""Write the shift-mode harness of a netlist for the scan flush testbench."""
import argparse
import re
import sys
from collections import defaultdict

PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
CHAIN_LINE = re.compile(r"^chain (\d+) .* flops (\d+) .* inverting ([01])$")
FLOP_LINE = re.compile(r"^(\d+) (\d+) \S+$")
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhH][\w]+|\d+|\S", re.S)

# Cells that a chain may pass between two scan flops, by the start of their name:
# input pin, output pin and whether they invert.
PASSING_CELLS = (("BUF", "A", "Y", 0), ("HB", "A", "Y", 0), ("INV", "A", "Y", 1),
                 ("DLL", "D", "Q", 0), ("DHL", "D", "Q", 0))


class InputError(Exception):
    pass


def module_text(path, top):
    """Everything of module top after the parenthesis that opens its port list."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise InputError(f"{path} has no module {top}")
    return match.group(1)


def read_ports(path, top):
    ports = {}
    for direction, msb, lsb, names in PORT.findall(module_text(path, top)):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise InputError(f"no port declarations in module {top} of {path}")
    return ports


def read_chains(path):
    """Length and inversion of each chain, checked against the flop lines below each header."""
    headers = {}
    positions = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            header = CHAIN_LINE.match(line)
            flop = FLOP_LINE.match(line)
            if header:
                headers[int(header.group(1))] = (int(header.group(2)), int(header.group(3)))
            elif flop:
                positions[int(flop.group(1))].append(int(flop.group(2)))
            else:
                raise InputError(f"{path}:{number}: cannot read '{line}'")
    for chain, (length, _) in headers.items():
        if positions[chain] != list(range(length)):
            raise InputError(f"{path}: chain {chain} lists {len(positions[chain])} flops, its header {length}")
    if not headers:
        raise InputError(f"{path} describes no chain")
    return headers


def chain_table(chains, tile_chains, tile_rows, count):
    """Each chain's flop count and parity. A chain that the level's own file lacks
    runs through tile_rows tiles, on tile chain (index mod tile chain count)."""
    table = []
    for index in range(count):
        if index in chains:
            length, inverting = chains[index]
        elif tile_chains:
            length, inverting = tile_chains[index % len(tile_chains)]
            length *= tile_rows
        else:
            raise InputError(f"chain {index} is not described")
        table.append((length, length * inverting % 2))
    extra = sorted(set(chains) - set(range(count)))
    if extra:
        raise InputError(f"chains {extra} are described but the netlist has {count} scan inputs")
    return table


# NETLIST TRACE
def net_names(tokens):
    """The bit names of one connection: a net, a bit of a bus, or a concatenation, most
    significant bit first. Escaped names lose their backslash."""
    names = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
            name = f"{name}[{tokens[position + 2]}]"
            position += 3
        names.append(name)
        position += 1
    return names


def read_instances(path, top):
    """Cell, name and pin connections of every instance in module top."""
    _, closed, body = module_text(path, top).partition(");")
    if not closed:
        raise InputError(f"{path} has no port list closed in module {top}")
    tokens = [token for token in TOKEN.findall(body) if not token.startswith(("//", "/*"))]
    instances = []
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] == "assign":
            raise InputError(f"{path}: assign statements are not traced ({' '.join(statement[:6])})")
        if len(statement) > 3 and statement[0] not in ("input", "output", "inout", "wire") and statement[2] == "(":
            pins = {}
            position = 3
            while position < len(statement) and statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                end = position + 2
                while True:
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                names = net_names(statement[position + 3:end])
                if names:
                    pins[pin] = names
                position = end + 1
                if position < len(statement) and statement[position] == ",":
                    position += 1
            name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
            instances.append((statement[0], name, pins))
        statement = []
    return instances


def trace_chains(path, top, count, tile_module, tile_chains):
    """Follow each chain of the netlist from scan_in to scan_out, through buffers,
    inverters, lockup latches, scan flops and the tile's own chains."""
    loads = defaultdict(list)
    for cell, name, pins in read_instances(path, top):
        if cell == tile_module:
            inputs = pins.get("scan_in", [])
            outputs = pins.get("scan_out", [])
            if len(inputs) != len(tile_chains) or len(outputs) != len(tile_chains):
                raise InputError(f"tile {name} does not connect {len(tile_chains)} scan inputs and outputs")
            # A bus connection lists its most significant bit first.
            for chain, (length, inverting) in enumerate(tile_chains):
                bit = len(tile_chains) - 1 - chain
                loads[inputs[bit]].append((name, outputs[bit], length, length * inverting % 2, True))
            continue
        if cell.startswith("SDF"):
            output = "QN" if "QN" in pins else "Q"
            if "SI" in pins and output in pins:
                loads[pins["SI"][0]].append((name, pins[output][0], 1, int(output == "QN"), True))
            continue
        for prefix, input_pin, output_pin, inverting in PASSING_CELLS:
            if cell.startswith(prefix) and input_pin in pins and output_pin in pins:
                loads[pins[input_pin][0]].append((name, pins[output_pin][0], 0, inverting, False))

    table = []
    for index in range(count):
        end = f"scan_out[{index}]"
        net = f"scan_in[{index}]"
        length = 0
        parity = 0
        seen = set()
        while net != end:
            # The next stage is the one scan input or tile chain that the net reaches
            # through buffers and inverters. Buffers that lead elsewhere are data paths.
            found = []
            paths = [(net, 0)]
            while paths:
                current, inverted = paths.pop()
                if current == end:
                    found.append((None, end, 0, inverted))
                for name, output, stages, inverting, is_stage in loads.get(current, []):
                    if is_stage:
                        found.append((name, output, stages, (inverted + inverting) % 2))
                    elif name not in seen:
                        seen.add(name)
                        paths.append((output, (inverted + inverting) % 2))
            if len(found) != 1:
                where = ", ".join(name or end for name, *_ in found) or "no scan input"
                raise InputError(f"chain {index} at net {net} reaches {where}")
            name, net, stages, inverted = found[0]
            if name in seen:
                raise InputError(f"chain {index} returns to {name}")
            seen.add(name)
            length += stages
            parity = (parity + inverted) % 2
        table.append((length, parity))
    return table


def tie_value(name):
    if name in ("scan_en", "test_mode"):
        return "1'b1"
    if name.endswith("_n"):
        return "1'b1"
    return "'0"


def harness(top, ports, table):
    lengths = ", ".join(str(length) for length, _ in table)
    parities = ", ".join(f"1'b{parity}" for _, parity in table)
    lines = [
        "package scan_flush_pkg;",
        f"  localparam int CHAINS = {len(table)};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{parities}}};",
        "endpackage",
        "",
        "module scan_flush_dut (",
        "  input  logic clk,",
        f"  input  logic [{len(table) - 1}:0] scan_in,",
        f"  output logic [{len(table) - 1}:0] scan_out",
        ");",
        "",
        f"  {top} u_dut (",
    ]
    connections = []
    for name, (direction, _width) in ports.items():
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "output":
            connections.append(f"    .{name}()")
        elif name == "clk" or name.endswith("_clk"):
            connections.append(f"    .{name}(clk)")
        else:
            connections.append(f"    .{name}({tie_value(name)})")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist that defines the top module")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", help="chain description of the level")
    parser.add_argument("--trace", action="store_true", help="follow the chains in the netlist instead")
    parser.add_argument("--tile-chains", help="chain description of the tile, for chains that run through tiles")
    parser.add_argument("--tile-rows", type=int, default=0, help="tiles in each column")
    parser.add_argument("--tile-module", default="grind_tile", help="module of the tiles that a traced chain passes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        ports = read_ports(args.netlist, args.top)
        for name in ("clk", "scan_en", "test_mode", "scan_in", "scan_out"):
            if name not in ports:
                raise InputError(f"module {args.top} has no port {name}")
        if ports["scan_in"][1] != ports["scan_out"][1]:
            raise InputError("scan_in and scan_out differ in width")
        if bool(args.chains) == args.trace:
            raise InputError("give either --chains or --trace")
        tile_chains = None
        if args.tile_chains:
            described = read_chains(args.tile_chains)
            tile_chains = [described[k] for k in sorted(described)]
            if sorted(described) != list(range(len(described))) or (args.tile_rows < 1 and not args.trace):
                raise InputError("the tile chains must be numbered from 0, with --tile-rows of 1 or more")
        if args.trace:
            table = trace_chains(args.netlist, args.top, ports["scan_in"][1], args.tile_module, tile_chains or [])
        else:
            table = chain_table(read_chains(args.chains), tile_chains, args.tile_rows, ports["scan_in"][1])
    except (OSError, InputError) as error:
        print(f"scan flush: {error}")
        return 1

    with open(args.out, "w") as handle:
        handle.write(harness(args.top, ports, table))
    summary = ", ".join(str(length) for length, _ in table)
    print(f"scan flush: {args.top}, {len(table)} chains of {summary} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
