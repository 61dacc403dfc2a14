#!/usr/bin/env python3
import argparse
import collections
import sys

parser = argparse.ArgumentParser(
    description="Count the nets that share a global routing cell with the patch's nets, the bound on the "
    "nets that the router may draw again")
parser.add_argument("--guides", required=True, help="global route guides of the patched layout")
parser.add_argument("--nets", required=True, help="the patch's nets, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read_guides(path):
    guides = collections.defaultdict(list)
    name = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "(":
                continue
            if words[0] == ")":
                name = None
                continue
            if name is None:
                name = words[0].replace("\\", "")
                continue
            if len(words) != 5:
                sys.exit(f"fix_neighbours: unparsed guide line for {name}: {line.strip()}")
            x0, y0, x1, y1 = map(int, words[:4])
            guides[name].append((x0, y0, x1, y1))
    return guides


guides = read_guides(args.guides)
patch_nets = [line.strip() for line in open(args.nets) if line.strip()]
if not patch_nets:
    sys.exit("fix_neighbours: the patch lists no net")
missing = [net for net in patch_nets if net not in guides]
if missing:
    sys.exit(f"fix_neighbours: no guides for {len(missing)} of the patch's nets, among them {missing[:5]}")

# The routing cell is the smallest guide edge in the file
cell = min(min(x1 - x0, y1 - y0) for boxes in guides.values() for x0, y0, x1, y1 in boxes if x1 > x0 and y1 > y0)


def cells(box):
    x0, y0, x1, y1 = box
    for x in range(x0 // cell, (x1 - 1) // cell + 1):
        for y in range(y0 // cell, (y1 - 1) // cell + 1):
            yield x, y


patch_cells = set()
for net in patch_nets:
    for box in guides[net]:
        patch_cells.update(cells(box))

neighbours = set()
patch_set = set(patch_nets)
for net, boxes in guides.items():
    if net in patch_set:
        continue
    if any(not patch_cells.isdisjoint(cells(box)) for box in boxes):
        neighbours.add(net)

with open(args.out, "w") as out:
    out.write(f"routing cell {cell} database units\n")
    out.write(f"patch nets {len(patch_nets)}\n")
    out.write(f"routing cells of the patch {len(patch_cells)}\n")
    out.write(f"neighbours {len(neighbours)}\n")
    out.write(f"bound {len(patch_nets) + len(neighbours)}\n")
    for net in sorted(neighbours):
        out.write(f"neighbour {net}\n")
print(f"fix_neighbours: {len(patch_nets)} patch nets in {len(patch_cells)} routing cells, "
      f"{len(neighbours)} neighbours, bound {len(patch_nets) + len(neighbours)}")
