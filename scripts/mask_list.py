#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

METAL = re.compile(r"^M[1-9]$")
VIA = re.compile(r"^V[0-9]$")
NUMBERED_NAME = re.compile(r"^\s*\d+\s*/\s*\d+\s+(\S.*?)\s*$")
SOURCE = re.compile(r"^(\d+)/(\d+)(@\d+)?$")
MAP_ENTRY = re.compile(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'")


class InputError(Exception):
    pass


# LAYER NAMES
# The layer properties name every drawn, pin, label and blockage layer of the kit. The technology
# file's LEF/DEF map adds the few that the properties leave unnamed (the die area, for instance).

def read_names(platform, extra):
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    names = {}
    try:
        for element in ElementTree.parse(properties).getroot().iter("properties"):
            source = SOURCE.match((element.findtext("source") or "").strip())
            name = NUMBERED_NAME.match(element.findtext("name") or "")
            if source and name:
                names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1))
        for element in ElementTree.parse(technology).getroot().iter("layer-map"):
            for name, layer, datatype in MAP_ENTRY.findall(element.text or ""):
                names.setdefault((int(layer), int(datatype)), name.strip())
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"cannot read the layer map: {error}")
    if not names:
        raise InputError(f"no layer names in {properties} or {technology}")

    for text in extra:
        match = re.match(r"^(\d+)/(\d+)=(\S+)$", text)
        if not match:
            raise InputError(f"unparsed layer name {text}, expected LAYER/DATATYPE=NAME")
        key = (int(match.group(1)), int(match.group(2)))
        if key in names:
            raise InputError(f"{key[0]}/{key[1]} is already {names[key]} in the kit's map")
        names[key] = match.group(3)
    return names


def mask_of(name):
    return re.split(r"[\s.]", name, 1)[0]


def kind_of(name):
    mask = mask_of(name)
    return "metal" if METAL.match(mask) else "via" if VIA.match(mask) else "base"


# LAYOUTS

def load(path, top):
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise InputError(f"{path} has no cell {top}")
    if not cell.is_top():
        raise InputError(f"{top} is not a top cell in {path}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, cell, layers


def texts(cell, index):
    found = Counter()
    if index is None:
        return found
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def compare_layer(store, old, new, key):
    (old_cell, old_layers), (new_cell, new_layers) = old, new
    old_index, new_index = old_layers.get(key), new_layers.get(key)
    regions = [db.Region(cell.begin_shapes_rec(index), store) if index is not None else None
               for cell, index in ((old_cell, old_index), (new_cell, new_index))]
    if regions[0] is None or regions[1] is None:
        present = regions[0] if regions[1] is None else regions[1]
        difference = present.count()
    else:
        difference = (regions[0] ^ regions[1]).count()
    old_texts, new_texts = texts(old_cell, old_index), texts(new_cell, new_index)
    text_difference = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
    return difference, text_difference


# REPORT

def table(rows, header):
    rows = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def run(args, emit):
    start = time.monotonic()
    names = read_names(args.platform, args.name)
    old_layout, old_cell, old_layers = load(args.old, args.top)
    new_layout, new_cell, new_layers = load(args.new, args.top)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise InputError(f"database units differ ({old_layout.dbu} and {new_layout.dbu} um)")
    emit(f"mask list: {args.old} against {args.new}, top cell {args.top}, dbu {old_layout.dbu} um, "
         f"{args.threads} threads, read in {time.monotonic() - start:.1f} s")

    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    differing = []
    unnamed = []
    for key in sorted(old_layers.keys() | new_layers.keys()):
        layer_start = time.monotonic()
        name = names.get(key)
        if name is None:
            unnamed.append(f"{key[0]}/{key[1]}")
        difference, text_difference = compare_layer(store, (old_cell, old_layers), (new_cell, new_layers), key)
        differs = bool(difference or text_difference)
        kind = kind_of(name) if name else "?"
        if differs:
            differing.append((key, name or "?", kind))
        presence = "both" if key in old_layers and key in new_layers else "old" if key in old_layers else "new"
        rows.append([f"{key[0]}/{key[1]}", name or "(no name)", kind, presence, "differs" if differs else "equal",
                     difference, text_difference, f"{time.monotonic() - layer_start:.1f}"])
    emit("")
    emit("\n".join(table(rows, ["layer", "name", "kind", "in", "result", "xor polygons", "texts", "s"])))

    masks = []
    for _, name, _ in differing:
        if mask_of(name) not in masks:
            masks.append(mask_of(name))
    emit("")
    emit(f"mask set: {' '.join(masks) if masks else '(none)'}")

    problems = []
    if unnamed:
        problems.append(f"no name in the kit's map for {', '.join(unnamed)}")
    base = [f"{name} ({key[0]}/{key[1]})" for key, name, kind in differing if kind not in ("metal", "via")]
    if base:
        problems.append(f"layers other than metal and via differ: {', '.join(base)}")
    emit("")
    for problem in problems:
        emit(f"problem: {problem}")
    emit(f"{len(rows)} layers, {len(differing)} differ, in {time.monotonic() - start:.1f} s")
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", default="pimseq")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--name", action="append", default=[], help="LAYER/DATATYPE=NAME for a layer the map lacks")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []

    def emit(text):
        print(text, flush=True)
        lines.append(text)

    try:
        passed = run(args, emit)
    except InputError as error:
        emit(f"mask list: {error}")
        passed = False
    emit("PASS" if passed else "FAIL")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
