#!/usr/bin/env python3
"""Write the shift-mode harness of a netlist for the scan flush testbench."""
import argparse
import re
import sys
from collections import defaultdict

PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
CHAIN_LINE = re.compile(r"^chain (\d+) .* flops (\d+) .* inverting ([01])$")
FLOP_LINE = re.compile(r"^(\d+) (\d+) \S+$")


class InputError(Exception):
    pass


def read_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise InputError(f"{path} has no module {top}")
    ports = {}
    for direction, msb, lsb, names in PORT.findall(match.group(1)):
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
    """Each chain's flop count and inversion. A chain that the level's own file lacks
    runs through tile_rows tiles, on tile chain (index mod tile chain count)."""
    table = []
    for index in range(count):
        if index in chains:
            table.append(chains[index])
        elif tile_chains:
            length, inverting = tile_chains[index % len(tile_chains)]
            table.append((length * tile_rows, inverting))
        else:
            raise InputError(f"chain {index} is not described")
    extra = sorted(set(chains) - set(range(count)))
    if extra:
        raise InputError(f"chains {extra} are described but the netlist has {count} scan inputs")
    return table


def tie_value(name):
    if name in ("scan_en", "test_mode"):
        return "1'b1"
    if name.endswith("_n"):
        return "1'b1"
    return "'0"


def harness(top, ports, table):
    lengths = ", ".join(str(length) for length, _ in table)
    parities = ", ".join(f"1'b{(length * inverting) % 2}" for length, inverting in table)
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
    parser.add_argument("--chains", required=True, help="chain description of the level")
    parser.add_argument("--tile-chains", help="chain description of the tile, for chains that run through tiles")
    parser.add_argument("--tile-rows", type=int, default=0, help="tiles in each column")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        ports = read_ports(args.netlist, args.top)
        for name in ("clk", "scan_en", "test_mode", "scan_in", "scan_out"):
            if name not in ports:
                raise InputError(f"module {args.top} has no port {name}")
        if ports["scan_in"][1] != ports["scan_out"][1]:
            raise InputError("scan_in and scan_out differ in width")
        tile_chains = None
        if args.tile_chains:
            described = read_chains(args.tile_chains)
            tile_chains = [described[k] for k in sorted(described)]
            if sorted(described) != list(range(len(described))) or args.tile_rows < 1:
                raise InputError("the tile chains must be numbered from 0, with --tile-rows of 1 or more")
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
