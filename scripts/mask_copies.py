#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

SITE_UM = 0.054
M2 = (20, 0)
M8 = (80, 0)
M8_PITCH_UM = 0.08


def read(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"mask copies: {path} has no cell {top}")
    return layout, cell


def add_m2_shape(layout, cell):
    box = cell.bbox()
    centre = box.center()
    width, length = round(0.018 / layout.dbu), round(0.5 / layout.dbu)
    shape = db.Box(centre.x, centre.y, centre.x + width, centre.y + length)
    cell.shapes(layout.layer(*M2)).insert(shape)
    return f"M2 box {shape} added"


def move_one_cell(layout, cell, master):
    for instance in cell.each_inst():
        if instance.cell.name == master:
            before = instance.trans
            instance.transform(db.Trans(round(SITE_UM / layout.dbu), 0))
            return f"{master} at {before} moved by one site to {instance.trans}"
    raise SystemExit(f"mask copies: no instance of {master} in {cell.name}")


def move_one_strap(layout, cell):
    layer = layout.find_layer(*M8)
    if layer is None:
        raise SystemExit(f"mask copies: {cell.name} has no M8 layer")
    straps = [shape for shape in cell.shapes(layer).each() if shape.is_path() or shape.is_box()]
    if not straps:
        raise SystemExit(f"mask copies: no M8 strap in {cell.name}")
    shape = min(straps, key=lambda item: (item.bbox().left, item.bbox().bottom))
    before = str(shape)
    box = shape.bbox()
    step = round(M8_PITCH_UM / layout.dbu)
    shape.transform(db.Trans(step, 0) if box.width() < box.height() else db.Trans(0, step))
    return f"M8 strap {before} moved by one track to {shape}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="pimseq")
    parser.add_argument("--added")
    parser.add_argument("--moved")
    parser.add_argument("--strap")
    parser.add_argument("--master", default="TIEHIx1_ASAP7_75t_R")
    args = parser.parse_args()

    if args.added:
        layout, cell = read(args.gds, args.top)
        print(add_m2_shape(layout, cell))
        layout.write(args.added)

    if args.moved:
        layout, cell = read(args.gds, args.top)
        print(move_one_cell(layout, cell, args.master))
        layout.write(args.moved)

    if args.strap:
        layout, cell = read(args.gds, args.top)
        print(move_one_strap(layout, cell))
        layout.write(args.strap)
    return 0


if __name__ == "__main__":
    sys.exit(main())
