#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="List the nets whose wiring differs between two routed DEFs, and fail if a clock net is among them")
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--clock-nets", default="clk_* clknet_*",
                    help="name patterns of the clock nets, whose wiring must stay as it was")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def nets(path):
    found = {}
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        sys.exit(f"eco_wires: {path} has no NETS section")
    for block in text[start.end():end.start()].split(";\n"):
        block = block.strip()
        if not block.startswith("-"):
            continue
        name = block.split()[1]
        routed = block.find("+ ROUTED")
        found[name] = " ".join(block[routed:].split()) if routed >= 0 else ""
    if not found:
        sys.exit(f"eco_wires: no net read from {path}")
    return found


start = nets(args.start)
final = nets(args.final)
changed = sorted(name for name in start.keys() & final.keys() if start[name] != final[name])
added = sorted(final.keys() - start.keys())
removed = sorted(start.keys() - final.keys())
patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in args.clock_nets.split()]
clocks = [name for name in changed if any(pattern.match(name) for pattern in patterns)]

with open(args.out, "w") as out:
    for label, names in (("changed", changed), ("added", added), ("removed", removed)):
        for name in names:
            out.write(f"{label}\t{name}\n")
print(f"eco_wires: {len(changed)} nets rewired, {len(added)} added, {len(removed)} removed, "
      f"{len(clocks)} clock nets rewired{': ' + ' '.join(clocks) if clocks else ''}")
print("FAIL" if clocks else "PASS")
sys.exit(1 if clocks else 0)
