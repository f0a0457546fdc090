#!/usr/bin/env python3
"""Write a wrapper netlist around a block's abstract, and say whether its supply pins are covered."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}


class InputError(Exception):
    pass


def read_macro(path, name):
    """Pins of the macro (direction, use and shapes by layer) and its obstructions by layer."""
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not body:
        raise InputError(f"{path} has no macro {name}")
    pins = {}
    for pin, block in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", block)
        use = re.search(r"USE (\w+) ;", block)
        if not direction:
            raise InputError(f"pin {pin} has no direction")
        pins[pin] = {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
                     "shapes": shapes(block)}
    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body.group(1), re.M | re.S)
    return pins, shapes(obstruction.group(1)) if obstruction else {}


def shapes(block):
    found = defaultdict(list)
    layer = None
    for line in block.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            found[layer].append(tuple(float(value) for value in words[1:5]))
    return found


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def wrapper(name, pins):
    """Verilog of a module that passes every signal pin of the block to a port of its own."""
    buses = defaultdict(list)
    for pin, data in pins.items():
        if data["use"] in SUPPLY_USES:
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        buses[base].append((index, data["direction"]))
    declarations = []
    for base, bits in sorted(buses.items()):
        directions = {direction for _index, direction in bits}
        if len(directions) != 1 or directions - {"INPUT", "OUTPUT"}:
            raise InputError(f"pin {base} is {'/'.join(sorted(directions))}, not input or output")
        indices = [index for index, _direction in bits]
        kind = directions.pop().lower()
        if indices == [None]:
            declarations.append(f"  {kind} {base};")
        elif None in indices or sorted(indices) != list(range(len(indices))):
            raise InputError(f"bus {base} is not numbered from 0 without gaps")
        else:
            declarations.append(f"  {kind} [{len(indices) - 1}:0] {base};")
    names = sorted(buses)
    return "\n".join([f"module {name}_wrapper ({', '.join(names)});", *declarations,
                      f"  {name} u_block ({', '.join(f'.{base}({base})' for base in names)});",
                      "endmodule", ""])


def supply_cover(pins, obstructions):
    """One line per supply pin and layer: how many of its shapes an obstruction on that layer covers."""
    lines = []
    for pin, data in sorted(pins.items()):
        if data["use"] not in SUPPLY_USES:
            continue
        for layer, boxes in sorted(data["shapes"].items()):
            covered = sum(1 for box in boxes if any(overlaps(box, other) for other in obstructions.get(layer, [])))
            lines.append(f"supply {pin} {layer} {len(boxes)} shapes, {covered} under an obstruction")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", required=True, help="wrapper netlist")
    args = parser.parse_args()

    try:
        pins, obstructions = read_macro(args.lef, args.macro)
        text = wrapper(args.macro, pins)
        cover = supply_cover(pins, obstructions)
    except (OSError, InputError) as error:
        print(f"model wrapper: {error}")
        return 1
    if not cover:
        print(f"model wrapper: {args.lef} has no supply pin")
        return 1
    Path(args.out).write_text(text)
    signals = sum(1 for data in pins.values() if data["use"] not in SUPPLY_USES)
    print(f"model wrapper: {args.out}, {signals} signal pins")
    print("\n".join(cover))
    return 0


if __name__ == "__main__":
    sys.exit(main())
