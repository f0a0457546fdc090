#!/usr/bin/env python3
"""Turn a synthesized structural netlist into a Tcl list that a layout script can build from."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);")


def statements(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
    return [part.strip() + ";" for part in body.split(";") if part.strip()]


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) >= int(lsb) else 1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = {}
    instances = []
    for statement in statements(open(args.netlist).read()):
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, msb, lsb, names = declaration.groups()
            if kind in ("input", "output"):
                for name in names.split(","):
                    for bit in bits(name.strip(), msb, lsb):
                        ports[bit] = kind
            continue
        if statement.startswith("assign"):
            sys.exit(f"eco_netlist: an assign statement is not supported: {statement}")
        instance = INSTANCE.match(statement)
        if not instance:
            sys.exit(f"eco_netlist: unparsed statement: {statement[:120]}")
        master, name, body = instance.groups()
        pins = []
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if not net:
                continue
            if re.fullmatch(r"1'b[01]", net):
                sys.exit(f"eco_netlist: constant on {name}/{pin} is not supported")
            pins.append((pin, net.lstrip("\\").strip()))
        instances.append((master, name.lstrip("\\"), pins))

    if not instances:
        sys.exit("eco_netlist: no instances")
    with open(args.out, "w") as out:
        out.write("set delta_ports [list \\\n")
        for bit, kind in ports.items():
            out.write(f"  {tcl_word(bit)} {kind} \\\n")
        out.write("]\n")
        out.write("set delta_instances [list \\\n")
        for master, name, pins in instances:
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pins)
            out.write(f"  [list {master} {tcl_word(name)} [list {connections}]] \\\n")
        out.write("]\n")
    print(f"eco_netlist: {len(instances)} instances, {len(ports)} port bits")


if __name__ == "__main__":
    main()
