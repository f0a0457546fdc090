#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

PURPOSES = ("drawing", "pin", "label", "net", "blockage")
ALLOWED_LAYER = re.compile(r"^[MV][1-9]$")
ALLOWED_PURPOSES = ("drawing", "pin", "label")


# LAYER NAMES
def split_name(name):
    words = name.split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return " ".join(words[:-1]), words[-1].lower()
    return name, "drawing"


def layer_names(properties_file, technology_file):
    names = {}
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        # Names read as "19 / 0 M1 drawing", with the numbers in front.
        name = re.sub(r"^\d+\s*/\s*\d+\s*", "", (entry.findtext("name") or "").strip())
        source = re.match(r"^\s*(?:\S+\s+)?(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names.setdefault((int(source[1]), int(source[2])), split_name(name))

    # The technology's LEF and DEF map names the layers that the properties leave
    # unnamed, such as the die area that the DEF reader draws.
    for layer_map in ElementTree.parse(technology_file).getroot().iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            base, _, suffix = name.partition(".")
            names.setdefault((int(layer), int(datatype)), (base, suffix.lower() or "drawing"))
    return names


def allowed(name):
    return name is not None and bool(ALLOWED_LAYER.match(name[0])) and name[1] in ALLOWED_PURPOSES


# MATCHED INSTANCES
# Two cells are the same when their shapes on every layer and their instances of the
# same cells are. Instances of the top that both layouts hold alike cover the same
# area in both, so everything else of the top holds every difference.
def cell_signatures(layout, top):
    signatures = {}
    for index in layout.each_cell_bottom_up():
        if index == top.cell_index():
            continue
        cell = layout.cell(index)
        digest = hashlib.sha1()
        for layer in sorted(layout.layer_indexes(), key=lambda layer: layer_key(layout, layer)):
            shapes = sorted(str(shape) for shape in cell.shapes(layer).each())
            if shapes:
                digest.update(repr((layer_key(layout, layer), shapes)).encode())
        digest.update(repr(sorted(instance_keys(cell, signatures))).encode())
        signatures[index] = digest.hexdigest()
    return signatures


def layer_key(layout, layer):
    info = layout.get_info(layer)
    return info.layer, info.datatype


def instance_keys(cell, signatures):
    # The text of an instance starts with the child's index, which differs between
    # layouts, so the child's signature stands in its place.
    return [(signatures[instance.cell_index], str(instance.cell_inst).partition(" ")[2])
            for instance in cell.each_inst()]


def remainder(layout, top, keys, matched):
    """A new cell with the top's own shapes and the instances that the other layout lacks."""
    rest = layout.create_cell(top.name + "_REMAINDER")
    rest.copy_shapes(top)
    left = Counter(matched)
    count = 0
    for instance, key in zip(top.each_inst(), keys):
        if left[key] > 0:
            left[key] -= 1
        else:
            rest.insert(instance.cell_inst)
            count += 1
    return rest, count


# LAYER COMPARISON
def text_keys(texts):
    return {(text.string, text.x, text.y) for text in texts.each()}


def absent(layout, top, layer, keys):
    found = []
    for string, x, y in keys:
        present = False
        if layer is not None:
            box = db.Box(x - 1, y - 1, x + 1, y + 1)
            for text in db.Texts(top.begin_shapes_rec_overlapping(layer, box)).each():
                present |= (text.string, text.x, text.y) == (string, x, y)
        if not present:
            found.append((string, x, y))
    return found


def compare_layer(old, new, key, store):
    old_layer = old.layout.find_layer(*key)
    new_layer = new.layout.find_layer(*key)

    def region(layer, cell):
        return db.Region(cell.begin_shapes_rec(layer), store) if layer is not None else db.Region()

    candidate = region(old_layer, old.rest) ^ region(new_layer, new.rest)
    area = 0.0
    if not candidate.is_empty():
        window = candidate.dup()
        window.flatten()

        def confined(side, layer):
            if layer is None:
                return db.Region()
            return db.Region(db.RecursiveShapeIterator(side.layout, side.top, layer, window, True))

        difference = (confined(old, old_layer) ^ confined(new, new_layer)) & window
        area = difference.area() * old.layout.dbu ** 2

    def texts(side, layer):
        return text_keys(db.Texts(side.rest.begin_shapes_rec(layer))) if layer is not None else set()

    old_texts = texts(old, old_layer)
    new_texts = texts(new, new_layer)
    old_only = absent(new.layout, new.top, new_layer, old_texts - new_texts)
    new_only = absent(old.layout, old.top, old_layer, new_texts - old_texts)
    return area, old_only, new_only


class Side:
    def __init__(self, path):
        if not path.is_file():
            raise ValueError(f"no GDS {path}")
        self.layout = db.Layout()
        self.layout.read(str(path))
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path} has {len(tops)} top cells")
        self.top = tops[0]
        self.layers = {layer_key(self.layout, layer) for layer in self.layout.layer_indexes()}


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(header, rows):
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    lines = ["  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="compare two GDS files layer by layer on the merged top")
    parser.add_argument("old", type=Path)
    parser.add_argument("new", type=Path)
    parser.add_argument("--layer-properties", type=Path, required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--technology", type=Path, required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--title", default="", help="first line of the report")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    start = time.monotonic()
    names = layer_names(args.layer_properties, args.technology)
    try:
        old = Side(args.old)
        new = Side(args.new)
    except ValueError as error:
        sys.exit(str(error))
    problems = []
    if old.top.name != new.top.name:
        problems.append(f"top cell {old.top.name} against {new.top.name}")
    if old.layout.dbu != new.layout.dbu:
        sys.exit(f"database units {old.layout.dbu} and {new.layout.dbu} differ")

    old_signatures = cell_signatures(old.layout, old.top)
    new_signatures = cell_signatures(new.layout, new.top)
    old_instances = instance_keys(old.top, old_signatures)
    new_instances = instance_keys(new.top, new_signatures)
    matched = Counter(old_instances) & Counter(new_instances)
    old.rest, old_unmatched = remainder(old.layout, old.top, old_instances, matched)
    new.rest, new_unmatched = remainder(new.layout, new.top, new_instances, matched)

    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    differing = []
    for key in sorted(old.layers | new.layers):
        name = names.get(key)
        area, old_only, new_only = compare_layer(old, new, key, store)
        label = " ".join(name) if name else "no name"
        permitted = allowed(name)
        if name is None:
            result = "NO NAME"
            problems.append(f"layer {key[0]}/{key[1]} has no name in the layer map")
        elif area == 0 and not old_only and not new_only:
            result = "same"
        elif permitted:
            result = "differs"
            differing.append(f"{label} ({key[0]}/{key[1]})")
        else:
            result = "DIFFERS"
            differing.append(f"{label} ({key[0]}/{key[1]})")
            problems.append(f"{label} ({key[0]}/{key[1]}) differs and is not a metal or via layer")
        if result == "DIFFERS":
            for side, keys in (("old", old_only), ("new", new_only)):
                for string, x, y in keys[:5]:
                    problems.append(f"{label}: text '{string}' at {x * old.layout.dbu:.3f}, "
                                    f"{y * old.layout.dbu:.3f} only in the {side} layout")
        rows.append([label, f"{key[0]}/{key[1]}", "yes" if permitted else "no", f"{area:.4f}",
                     str(len(old_only)), str(len(new_only)), result])

    allowed_keys = sorted(key for key, name in names.items() if allowed(name))
    lines = [args.title] if args.title else []
    lines += [
        f"old: {args.old} (md5 {md5(args.old)})",
        f"new: {args.new} (md5 {md5(args.new)})",
        f"layer map: {args.layer_properties}, {args.technology}",
        f"top {old.top.name}: {len(old_instances)} instances old, {len(new_instances)} new, "
        f"{sum(matched.values())} matched, {old_unmatched} and {new_unmatched} flattened",
        "may differ: " + " ".join(f"{key[0]}/{key[1]}" for key in allowed_keys),
        "",
    ]
    lines += table(["layer", "GDS", "allowed", "XOR area um2", "texts old only", "texts new only", "result"], rows)
    lines += ["", "layers that differ: " + (", ".join(differing) if differing else "none")]
    lines += [f"compared in {time.monotonic() - start:.0f} s"]
    lines += problems
    lines += ["MASK COMPARE FAIL" if problems else "MASK COMPARE PASS"]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
