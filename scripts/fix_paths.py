#!/usr/bin/env python3
"""Setup and hold of every register that a metal-only fix changes, from the sign-off's timing tables."""
import argparse
import sys
from pathlib import Path


def read_changed(path):
    names = []
    for line in Path(path).read_text().splitlines():
        name = line.split("#", 1)[0].strip()
        if name:
            names.append(name)
    if not names:
        raise ValueError(f"{path} lists no register")
    return names


def read_used_flops(path):
    flops = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: unparsed line")
        if fields[1].startswith(("SDF", "DFF")) and fields[0].startswith("spare"):
            flops.add(fields[0])
    return sorted(flops)


def worst_slacks(table):
    slacks = {}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            raise ValueError(f"{table}:{number}: unparsed slack line")
        kind = {"max": "setup", "min": "hold"}.get(fields[1])
        if kind is None:
            raise ValueError(f"{table}:{number}: unparsed slack line")
        endpoint = fields[5]
        value = float(fields[4]) * 1000
        key = (endpoint, kind)
        if key not in slacks or value < slacks[key][0]:
            slacks[key] = (value, fields[6])
    if not slacks:
        raise ValueError(f"{table} holds no slack line")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed", required=True, help="base registers whose next state the fix changes")
    parser.add_argument("--mapped", required=True, help="the mapped patch, for the spare flops that it uses")
    parser.add_argument("--timing", nargs="+", required=True, metavar="GRADE=DIR",
                        help="the sign-off's timing folder of each grade")
    parser.add_argument("--hold-margin-ps", type=float, default=6.0)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    registers = read_changed(args.changed) + read_used_flops(args.mapped)
    rows, failures = [], []
    for entry in args.timing:
        grade, _, folder = entry.partition("=")
        for corner in args.corners:
            table = Path(folder) / "func" / corner / "sta.tsv"
            slacks = worst_slacks(table)
            for register in registers:
                matches = [key for key in slacks if key[0].split("$")[0].rsplit("/", 1)[0] == register
                           and key[0].endswith("/D")]
                for kind in ("setup", "hold"):
                    found = [slacks[key] for key in matches if key[1] == kind]
                    if not found:
                        failures.append(f"{register}: no {kind} slack at {grade} {corner}")
                        continue
                    value, start = min(found)
                    bound = 0.0 if kind == "setup" else args.hold_margin_ps
                    ok = value >= bound
                    rows.append((register, grade, corner, kind, value, start, ok))
                    if not ok:
                        failures.append(f"{register}: {kind} {value:.1f} ps at {grade} {corner}, under {bound:.1f} ps")

    print(f"{'register':34s} {'grade':>5s} {'corner':>6s} {'check':>5s} {'slack ps':>9s}  startpoint")
    for register, grade, corner, kind, value, start, ok in rows:
        flag = "" if ok else "  FAIL"
        print(f"{register:34s} {grade:>5s} {corner:>6s} {kind:>5s} {value:9.1f}  {start}{flag}")
    for kind in ("setup", "hold"):
        values = [row for row in rows if row[3] == kind]
        if values:
            worst = min(values, key=lambda row: row[4])
            print(f"worst {kind}: {worst[4]:.1f} ps at {worst[0]} ({worst[1]} MHz, {worst[2]})")
    if failures:
        for failure in failures:
            print("FAIL", failure)
        return 1
    print(f"PASS: {len(registers)} registers at {len(args.timing)} grades")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        sys.exit(f"fix_paths: {error}")
