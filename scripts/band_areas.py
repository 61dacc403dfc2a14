#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

BANDS = ("south", "row_a", "ring", "row_b")
SKIPPED = ("FILLER", "DECAP", "TAPCELL")


class InputError(Exception):
    pass


def cell_areas(platform):
    areas = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        master = None
        for line in open(path):
            found = re.match(r"MACRO (\S+)", line)
            if found:
                master = found.group(1)
            size = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if size and master:
                areas[master] = float(size.group(1)) * float(size.group(2))
    if not areas:
        raise InputError(f"no cell sizes under {platform}/lef")
    return areas


def outline(path):
    values = {}
    for line in open(path):
        key, *numbers = line.split()
        values[key] = [float(number) for number in numbers]
    for key in ("core_size_um", "ring_band_um"):
        if key not in values:
            raise InputError(f"{path} has no {key}")
    return values


# UNITS
# A cell belongs to the unit whose instance name leads its own; clock, repair and hold buffers that the
# layout adds carry no unit and are counted apart.

def unit_of(name):
    found = re.match(r"\\?(u_[A-Za-z]+[0-9]*)[./\\]", name)
    return found.group(1) if found else "(layout)"


def read_cells(path, areas, band_of, macros):
    placed = collections.defaultdict(collections.Counter)
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line) if inside else None
        if not found:
            continue
        name, master = found.group(1), found.group(2)
        if master.startswith(SKIPPED):
            continue
        if master.startswith("fakeram"):
            macros.append((int(found.group(4)), areas[master]))
            continue
        if master not in areas:
            raise InputError(f"no size for {master}")
        placed[unit_of(name)][band_of(int(found.group(4)))] += areas[master]
    if not placed:
        raise InputError(f"no placed cells in {path}")
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--operand-height", type=float, default=42.0)
    parser.add_argument("--units", type=float, default=1000.0)
    parser.add_argument("--core-origin", type=float, default=1.08)
    args = parser.parse_args()

    try:
        areas = cell_areas(args.platform)
        record = outline(args.outline)
        band_low, band_high = record["ring_band_um"]
        row_a_low = band_low - args.operand_height

        def band_of(y):
            y = y / args.units
            return "south" if y < row_a_low else "row_a" if y < band_low else "ring" if y < band_high else "row_b"

        macros = []
        placed = read_cells(args.def_path, areas, band_of, macros)
    except (OSError, InputError) as error:
        print(f"band areas: {error}")
        return 2

    width, height = record["core_size_um"]
    print(f"core {width:.3f} x {height:.3f} um, row A from {row_a_low:.3f}, ring band {band_low:.3f} to {band_high:.3f}")
    print(f"{'unit':14s} {'area':>8s} " + " ".join(f"{band:>8s}" for band in BANDS) + "  side of the band")
    totals = collections.Counter()
    for unit in sorted(placed, key=lambda name: -sum(placed[name].values())):
        counts = placed[unit]
        north = counts["row_b"] + counts["ring"] / 2
        south = counts["south"] + counts["row_a"] + counts["ring"] / 2
        side = "band" if counts["ring"] > sum(counts.values()) / 2 else "north" if north > south else "south"
        print(f"{unit:14s} {sum(counts.values()):8.1f} " + " ".join(f"{counts[band]:8.1f}" for band in BANDS) + f"  {side}")
        totals.update(counts)
    print(f"{'all':14s} {sum(totals.values()):8.1f} " + " ".join(f"{totals[band]:8.1f}" for band in BANDS))

    # Free area of each band, its rows less the SRAMs that stand in it, and the density of the cells placed there
    low = args.core_origin
    edges = {"south": (low, row_a_low), "row_a": (row_a_low, band_low), "ring": (band_low, band_high),
             "row_b": (band_high, low + height)}
    blocked = collections.Counter(band_of(y) for y, _ in macros)
    macro_area = collections.Counter()
    for y, area in macros:
        macro_area[band_of(y)] += area
    print(f"{'band':14s} {'height':>8s} {'free um2':>9s} {'cells um2':>9s} {'density':>8s}")
    for band in BANDS:
        band_height = edges[band][1] - edges[band][0]
        free = band_height * width - macro_area[band]
        print(f"{band:14s} {band_height:8.2f} {free:9.1f} {totals[band]:9.1f} {100 * totals[band] / free:7.1f}%"
              f"  ({blocked[band]} SRAMs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
