#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys

COLUMNS = ("instance", "cell", "total_w")
FIGURES = ("power_mw", "macro_power_mw")

# The first rule that matches an instance sets its group. The clock tree is taken by name because
# the layout tool names every tree buffer clkbuf, and in release 1.0 every driver of a clock net is one.
RULES = (
    ("macros", "cell", r"fakeram"),
    ("fill, tap and decap", "cell", r"(FILLER|TAPCELL|DECAP)"),
    ("clock tree buffers", "instance", r"clkbuf"),
    ("SRAM clock buffers", "instance", r"sram_clock_buffer"),
    ("hold cells", "instance", r"hold\d+$"),
    ("placement buffers", "instance", r"rebuffer\d+$"),
    ("port buffers", "instance", r"((input|output)\d+|scan_in_buffer|scan_out_buffer)"),
    ("slew buffers", "instance", r"load_slew\d+$"),
    ("clock gates", "cell", r"ICG"),
    ("registers", "cell", r"(SDF|DFF|DLL|ASYNC)"),
    ("other logic", "cell", r""),
)


class InputError(Exception):
    pass


def read_instances(path):
    rules = [(group, field, re.compile(pattern)) for group, field, pattern in RULES]
    counts = {group: 0 for group, _, _ in RULES}
    power = {group: 0.0 for group, _, _ in RULES}
    try:
        with open(path, newline="") as table:
            reader = csv.DictReader(table, delimiter="\t")
            missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
            if missing:
                raise InputError(f"{path} has no column {', '.join(missing)}")
            for row in reader:
                try:
                    watts = float(row["total_w"])
                except (TypeError, ValueError):
                    raise InputError(f"{path}:{reader.line_num}: unparsed power {row['total_w']!r}")
                if not row["instance"] or not row["cell"]:
                    raise InputError(f"{path}:{reader.line_num}: instance or cell is empty")
                group = next(group for group, field, pattern in rules if pattern.match(row[field]))
                counts[group] += 1
                power[group] += watts * 1000.0
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not sum(counts.values()):
        raise InputError(f"{path} holds no instances")
    return counts, power


def read_figures(path):
    try:
        with open(path) as report:
            figures = json.load(report).get("figures", {})
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except (ValueError, AttributeError) as error:
        raise InputError(f"{path} is not a sign-off report: {error}")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path} has no figure {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        counts, power = read_instances(args.instances)
        figures = read_figures(args.report)
    except InputError as error:
        print(f"power groups: {error}")
        print("FAIL")
        return 2

    # GROUP TABLE
    print(f"{'group':34s}{'cells':>8s}{'mW':>10s}")
    for group, _, _ in RULES:
        print(f"{group:34s}{counts[group]:8d}{power[group]:10.3f}")
    cells = sum(count for group, count in counts.items() if group not in ("macros", "fill, tap and decap"))
    standard = sum(watts for group, watts in power.items() if group != "macros")
    print(f"{'standard cells':34s}{cells:8d}{standard:10.3f}")

    # SIGN-OFF FIGURES
    # The sign-off macro figure adds each SRAM's stated power to its Liberty power, so it can exceed the
    # macro row above
    logic = figures["power_mw"] - figures["macro_power_mw"]
    print(f"{'report power_mw':42s}{figures['power_mw']:10.3f}")
    print(f"{'report macro_power_mw':42s}{figures['macro_power_mw']:10.3f}")
    print(f"{'macro_power_mw less the macro row':42s}{figures['macro_power_mw'] - power['macros']:10.3f}")
    print(f"{'logic power (power_mw - macro_power_mw)':42s}{logic:10.3f}")
    print(f"{'standard cells less logic power':42s}{standard - logic:10.3f}")
    if power["fill, tap and decap"] != 0.0:
        print("fill, tap and decap cells carry power, so the power data does not match the layout")
        print("FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
