#!/usr/bin/env python3
import argparse
import hashlib
import sys

import klayout.db as db

HEADER = "# mask record"


class InputError(Exception):
    pass


# DIGESTS
# A layer's digest is built over the hierarchy: each cell hashes its own shapes on the layer, sorted, and
# every placement of each child that has shapes there, with that child's digest. Two layouts with the same
# top digest on a layer have the same flattened shapes on it, and the walk reads each cell only once.

def load(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    cell = layout.cell(top)
    if cell is None or not cell.is_top():
        raise InputError(f"{path} has no top cell {top}")
    return layout, cell


def placements(layout):
    placed = {}
    for cell in layout.each_cell():
        children = {}
        for instance in cell.each_inst():
            text = str(instance.cplx_trans)
            if instance.is_regular_array():
                text += f" array {instance.na}x{instance.nb} {instance.a} {instance.b}"
            children.setdefault(instance.cell_index, []).append(text)
        placed[cell.cell_index()] = {child: sorted(texts) for child, texts in children.items()}
    return placed


def layer_digest(layout, layer, placed, order):
    digests, counts = {}, {}
    for index in order:
        cell = layout.cell(index)
        shapes = sorted(str(shape) for shape in cell.shapes(layer).each())
        count = len(shapes)
        entries = []
        for child, texts in sorted(placed[index].items(), key=lambda item: layout.cell(item[0]).name):
            if child not in digests:
                continue
            copies = sum(_copies(text) for text in texts)
            count += copies * counts[child]
            entries.append(f"{layout.cell(child).name} {digests[child]} " + ";".join(texts))
        if not shapes and not entries:
            continue
        hasher = hashlib.sha256()
        for line in shapes + entries:
            hasher.update(line.encode())
            hasher.update(b"\n")
        digests[index], counts[index] = hasher.hexdigest(), count
    return digests, counts


def _copies(text):
    if " array " not in text:
        return 1
    columns, rows = text.split(" array ")[1].split()[0].split("x")
    return int(columns) * int(rows)


def record(path, top):
    layout, cell = load(path, top)
    placed = placements(layout)
    order = list(layout.each_cell_bottom_up())
    rows = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        digests, counts = layer_digest(layout, layer, placed, order)
        index = cell.cell_index()
        rows.append((info.layer, info.datatype, counts.get(index, 0), digests.get(index, "-")))
    rows.sort()
    return layout.dbu, rows


# FILES

def write(path, dbu, rows, top):
    with open(path, "w") as out:
        out.write(f"{HEADER}: top {top}, database unit {dbu:g} um, {len(rows)} layers\n")
        out.write("# layer\tdatatype\tshapes\tdigest\n")
        for layer, datatype, count, digest in rows:
            out.write(f"{layer}\t{datatype}\t{count}\t{digest}\n")


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith(HEADER):
        raise InputError(f"{path} is not a mask record")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.isdigit() for field in fields[:3]):
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        rows[(int(fields[0]), int(fields[1]))] = (int(fields[2]), fields[3])
    if not rows:
        raise InputError(f"{path} holds no layer")
    return lines[0], rows


def compare(record_path, gds, top):
    header, expected = read(record_path)
    dbu, rows = record(gds, top)
    built = {(layer, datatype): (count, digest) for layer, datatype, count, digest in rows}
    differ = []
    for key in sorted(set(expected) | set(built)):
        old, new = expected.get(key), built.get(key)
        if old == new:
            continue
        if old is None:
            differ.append(f"{key[0]}/{key[1]}: not in the record, {new[0]} shapes in the layout")
        elif new is None:
            differ.append(f"{key[0]}/{key[1]}: {old[0]} shapes in the record, layer missing from the layout")
        else:
            differ.append(f"{key[0]}/{key[1]}: {old[0]} shapes in the record, {new[0]} in the layout, digest differs")
    wanted = f"database unit {dbu:g} um"
    if wanted not in header:
        differ.append(f"record header '{header}' lacks '{wanted}'")
    return len(built), differ


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["write", "compare"])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--top", default="pimseq")
    args = parser.parse_args()

    try:
        if args.mode == "write":
            dbu, rows = record(args.gds, args.top)
            write(args.record, dbu, rows, args.top)
            print(f"mask record: {len(rows)} layers of {args.gds} written to {args.record}")
            return 0
        count, differ = compare(args.record, args.gds, args.top)
    except InputError as error:
        print(f"mask record: {error}")
        return 2
    for line in differ:
        print(f"differs {line}")
    if differ:
        print(f"mask record: FAIL, {len(differ)} of {count} layers differ from {args.record}")
        return 1
    print(f"mask record: PASS, {count} layers of {args.gds} equal to {args.record}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
