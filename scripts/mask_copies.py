#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

SITE_UM = 0.054
M2 = (20, 0)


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="pimseq")
    parser.add_argument("--added", required=True)
    parser.add_argument("--moved", required=True)
    parser.add_argument("--master", default="TIEHIx1_ASAP7_75t_R")
    args = parser.parse_args()

    layout, cell = read(args.gds, args.top)
    print(add_m2_shape(layout, cell))
    layout.write(args.added)

    layout, cell = read(args.gds, args.top)
    print(move_one_cell(layout, cell, args.master))
    layout.write(args.moved)
    return 0


if __name__ == "__main__":
    sys.exit(main())
