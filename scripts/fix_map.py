#!/usr/bin/env python3
"""Map a metal-only patch, written in spare cell types, onto the free spare cells of a base layout."""
import argparse
import collections
import re
import sys

TYPES = {
    "nand2": (("nand2_0", "nand2_1"), ("A", "B"), "Y"),
    "nor2": (("nor2_0", "nor2_1"), ("A", "B"), "Y"),
    "inv": (("inv_0", "inv_1"), ("A",), "Y"),
    "aoi22": (("aoi22",), ("A1", "A2", "B1", "B2"), "Y"),
    "oai22": (("oai22",), ("A1", "A2", "B1", "B2"), "Y"),
    "xor2": (("xor2",), ("A", "B"), "Y"),
    "buf": (("buf",), ("A",), "Y"),
    "hold": (("hold",), ("A",), "Y"),
    "flop": (("flop_0", "flop_1"), ("D",), "QN"),
}


class PatchError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_components(def_path):
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y = match.groups()
                    places[plain(name)] = (master, int(x), int(y))
    if not places:
        raise PatchError(f"no placed components in {def_path}")
    return places


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: plain(net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[plain(name)] = (master, pins)
    if not cells:
        raise PatchError(f"no cells in {path}")
    return cells


def read_plan(path):
    spares = {}
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "cell":
                continue
            _, name, master, x, y, _, _, _, cluster, domain, role = fields
            spares[name] = dict(master=master, cluster=cluster, domain=domain, role=role)
    if not spares:
        raise PatchError(f"no spare cells in {path}")
    return spares


def read_patch(path):
    cells, rewires, moves = [], [], []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].rstrip()
        if not line.strip():
            continue
        fields = line.split("\t")
        if fields[0] == "rewire" and len(fields) == 4:
            rewires.append((fields[1], fields[2], fields[3]))
        elif fields[0] == "move" and len(fields) == 3:
            moves.append((fields[1], fields[2]))
        elif len(fields) == 4 and fields[1] in TYPES:
            pins = dict(item.split("=", 1) for item in fields[3].split())
            cells.append(dict(name=fields[0], type=fields[1], anchor=fields[2], pins=pins, line=number))
        else:
            raise PatchError(f"{path}:{number}: unparsed line: {line}")
    return cells, rewires, moves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True, help="the base's spare plan")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    places = read_components(args.def_path)
    netlist = read_netlist(args.netlist)
    spares = read_plan(args.plan)
    patch_cells, rewires, moves = read_patch(args.patch)

    # Base nets by driver pin, and every spare that is still as the base left it
    def base_net(reference):
        instance, pin = reference.rsplit("/", 1)
        if instance not in netlist or pin not in netlist[instance][1]:
            raise PatchError(f"no pin {reference} in the base netlist")
        return netlist[instance][1][pin]

    free = collections.defaultdict(list)
    for name, spare in spares.items():
        if name not in places or name not in netlist:
            raise PatchError(f"spare {name} is not in the base layout")
        free[spare["role"], spare["domain"]].append(name)

    def anchor_centre(pattern):
        # Only * is a wildcard, so that bus brackets match themselves
        regex = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        points = [(x, y) for name, (_, x, y) in places.items() if regex.match(name)]
        if not points:
            raise PatchError(f"anchor {pattern} matches no base cell")
        return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)

    # MAPPING
    chosen = {}
    report = []
    for cell in patch_cells:
        roles = TYPES[cell["type"]][0]
        cx, cy = anchor_centre(cell["anchor"])
        options = [(abs(places[s][1] - cx) + abs(places[s][2] - cy), s)
                   for role in roles for s in free[role, "clk_core"]]
        if not options:
            raise PatchError(f"no free spare {cell['type']} for {cell['name']}")
        distance, spare = min(options)
        free[spares[spare]["role"], "clk_core"].remove(spare)
        chosen[cell["name"]] = spare
        report.append((cell["name"], cell["type"], spare, distance))

    def resolve(value, spare):
        if value == "low":
            return spares[spare]["cluster"] + "_low"
        if "/" in value:
            head, pin = value.rsplit("/", 1)
            if head in chosen:
                return netlist[chosen[head]][1][pin]
            return base_net(value)
        return value

    # EDITS AND THE MAPPED NETLIST
    edits, mapped, touched = [], [], set()
    new_nets = set()
    for cell in patch_cells:
        spare = chosen[cell["name"]]
        master, base_pins = netlist[spare]
        inputs, output = TYPES[cell["type"]][1], TYPES[cell["type"]][2]
        for pin in list(inputs) + [output]:
            if pin not in cell["pins"]:
                if cell["type"] == "flop" and pin == "QN":
                    continue
                raise PatchError(f"{cell['name']} leaves pin {pin} unset")
        connections = dict(base_pins)
        for pin, value in cell["pins"].items():
            net = resolve(value, spare)
            if pin == output:
                new_nets.add(net)
            connections[pin] = net
            if net != base_pins.get(pin):
                edits.append(("connect", spare, pin, net))
                touched.add(net)
                if base_pins.get(pin):
                    touched.add(base_pins[pin])
        for pin in sorted(connections):
            mapped.append((spare, master, pin, connections[pin] or "-"))
    for instance, pin, net in rewires:
        if instance not in netlist or pin not in netlist[instance][1]:
            raise PatchError(f"no pin {instance}/{pin} in the base netlist")
        edits.append(("connect", instance, pin, net))
        touched.update((net, netlist[instance][1][pin]))
    for source, target in moves:
        from_net, to_net = base_net(source), base_net(target)
        edits.append(("move_loads", from_net, to_net))
        touched.update((from_net, to_net))
        for reference in (source, target):
            instance = reference.rsplit("/", 1)[0]
            master, pins = netlist[instance]
            for pin in sorted(pins):
                mapped.append((instance, master, pin, pins[pin] or "-"))
    for net in new_nets:
        if net in {n for _, pins in netlist.values() for n in pins.values()}:
            raise PatchError(f"new net {net} is already in the base")

    out = args.out
    with open(f"{out}/mapped.tsv", "w") as table:
        table.write("# instance\tmaster\tpin\tnet\n")
        for row in mapped:
            table.write("\t".join(row) + "\n")
    with open(f"{out}/edits.tcl", "w") as script:
        for net in sorted(new_nets):
            script.write(f"fix_create_net {{{net}}}\n")
        for edit in edits:
            script.write(" ".join(["fix_" + edit[0]] + [f"{{{word}}}" for word in edit[1:]]) + "\n")
    with open(f"{out}/touched_nets.txt", "w") as listing:
        for net in sorted(touched):
            listing.write(net + "\n")
    with open(f"{out}/used_cells.txt", "w") as listing:
        for spare in sorted(chosen.values()):
            listing.write(spare + "\n")

    dbu = 1000
    with open(f"{out}/map_report.txt", "w") as text:
        text.write(f"{len(chosen)} spare cells used, {len(edits)} edits, {len(touched)} nets touched\n")
        for name, kind, spare, distance in report:
            x, y = places[spare][1] / dbu, places[spare][2] / dbu
            text.write(f"{name:12s} {kind:6s} {spare:20s} at ({x:8.3f}, {y:8.3f}) um, {distance / dbu:6.2f} um from its anchor\n")
    print(open(f"{out}/map_report.txt").read(), end="")


if __name__ == "__main__":
    try:
        main()
    except (PatchError, OSError) as error:
        sys.exit(f"fix_map: {error}")
