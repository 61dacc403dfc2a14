#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FIGURE = re.compile(r"^FIGURE lane_to_beat_cycles (\d+)\s*$")


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def lef_masters(lef_paths):
    sizes = {}
    blocks = set()
    for path in lef_paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
            elif name and len(words) >= 2 and words[0] == "CLASS" and words[1].rstrip(";") == "BLOCK":
                blocks.add(name)
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return sizes, blocks


def read_def(path):
    units = None
    rows = []
    components = []
    in_components = False
    pending = ""
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "ROW":
            # ROW name site x y orient DO nx BY ny STEP sx sy
            if len(words) < 10 or words[6] != "DO" or words[8] != "BY":
                raise InputError(f"unparsed row in {path}: {line.strip()}")
            rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), words[2]))
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            in_components = False
        elif in_components:
            pending += " " + line.strip()
            if pending.rstrip().endswith(";"):
                fields = pending.split()
                if fields[0] != "-" or len(fields) < 3:
                    raise InputError(f"unparsed component in {path}: {pending.strip()}")
                components.append((fields[1], fields[2]))
                pending = ""
    if units is None or not rows or not components:
        raise InputError(f"{path} has no units, rows or components")
    return units, rows, components


def site_size(lef_paths, site):
    for path in lef_paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "SITE":
                name = words[1]
            elif name == site and len(words) >= 4 and words[0] == "SIZE":
                return float(words[1]), float(words[3].rstrip(";"))
    raise InputError(f"no site {site} in the LEF files")


def check_cells(def_path, lef_paths, slvt_limit):
    units, rows, components = read_def(def_path)
    sizes, blocks = lef_masters(lef_paths)
    missing = sorted({master for _, master in components if master not in sizes})
    if missing:
        raise InputError(f"no LEF size for {', '.join(missing[:5])}")

    macros = [master for _, master in components if master in blocks]
    physical = [master for _, master in components if master not in blocks and PHYSICAL_ONLY.match(master)]
    logic = [master for _, master in components if master not in blocks and not PHYSICAL_ONLY.match(master)]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = 100.0 * slvt / len(logic)
    verdict = "PASS" if share <= slvt_limit else "FAIL"
    print(f"slvt share        {share:5.1f} %  ({slvt} of {len(logic)} standard cells, not counting "
          f"{len(physical)} fill, tap and decap cells or {len(macros)} macros)  limit {slvt_limit:g} %  {verdict}")

    # Utilization counts cells and macros over the core box that the rows span, as the floorplan does
    site_width, site_height = site_size(lef_paths, rows[0][4])
    left = min(x for x, _, _, _, _ in rows) / units
    bottom = min(y for _, y, _, _, _ in rows) / units
    right = max(x / units + count_x * site_width for x, _, count_x, _, _ in rows)
    top = max(y / units + count_y * site_height for _, y, _, count_y, _ in rows)
    core_area = (right - left) * (top - bottom)
    cell_area = sum(sizes[master] for master in logic) + sum(sizes[m] for m in physical if m.startswith("TAPCELL"))
    macro_area = sum(sizes[master] for master in macros)
    print(f"utilization       {100.0 * (cell_area + macro_area) / core_area:5.1f} %  "
          f"(cells and taps {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core {right - left:.2f} x {top - bottom:.2f} um)  report only")
    return verdict == "PASS"


def check_beat_latency(log_path, cycle_limit):
    text = read_text(log_path)
    figures = [int(match.group(1)) for match in map(FIGURE.match, text.splitlines()) if match]
    if len(figures) != 1:
        raise InputError(f"{log_path} holds {len(figures)} lane_to_beat_cycles figures, expected one")
    bench_passed = "BENCH PASS" in text.splitlines()
    verdict = "PASS" if figures[0] <= cycle_limit and bench_passed else "FAIL"
    note = "" if bench_passed else "  (the bench did not pass, so its figure does not count)"
    print(f"lane to beat      {figures[0]:5d} core cycles  limit {cycle_limit}  {verdict}{note}")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--readpath-log", required=True)
    parser.add_argument("--slvt-limit", type=float, default=35.0)
    parser.add_argument("--beat-limit", type=int, default=8)
    args = parser.parse_args()

    results = []
    for check, arguments in ((check_cells, (args.def_path, args.lef, args.slvt_limit)),
                             (check_beat_latency, (args.readpath_log, args.beat_limit))):
        try:
            results.append(check(*arguments))
        except InputError as error:
            print(f"targets: {error}")
            results.append(False)
    print("PASS" if all(results) else "FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
