#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

DOMAINS = ("clk_core", "clk_lane0", "clk_lane1", "clk_lane2", "clk_lane3", "clk_csr")
GATE_UNITS = ("u_packer0", "u_packer1", "u_egress")
ROLES = {
    "nand2_0": "NAND2x1p5_ASAP7_75t_R",
    "nand2_1": "NAND2x1p5_ASAP7_75t_R",
    "nor2_0": "NOR2x1p5_ASAP7_75t_R",
    "nor2_1": "NOR2x1p5_ASAP7_75t_R",
    "inv_0": "INVx2_ASAP7_75t_R",
    "inv_1": "INVx2_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "xor2": "XOR2x2_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "hold": "HB4xp67_ASAP7_75t_R",
    "flop_0": "SDFHx1_ASAP7_75t_R",
    "flop_1": "SDFHx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
}
GATE_TYPES = ("nand2", "nor2", "inv", "aoi22", "oai22", "xor2", "buf", "hold")
NEAR_TYPES = ("nand2", "nor2", "inv", "buf")
REVISION_BITS = 16

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
SPARE = re.compile(r"(?:^|\.)spare(\d{3})_(\w+)$")
REVISION = re.compile(r"u_revision\.g_bit\D*(\d+)\D*\.(u_high|u_low)$")
TIE_MASTER = {"u_high": re.compile(r"^TIEHIx1_ASAP7_75t_"), "u_low": re.compile(r"^TIELOx1_ASAP7_75t_")}
ROTATED = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def role_type(role):
    return role.rsplit("_", 1)[0] if role[-2:] in ("_0", "_1") else role


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        macro = pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = {"size": None, "pins": {}}
                    masters[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    macro["pins"][pin] = ["INOUT", "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    macro["pins"][pin][0] = words[1].rstrip(";")
                elif pin and words[0] == "USE":
                    macro["pins"][pin][1] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


# DEF

class Layout:
    def __init__(self):
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.special_nets = set()
        self.pin_net = {}


def read_def(path):
    layout = Layout()
    declared = {}
    section = None
    statement = []
    net = None
    collecting = False
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if section == "NETS":
                if text[0] == "-":
                    words = text.split()
                    net = words[1]
                    layout.nets[net] = []
                    collecting = True
                    words = words[2:]
                elif collecting:
                    words = text.split()
                else:
                    if text.startswith("END NETS"):
                        section = None
                    continue
                index = 0
                while collecting and index < len(words):
                    word = words[index]
                    if word == "(":
                        instance, pin = words[index + 1], words[index + 2]
                        layout.nets[net].append((instance, pin))
                        layout.pin_net[(instance, pin)] = net
                        index = words.index(")", index) + 1
                    elif word in ("+", ";") or word.endswith(";"):
                        collecting = False
                    else:
                        raise InputError(f"unparsed net {net} in {path}: {text}")
                continue
            if section in ("COMPONENTS", "PINS"):
                if text.startswith("END " + section):
                    if statement:
                        raise InputError(f"unfinished {section} statement in {path}: {' '.join(statement)}")
                    section = None
                    continue
                statement.append(text)
                if text.endswith(";"):
                    read_statement(layout, section, " ".join(statement), path)
                    statement = []
                continue
            if section:
                if text.startswith("END " + section):
                    section = None
                elif section == "SPECIALNETS" and text.startswith("- "):
                    layout.special_nets.add(text.split()[1])
                continue
            words = text.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout.units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                section = words[0]
                declared[section] = int(words[1])
            elif words[0] in ("SPECIALNETS", "VIAS", "REGIONS", "GROUPS", "BLOCKAGES", "NONDEFAULTRULES",
                              "PROPERTYDEFINITIONS", "STYLES", "FILLS", "SLOTS", "SCANCHAINS"):
                section = words[0]
            elif words[:2] == ["END", "DESIGN"]:
                ended = True

    if layout.units is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
    if not ended:
        raise InputError(f"{path} ends before END DESIGN")
    found = {"COMPONENTS": len(layout.components), "PINS": len(layout.ports), "NETS": len(layout.nets)}
    for name, count in found.items():
        if name not in declared:
            raise InputError(f"{path} has no {name} section")
        if declared[name] != count:
            raise InputError(f"{path} declares {declared[name]} {name} and holds {count}")
    return layout


def read_statement(layout, section, text, path):
    words = text.rstrip(";").split()
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"unparsed {section} statement in {path}: {text}")
    if section == "COMPONENTS":
        if len(words) < 3:
            raise InputError(f"unparsed component in {path}: {text}")
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
        layout.components[words[1]] = (words[2], place)
    else:
        fields = {word: words[at + 1] for at, word in enumerate(words[:-1]) if words[at - 1] == "+"}
        layout.ports[words[1]] = (fields.get("NET", words[1]), fields.get("DIRECTION", "INOUT"))


# CONNECTIVITY

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.units = layout.units
        missing = sorted({master for master, _ in layout.components.values() if master not in masters})
        if missing:
            raise InputError(f"no LEF for {len(missing)} masters, for instance {', '.join(missing[:5])}")
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                # An input port drives its net as an output pin does
                if instance == "PIN":
                    if pin not in layout.ports:
                        raise InputError(f"net {plain(net)} names a port {pin} that PINS does not hold")
                    driving = {"INPUT": True, "OUTPUT": False}.get(layout.ports[pin][1])
                else:
                    if instance not in layout.components:
                        raise InputError(f"net {plain(net)} names {plain(instance)}, which COMPONENTS does not hold")
                    pins = masters[layout.components[instance][0]]["pins"]
                    if pin not in pins:
                        raise InputError(f"net {plain(net)} names pin {pin}, which {plain(instance)} does not have")
                    driving = {"OUTPUT": True, "INPUT": False}.get(pins[pin][0])
                if driving is True:
                    self.drivers[net].append((instance, pin))
                elif driving is False:
                    self.loads[net].append((instance, pin))
        self.sources = {}

    def master(self, instance):
        return self.layout.components[instance][0]

    def net(self, instance, pin):
        return self.layout.pin_net.get((instance, pin))

    def signal_pins(self, instance, direction):
        pins = self.masters[self.master(instance)]["pins"]
        return [pin for pin, (way, use) in pins.items() if way == direction and use not in ("POWER", "GROUND")]

    def has_loads(self, instance, pin):
        net = self.net(instance, pin)
        return net is not None and bool(self.loads.get(net))

    def box(self, instance):
        master, place = self.layout.components[instance]
        if place is None:
            raise InputError(f"{plain(instance)} is not placed")
        width, height = self.masters[master]["size"]
        if place[2] in ROTATED:
            width, height = height, width
        return place[0] / self.units, place[1] / self.units, width, height

    def centre(self, instance):
        x, y, width, height = self.box(instance)
        return x + width / 2, y + height / 2

    def area(self, instance):
        width, height = self.masters[self.master(instance)]["size"]
        return width * height

    def clock_source(self, instance):
        """The port that a register's clock comes from, through buffers, inverters and clock gates."""
        start = self.net(instance, "CLK")
        if start is None:
            return None, "CLK is open"
        if start in self.sources:
            return self.sources[start]
        net = start
        seen = set()
        result = None
        while result is None:
            if net is None:
                result = (None, "open input on the clock path")
                break
            if net in seen:
                result = (None, f"loop at net {plain(net)}")
                break
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                result = (None, f"net {plain(net)} has {len(drivers)} drivers")
                break
            driver, pin = drivers[0]
            if driver == "PIN":
                result = (pin, None)
                break
            inputs = self.signal_pins(driver, "INPUT")
            if pin == "GCLK" and "CLK" in inputs:
                net = self.net(driver, "CLK")
            elif len(inputs) == 1:
                net = self.net(driver, inputs[0])
            else:
                result = (None, f"driven by {plain(driver)} ({self.master(driver)})")
        self.sources[start] = result
        return result


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# SPATIAL INDEX
# Each item is filed under a point whose Manhattan distance to the query never exceeds the
# item's own distance, so a ring of buckets can be skipped once its nearest edge is too far.

class Grid:
    def __init__(self, items, size=10.0):
        self.size = size
        self.buckets = defaultdict(list)
        for x, y, item in items:
            self.buckets[(int(x // size), int(y // size))].append(item)
        keys = list(self.buckets) or [(0, 0)]
        self.low = (min(key[0] for key in keys), min(key[1] for key in keys))
        self.high = (max(key[0] for key in keys), max(key[1] for key in keys))

    def rings(self, x, y):
        if not self.buckets:
            return
        column, row = int(x // self.size), int(y // self.size)
        reach = max(abs(column - self.low[0]), abs(column - self.high[0]),
                    abs(row - self.low[1]), abs(row - self.high[1]))
        for step in range(reach + 1):
            items = []
            for across in range(column - step, column + step + 1):
                rows = (row - step, row + step) if abs(across - column) < step else range(row - step, row + step + 1)
                for down in set(rows):
                    items.extend(self.buckets.get((across, down), ()))
            yield max(0.0, (step - 1) * self.size), items

    def nearest(self, x, y, measure):
        best = (float("inf"), None)
        for bound, items in self.rings(x, y):
            if bound > best[0]:
                break
            for item in items:
                best = min(best, (measure(item), item))
        return best

    def within(self, x, y, measure, radius):
        found = []
        for bound, items in self.rings(x, y):
            if bound > radius:
                break
            found.extend((measure(item), item) for item in items)
        return sorted(entry for entry in found if entry[0] <= radius + 1e-9)


# CLUSTERS

class Cluster:
    def __init__(self, number):
        self.number = number
        self.name = f"spare{number}"
        self.cells = {}
        self.problems = []
        self.domain = None
        self.tie_net = None
        self.unit = None

    def place(self, netlist):
        centres = [netlist.centre(cell) for cell in self.cells.values()]
        if not centres:
            self.centre, self.corners = None, []
            return
        self.centre = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
        # Largest Manhattan distance to the cells, by the four sign corners of the cell centres
        self.corners = [(sign_x, sign_y, max(-sign_x * x - sign_y * y for x, y in centres))
                        for sign_x in (1, -1) for sign_y in (1, -1)]

    def distance(self, point):
        return max(sign_x * point[0] + sign_y * point[1] + corner for sign_x, sign_y, corner in self.corners)


def find_clusters(netlist, used=frozenset()):
    clusters = {}
    for instance in netlist.layout.components:
        match = SPARE.search(plain(instance))
        if not match:
            continue
        number, role = match.groups()
        cluster = clusters.setdefault(number, Cluster(number))
        if role not in ROLES:
            cluster.problems.append(f"{plain(instance)} has no known role")
        elif role in cluster.cells:
            cluster.problems.append(f"two cells of role {role}")
        else:
            cluster.cells[role] = instance
    for cluster in clusters.values():
        check_cluster(netlist, cluster, used)
        cluster.place(netlist)
    return [clusters[number] for number in sorted(clusters)]


def check_cluster(netlist, cluster, used):
    missing = [role for role in ROLES if role not in cluster.cells]
    if missing:
        cluster.problems.append(f"missing {', '.join(missing)}")
    for role, instance in sorted(cluster.cells.items()):
        if netlist.master(instance) != ROLES[role]:
            cluster.problems.append(f"{plain(instance)} is {netlist.master(instance)}, not {ROLES[role]}")

    if "tielo" in cluster.cells:
        outputs = netlist.signal_pins(cluster.cells["tielo"], "OUTPUT")
        cluster.tie_net = netlist.net(cluster.cells["tielo"], outputs[0]) if len(outputs) == 1 else None
        if cluster.tie_net is None:
            cluster.problems.append("the TIELO output is open")
    for role, instance in sorted(cluster.cells.items()):
        if instance in used:
            cluster.problems.append(f"{plain(instance)} in use")
            continue
        if role_type(role) in GATE_TYPES:
            pins = netlist.signal_pins(instance, "INPUT")
        elif role_type(role) == "flop":
            pins = ["D"]
        else:
            continue
        loose = [pin for pin in pins if cluster.tie_net is None or netlist.net(instance, pin) != cluster.tie_net]
        if loose and cluster.tie_net is not None:
            cluster.problems.append(f"{plain(instance)} {', '.join(loose)} not on the TIELO net")

    domains = set()
    for role in ("flop_0", "flop_1"):
        if role in cluster.cells:
            source, reason = netlist.clock_source(cluster.cells[role])
            if source not in DOMAINS:
                cluster.problems.append(f"{plain(cluster.cells[role])} clock not traced to a domain "
                                        f"({reason or 'port ' + source})")
            domains.add(source)
    if len(domains) == 1 and None not in domains and domains <= set(DOMAINS):
        cluster.domain = domains.pop()
    elif len(domains) > 1:
        cluster.problems.append(f"flops on different clocks ({', '.join(sorted(str(d) for d in domains))})")


def is_free(netlist, cluster, role):
    instance = cluster.cells[role]
    if cluster.tie_net is None:
        return False
    if role_type(role) == "flop":
        return netlist.net(instance, "D") == cluster.tie_net
    inputs = netlist.signal_pins(instance, "INPUT")
    outputs = netlist.signal_pins(instance, "OUTPUT")
    return (all(netlist.net(instance, pin) == cluster.tie_net for pin in inputs)
            and not any(netlist.has_loads(instance, pin) for pin in outputs))


# REVISION FIELD

def check_revision(netlist, expected, gap_limit):
    pairs = defaultdict(dict)
    problems = []
    for instance in netlist.layout.components:
        match = REVISION.search(plain(instance))
        if not match:
            continue
        bit, side = int(match.group(1)), match.group(2)
        if side in pairs[bit]:
            problems.append(f"bit {bit} has two {side} cells")
        pairs[bit][side] = instance
    extra = sorted(bit for bit in pairs if bit >= REVISION_BITS)
    if extra:
        problems.append(f"bits {', '.join(map(str, extra))} lie outside the {REVISION_BITS}-bit field")

    if not pairs:
        problems.append("no revision cells (u_revision g_bit u_high/u_low)")
    rows = []
    value = 0
    for bit in range(REVISION_BITS):
        pair = pairs.get(bit, {})
        missing = [side for side in ("u_high", "u_low") if side not in pair]
        if missing:
            if pairs:
                problems.append(f"bit {bit} has no {' or '.join(missing)} cell")
            rows.append([bit, *(place_text(netlist, pair.get(side)) for side in ("u_high", "u_low")), "-", "-", "-", "?"])
            continue
        for side, instance in pair.items():
            if not TIE_MASTER[side].match(netlist.master(instance)):
                problems.append(f"{plain(instance)} is {netlist.master(instance)}")
        high_x, high_y, high_width, _ = netlist.box(pair["u_high"])
        low_x, low_y, low_width, _ = netlist.box(pair["u_low"])
        gap = round(max(high_x, low_x) - (low_x + low_width if low_x < high_x else high_x + high_width), 6) + 0.0
        if abs(high_y - low_y) > 1e-6:
            problems.append(f"bit {bit} pair lies in two rows (y {high_y:.3f} and {low_y:.3f} um)")
        elif gap < -1e-6 or gap > gap_limit + 1e-6:
            problems.append(f"bit {bit} pair is {gap:.3f} um apart, more than {gap_limit} um")

        nets = {}
        for side, instance in pair.items():
            outputs = netlist.signal_pins(instance, "OUTPUT")
            nets[side] = netlist.net(instance, outputs[0]) if len(outputs) == 1 else None
        loaded = [side for side in ("u_high", "u_low") if nets[side] is not None and netlist.loads.get(nets[side])]
        if nets["u_high"] is not None and nets["u_high"] == nets["u_low"]:
            problems.append(f"bit {bit} ties both cells to net {plain(nets['u_high'])}")
            bit_value = "?"
        elif len(loaded) != 1:
            problems.append(f"bit {bit} has {len(loaded)} loaded tie outputs, expected exactly one")
            bit_value = "?"
        else:
            bit_value = 1 if loaded[0] == "u_high" else 0
            value |= bit_value << bit
        loads = netlist.loads.get(nets[loaded[0]], []) if len(loaded) == 1 else []
        load_text = " ".join(f"{plain(instance)}/{pin}" for instance, pin in loads[:2]) + (" ..." if len(loads) > 2 else "")
        rows.append([bit, place_text(netlist, pair["u_high"]), place_text(netlist, pair["u_low"]), f"{gap:.3f}",
                     loaded[0][2:] if len(loaded) == 1 else "-", load_text or "-", bit_value])

    lines = table(rows, ["bit", "high x y um", "low x y um", "gap um", "driving", "load", "value"])
    readable = not any(row[-1] == "?" for row in rows)
    if readable:
        lines.append(f"ID[15:0] = 0x{value:04X}, expected 0x{expected:04X}")
        if value != expected:
            problems.append(f"ID reads 0x{value:04X}, expected 0x{expected:04X}")
    else:
        lines.append(f"ID[15:0] cannot be read, expected 0x{expected:04X}")
    area = sum(netlist.area(instance) for pair in pairs.values() for instance in pair.values())
    return lines, problems, area


def place_text(netlist, instance):
    if instance is None:
        return "-"
    x, y, _, _ = netlist.box(instance)
    return f"{x:.3f} {y:.3f}"


# RELEASE INPUTS

def read_rows(path, width):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    rows = []
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].rstrip()
            if not text.strip():
                continue
            fields = [field.strip() for field in text.split("\t")]
            if len(fields) != width or not all(fields):
                raise InputError(f"unparsed line {number} in {path}: {line.rstrip()}")
            rows.append((number, fields))
    if not rows:
        raise InputError(f"{path} lists nothing")
    return rows


def read_patch(path):
    cells = {}
    for number, (instance, master, pin, net) in read_rows(path, 4):
        cell = cells.setdefault(instance, {"master": master, "pins": {}})
        if cell["master"] != master:
            raise InputError(f"line {number} in {path} gives {instance} a second master, {master}")
        if pin in cell["pins"]:
            raise InputError(f"line {number} in {path} lists {instance}/{pin} twice")
        cell["pins"][pin] = None if net == "-" else net
    return cells


TIE_NET = re.compile(r"^spare\d+_(low|high)$")


def read_dont_touch(path):
    objects = {"cell": set(), "net": set()}
    for number, (kind, name) in read_rows(path, 2):
        if kind not in objects:
            raise InputError(f"line {number} in {path} has kind {kind}, not cell or net")
        objects[kind].add(plain(name))
    return objects


# RELEASE CHECKS

def is_open(netlist, instance, pin):
    net = netlist.net(instance, pin)
    return net is None or netlist.layout.nets[net] == [(instance, pin)]


def check_used(netlist, patch, spare_cells):
    by_plain = {plain(instance): instance for instance in netlist.layout.components}
    kinds = {}
    rows = []
    problems = []
    for name in sorted(patch):
        entry = patch[name]
        instance = by_plain.get(name)
        if instance is None:
            problems.append(f"{name} is not in the layout")
            rows.append([name, entry["master"], "-", "-", "not in the layout"])
            continue
        master = netlist.master(instance)
        found = []
        if instance in spare_cells:
            role = spare_cells[instance][1]
            kind = role_type(role)
            if master != ROLES[role]:
                found.append(f"is {master}, the base has {ROLES[role]}")
        elif REVISION.search(name):
            side = REVISION.search(name).group(2)
            kind = "revision " + side[2:]
            if not TIE_MASTER[side].match(master):
                found.append(f"is {master}, not a {side[2:]} tie")
        else:
            kind = "-"
            found.append("is neither a spare nor a revision cell")
        if master != entry["master"]:
            found.append(f"is {master}, the patch has {entry['master']}")

        pins = {pin for pin, (_, use) in netlist.masters[master]["pins"].items() if use not in ("POWER", "GROUND")}
        for pin in sorted(pins | set(entry["pins"])):
            if pin not in pins:
                found.append(f"has no pin {pin}")
            elif pin not in entry["pins"]:
                found.append(f"{pin} is not in the patch")
            else:
                net = netlist.net(instance, pin)
                net = plain(net) if net is not None else None
                if net != entry["pins"][pin]:
                    found.append(f"{pin} on {net or 'nothing'}, the patch has {entry['pins'][pin] or 'open'}")
        kinds[instance] = kind
        problems += [f"{name} {text}" for text in found]
        rows.append([name, master, kind, len(entry["pins"]), "; ".join(found) or "as patched"])
    lines = table(rows, ["cell", "master", "type", "pins", "result"])
    return kinds, lines, problems


def check_unused(netlist, clusters, used, dont_touch):
    problems = []
    free = {}
    for cluster in clusters:
        missing = [role for role in ROLES if role not in cluster.cells]
        if missing:
            problems.append(f"{cluster.name} has no {', '.join(missing)}")
        tie_net = netlist.net(cluster.cells["tielo"], "L") if "tielo" in cluster.cells else None
        if "tielo" in cluster.cells and tie_net is None:
            problems.append(f"{cluster.name}_tielo L is open")
        elif tie_net is not None and plain(tie_net) != f"{cluster.name}_low":
            problems.append(f"{cluster.name}_tielo L is on {plain(tie_net)}, not {cluster.name}_low")

        domains = set()
        touched = False
        for role, instance in sorted(cluster.cells.items()):
            kind = role_type(role)
            if kind == "flop":
                source, reason = netlist.clock_source(instance)
                domains.add(source if source in DOMAINS else None)
                if source not in DOMAINS:
                    problems.append(f"{plain(instance)} clock not traced to a domain ({reason or 'port ' + source})")
            if instance in used:
                continue
            found = []
            if netlist.master(instance) != ROLES[role]:
                found.append(f"is {netlist.master(instance)}, not {ROLES[role]}")
            if kind == "flop":
                inputs, outputs = ["D"], []
            elif kind == "tielo":
                inputs, outputs = [], []
            else:
                inputs, outputs = netlist.signal_pins(instance, "INPUT"), netlist.signal_pins(instance, "OUTPUT")
            loose = [pin for pin in inputs if tie_net is None or netlist.net(instance, pin) != tie_net]
            if loose:
                found.append(f"{', '.join(loose)} off {cluster.name}_low")
            driven = [pin for pin in outputs if not is_open(netlist, instance, pin)]
            if driven:
                found.append(f"{', '.join(driven)} not open")
            if kind != "flop":
                touched = True
                if plain(instance) not in dont_touch["cell"]:
                    found.append("not dont_touch")
            problems += [f"{plain(instance)} {text}" for text in found]
            if not found and kind != "tielo":
                free.setdefault(cluster.name, defaultdict(int))[kind] += 1
        if len(domains - {None}) > 1:
            problems.append(f"{cluster.name} flops on different clocks ({', '.join(sorted(domains - {None}))})")
        if touched and tie_net is not None and plain(tie_net) not in dont_touch["net"]:
            problems.append(f"{plain(tie_net)} not dont_touch")
    return free, problems


def check_dont_touch(netlist, patch, dont_touch):
    # A used gate or tie is marked again, with the net that it drives and any tie net left on its inputs.
    # A used flop stays unmarked as in the base, and base nets that the patch reaches keep their own marks.
    problems = []
    by_plain = {plain(instance): instance for instance in netlist.layout.components}
    for name, entry in sorted(patch.items()):
        if entry["master"].startswith(("SDF", "DFF")):
            continue
        if name not in dont_touch["cell"]:
            problems.append(f"used cell {name} not dont_touch")
        instance = by_plain.get(name)
        outputs = set(netlist.signal_pins(instance, "OUTPUT")) if instance is not None else set()
        for pin, net in sorted(entry["pins"].items()):
            if net is None:
                continue
            judged = pin in outputs or TIE_NET.match(net)
            if judged and net not in dont_touch["net"]:
                problems.append(f"net {net} of {name}/{pin} not dont_touch")

    for instance in sorted(netlist.layout.components):
        if not REVISION.search(plain(instance)):
            continue
        if plain(instance) not in dont_touch["cell"]:
            problems.append(f"revision cell {plain(instance)} not dont_touch")
        for pin in netlist.signal_pins(instance, "OUTPUT"):
            net = netlist.net(instance, pin)
            if net is not None and plain(net) not in dont_touch["net"]:
                problems.append(f"revision net {plain(net)} not dont_touch")

    # The list must come from the database of this layout
    cells = {plain(instance) for instance in netlist.layout.components}
    nets = {plain(net) for net in list(netlist.layout.nets) + list(netlist.layout.special_nets)}
    strangers = sorted(dont_touch["cell"] - cells) + sorted(dont_touch["net"] - nets)
    if strangers:
        problems.append(f"the dont_touch list names {len(strangers)} objects that the layout does not hold, "
                        f"for instance {', '.join(strangers[:3])}")
    return problems


# REPORT

def table(rows, header):
    rows = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def unit_of(instance):
    name = plain(instance)
    return name.split(".", 1)[0] if "." in name else "(top)"


def worst_rows(groups, measured, limit):
    rows = []
    for group in sorted(groups):
        members = groups[group]
        worst = max(((measured[f][0], f) for f in members), default=(0.0, None))
        over = sum(1 for f in members if measured[f][0] > limit + 1e-9)
        cluster = measured[worst[1]][1] if worst[1] else None
        rows.append([group, len(members), over, "none" if worst[0] == float("inf") else f"{worst[0]:.2f}",
                     plain(worst[1]) if worst[1] else "-", plain(cluster) if cluster else "-"])
    return rows


def read_changed(path, netlist):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    by_plain = {plain(instance): instance for instance in netlist.layout.components}
    registers, unknown = [], []
    for line in text.splitlines():
        name = line.split("#", 1)[0].strip()
        if not name:
            continue
        key = plain(name)
        if key not in by_plain:
            # Register names may come without the suffix that synthesis adds ($_DFF_P_ and the like)
            matches = [full for full in by_plain if full.startswith(key + "$")]
            key = matches[0] if len(matches) == 1 else None
        if key is None:
            unknown.append(name)
        else:
            registers.append(by_plain[key])
    if not registers and not unknown:
        raise InputError(f"{path} lists no registers")
    return registers, unknown


def analyse(netlist, args):
    lines = []
    results = []
    limit, gate_limit = args.cluster_limit, args.gate_limit
    changed_mode = args.changed is not None
    release_mode = args.patch is not None
    base_binding = not changed_mode and not release_mode
    components = netlist.layout.components

    patch = dont_touch = None
    used = set()
    if release_mode:
        patch = read_patch(args.patch)
        dont_touch = read_dont_touch(args.dont_touch)
        used = {instance for instance in components if plain(instance) in patch}

    clusters = find_clusters(netlist, used)
    by_name = {cluster.name: cluster for cluster in clusters}
    complete = [cluster for cluster in clusters if not cluster.problems]
    spare_cells = {instance: (cluster, role) for cluster in clusters for role, instance in cluster.cells.items()}
    spare_centre = {instance: netlist.centre(instance) for instance in spare_cells}

    flops = sorted(instance for instance, (master, _) in components.items()
                   if FLOP.match(master) and instance not in spare_cells and not SPARE.search(plain(instance)))
    flop_centre = {flop: netlist.centre(flop) for flop in flops}
    flop_domain = {}
    untraced = []
    for flop in flops:
        source, reason = netlist.clock_source(flop)
        if source in DOMAINS:
            flop_domain[flop] = source
        else:
            untraced.append((flop, reason or f"port {source}"))

    flop_grid = Grid((x, y, flop) for flop, (x, y) in flop_centre.items())
    for cluster in clusters:
        if cluster.centre is None:
            cluster.unit = "(none)"
            continue
        _, flop = flop_grid.nearest(*cluster.centre, lambda name: cluster.distance(flop_centre[name]))
        cluster.unit = unit_of(flop) if flop else "(none)"

    lines.append(f"spare report on {args.def_path}")
    lines.append(f"{len(components)} components, {len(flops)} flip-flops outside the spare clusters, "
                 f"{len(clusters)} spare clusters ({len(complete)} complete)")

    # SPARE CELLS
    lines += ["", "SPARE CELLS"]
    rows = []
    for kind in GATE_TYPES + ("flop", "tielo", "tiehi"):
        cells = [(cluster, role) for cluster in clusters for role in cluster.cells if role_type(role) == kind]
        masters = sorted({netlist.master(cluster.cells[role]) for cluster, role in cells})
        free = (sum(1 for cluster, role in cells if cluster.cells[role] not in used and is_free(netlist, cluster, role))
                if kind not in ("tielo", "tiehi") else "-")
        area = sum(netlist.area(cluster.cells[role]) for cluster, role in cells)
        rows.append([kind, " ".join(masters) or "-", len(cells), free, f"{area:.3f}"])
    lines += table(rows, ["type", "masters", "cells", "free", "area um2"])
    cluster_area = sum(netlist.area(instance) for instance in spare_cells)

    lines += ["", "CLUSTERS BY DOMAIN"]
    counts = defaultdict(lambda: [0, 0])
    for cluster in clusters:
        counts[cluster.domain or "(none)"][0] += 1
        counts[cluster.domain or "(none)"][1] += 0 if cluster.problems else 1
    lines += table([[domain, *counts[domain]] for domain in sorted(counts)], ["domain", "clusters", "complete"])
    lines += ["", "CLUSTERS BY UNIT"]
    rows = defaultdict(lambda: defaultdict(int))
    for cluster in clusters:
        rows[cluster.unit][cluster.domain or "(none)"] += 1
    lines += table([[unit, sum(rows[unit].values()), " ".join(f"{domain}:{count}" for domain, count in sorted(rows[unit].items()))]
                    for unit in sorted(rows)], ["unit", "clusters", "by domain"])

    broken = [cluster for cluster in clusters if cluster.problems]
    if broken:
        lines += ["", "INCOMPLETE CLUSTERS"]
        for cluster in broken:
            lines.append(f"{cluster.name}: {'; '.join(cluster.problems)}")
    if not clusters:
        detail = "no spare clusters in the layout"
    else:
        detail = f"{len(complete)} of {len(clusters)} complete"
    results.append(("clusters complete", bool(clusters) and not broken, detail, base_binding))

    # DISTANCE TO CLUSTERS
    domain_grids = {domain: Grid((*cluster.centre, cluster.name) for cluster in complete if cluster.domain == domain)
                    for domain in DOMAINS}
    measured = {}
    for flop, domain in flop_domain.items():
        point = flop_centre[flop]
        measured[flop] = domain_grids[domain].nearest(*point, lambda name: by_name[name].distance(point))
    by_domain = defaultdict(list)
    by_unit = defaultdict(list)
    for flop in flop_domain:
        by_domain[flop_domain[flop]].append(flop)
        by_unit[unit_of(flop)].append(flop)
    header = ["{}", "flip-flops", f"over {limit:g} um", "largest um", "worst flip-flop", "cluster"]
    lines += ["", f"DISTANCE TO THE NEAREST COMPLETE CLUSTER OF THE OWN DOMAIN, LIMIT {limit:g} UM"]
    lines += table(worst_rows(by_domain, measured, limit), [header[0].format("domain")] + header[1:])
    lines += [""]
    lines += table(worst_rows(by_unit, measured, limit), [header[0].format("unit")] + header[1:])
    if untraced:
        lines += ["", "CLOCKS NOT TRACED TO A DOMAIN"]
        reasons = defaultdict(int)
        for _, reason in untraced:
            reasons[reason] += 1
        for reason, count in sorted(reasons.items(), key=lambda entry: -entry[1])[:10]:
            lines.append(f"{count:6d} flip-flops: {reason}")
        lines += [f"  for instance {plain(flop)}" for flop, _ in untraced[:5]]
    over = sum(1 for flop in measured if measured[flop][0] > limit + 1e-9)
    results.append(("cluster distance", not untraced and not over and bool(flops),
                    f"{over} of {len(flops)} flip-flops over {limit:g} um, {len(untraced)} without a traced domain",
                    base_binding))

    # DISTANCE TO GATES
    type_grids = {}
    for kind in NEAR_TYPES:
        cells = [instance for instance, (cluster, role) in spare_cells.items()
                 if role_type(role) == kind and netlist.master(instance) == ROLES[role]]
        type_grids[kind] = Grid((*spare_centre[instance], instance) for instance in cells)
    rows = []
    gate_over = 0
    gate_flops = [flop for flop in flops if unit_of(flop) in GATE_UNITS]
    for unit in GATE_UNITS:
        members = [flop for flop in gate_flops if unit_of(flop) == unit]
        for kind in NEAR_TYPES:
            worst = (0.0, None, None)
            for flop in members:
                point = flop_centre[flop]
                found, cell = type_grids[kind].nearest(*point, lambda name: distance(point, spare_centre[name]))
                gate_over += found > gate_limit + 1e-9
                worst = max(worst, (found, flop, cell), key=lambda entry: entry[0])
            largest = "-" if not members else "none" if worst[0] == float("inf") else f"{worst[0]:.2f}"
            rows.append([unit, kind, len(members), largest,
                         plain(worst[1]) if worst[1] else "-", plain(worst[2]) if worst[2] else "-"])
    lines += ["", f"PACKER AND EGRESS DISTANCE TO SPARE GATES, LIMIT {gate_limit:g} UM"]
    lines += table(rows, ["unit", "type", "flip-flops", "largest um", "worst flip-flop", "nearest cell"])
    results.append(("gate distance", not gate_over and bool(gate_flops),
                    f"{gate_over} flip-flop and type pairs over {gate_limit:g} um, {len(gate_flops)} flip-flops",
                    base_binding))

    # REVISION FIELD
    revision_lines, revision_problems, revision_area = check_revision(netlist, args.revision, args.gap_limit)
    lines += ["", "REVISION FIELD"] + revision_lines + [f"problem: {problem}" for problem in revision_problems]
    results.append(("revision field", not revision_problems,
                    revision_problems[0] if revision_problems else f"ID 0x{args.revision:04X}", True))

    lines += ["", "SPARE AREA",
              f"{cluster_area:.3f} um2 in {len(spare_cells)} cluster cells, {revision_area:.3f} um2 in the revision field"]

    # RELEASE
    if release_mode:
        used_kinds, used_lines, used_problems = check_used(netlist, patch, spare_cells)
        lines += ["", f"USED CELLS AGAINST THE PATCH {args.patch}"] + used_lines
        counts = defaultdict(int)
        for kind in used_kinds.values():
            counts[kind] += 1
        lines += ["", "USED CELLS BY TYPE"]
        lines += table([[kind, counts[kind]] for kind in sorted(counts)], ["type", "cells"])
        lines += [f"problem: {problem}" for problem in used_problems]
        results.append(("used cells", not used_problems,
                        used_problems[0] if used_problems else f"{len(patch)} cells as patched", True))

        free, unused_problems = check_unused(netlist, clusters, used, dont_touch)
        kinds = GATE_TYPES + ("flop", "tiehi")
        rows = [[cluster.name, cluster.domain or "-", *(free.get(cluster.name, {}).get(kind, 0) for kind in kinds)]
                for cluster in clusters]
        rows.append(["all", "-", *(sum(row[2 + at] for row in rows) for at in range(len(kinds)))])
        lines += ["", "FREE CELLS BY CLUSTER"] + table(rows, ["cluster", "domain", *kinds])
        lines += [f"problem: {problem}" for problem in unused_problems]
        results.append(("unused cells", bool(clusters) and not unused_problems,
                        unused_problems[0] if unused_problems else
                        f"{sum(len(cluster.cells) for cluster in clusters) - len(used & set(spare_cells))} cells intact",
                        True))

        touch_problems = check_dont_touch(netlist, patch, dont_touch)
        lines += ["", f"DONT_TOUCH FROM {args.dont_touch}",
                  f"{len(dont_touch['cell'])} cells and {len(dont_touch['net'])} nets listed"]
        lines += [f"problem: {problem}" for problem in touch_problems]
        results.append(("dont_touch", not touch_problems,
                        touch_problems[0] if touch_problems else "used cells, their nets and the revision field", True))

    # CHANGED REGISTERS
    if changed_mode:
        registers, unknown = read_changed(args.changed, netlist)
        free_cells = defaultdict(list)
        for instance, (cluster, role) in spare_cells.items():
            if instance not in used and is_free(netlist, cluster, role):
                free_cells[role_type(role)].append(instance)
        free_grids = {kind: Grid((*spare_centre[instance], instance) for instance in cells)
                      for kind, cells in free_cells.items()}
        lines += ["", f"FREE SPARE CELLS WITHIN {limit:g} UM OF EACH CHANGED REGISTER"]
        for register in registers:
            point = netlist.centre(register)
            lines.append(plain(register))
            for kind in GATE_TYPES + ("flop",):
                grid = free_grids.get(kind)
                found = grid.within(*point, lambda name: distance(point, spare_centre[name]), limit) if grid else []
                if kind == "flop":
                    text = ", ".join(f"{plain(name)} {gap:.2f} ({netlist.clock_source(name)[0] or 'no domain'})"
                                     for gap, name in found)
                else:
                    text = ", ".join(f"{plain(name)} {gap:.2f}" for gap, name in found)
                text = text or "none"
                lines.append(f"  {kind:6s} {text}")
        lines += [f"not in the layout: {name}" for name in unknown]
        results.append(("changed registers", not unknown, f"{len(registers)} found, {len(unknown)} not in the layout", True))

    lines += ["", "RESULT"]
    for rule, passed, detail, binding in results:
        verdict = ("PASS" if passed else "FAIL") if binding else "report only"
        lines.append(f"{rule:20s} {verdict:11s} {detail}")
    passed = all(passed for _, passed, _, binding in results if binding)
    lines.append("PASS" if passed else "FAIL")
    return lines, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--revision", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--cluster-limit", type=float, default=20.0)
    parser.add_argument("--gate-limit", type=float, default=10.0)
    parser.add_argument("--gap-limit", type=float, default=0.216)
    parser.add_argument("--changed")
    parser.add_argument("--patch")
    parser.add_argument("--dont-touch")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        if (args.patch is None) != (args.dont_touch is None):
            raise InputError("the release mode needs both --patch and --dont-touch")
        netlist = Netlist(read_def(args.def_path), read_lef(args.lef))
        lines, passed = analyse(netlist, args)
    except InputError as error:
        lines, passed = [f"spare report: {error}", "FAIL"], False
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
