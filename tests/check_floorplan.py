#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import copy
import glob
import os
import re
import sys

TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.5
TARGET_ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
BAND_MINIMUM = 16.0
HALO = 1.0
PAIR_CHANNEL = 10.0
TOP_SIGNAL_LAYER = 7

OPERAND, GROUP, RESULT = "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256"
CORE_CHAINS = range(5, 16)
FENCES = ["ring_stage1", "ring_stage2"] + [f"ebuf{lane}_write" for lane in range(4)]


# LEF

def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)\n(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                rect = re.search(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INOUT",
                             tuple(float(v) for v in rect.groups()) if rect else None)
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins,
                            "block": "CLASS BLOCK" in body}
    return macros


# DEF

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "regions": {}, "groups": {}, "rows": []}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA ([^;]*);", text).group(1))]
    design["die"] = (die[0] / dbu, die[1] / dbu, die[2] / dbu, die[3] / dbu)
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        design["rows"].append((x / dbu, y / dbu, (x + count * step) / dbu))

    def section(keyword):
        found = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.S | re.M)
        if not found:
            return []
        return [item.strip() for item in found.group(1).split(";") if item.strip().startswith("-")]

    for item in section("COMPONENTS"):
        tokens = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        design["components"][unescape(tokens[1])] = {
            "master": tokens[2],
            "xy": (int(placed.group(2)) / dbu, int(placed.group(3)) / dbu) if placed else None,
            "orient": placed.group(4) if placed else None}
    for item in section("PINS"):
        name = unescape(item.split()[1])
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        net = re.search(r"\+ NET (\S+)", item)
        use = re.search(r"\+ USE (\w+)", item)
        design["pins"][name] = {
            "net": unescape(net.group(1)) if net else None,
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "xy": (int(placed.group(2)) / dbu, int(placed.group(3)) / dbu) if placed else None}
    for item in section("NETS"):
        name = unescape(item.split()[1])
        head = item.split("+")[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
        design["nets"][name] = {"connections": connections, "layers": layers}
    for item in section("REGIONS"):
        name = item.split()[1]
        values = [int(v) / dbu for v in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", item) for v in v]
        design["regions"][name] = tuple(values[:4])
    for item in section("GROUPS"):
        tokens = item.split("+")[0].split()
        region = re.search(r"\+ REGION (\S+)", item)
        design["groups"][tokens[1]] = {"members": [unescape(t) for t in tokens[2:]],
                                       "region": region.group(1) if region else None}
    return design


# SETTINGS

def read_settings(path):
    settings = {}
    for line in open(path):
        included = re.match(r"\s*include\s+.*?([\w.-]+\.mk)\s*$", line)
        if included:
            settings.update(read_settings(os.path.join(os.path.dirname(path), included.group(1))))
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


# FLOORPLAN CHECKS

def macro_box(component, lef):
    width, height = lef[component["master"]]["size"]
    x, y = component["xy"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(component):
    # Fakeram signal pins lie on the west edge in R0; a mirror about the y axis takes them east
    return "west" if component["orient"] in ("N", "FS") else "east"


def core_box(design):
    return (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 0.27)


def check_macros(design, lef, report):
    macros = {name: c for name, c in design["components"].items() if lef[c["master"]]["block"]}
    boxes = {name: macro_box(c, lef) for name, c in macros.items()}

    def sorted_names(master, unit):
        return sorted((n for n, c in macros.items() if c["master"] == master and re.match(unit, n)),
                      key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])

    expected = {}
    for pc in (0, 1):
        names = sorted_names(OPERAND, rf"u_opstore{pc}[./]")
        report.expect(len(names) == 4, f"PC{pc} has {len(names)} operand SRAMs, not 4")
        for index, name in enumerate(names):
            expected[name] = ("east" if index % 2 == 0 else "west", PAIR_CHANNEL)
        for name in sorted_names(RESULT, rf"u_result{pc}[./]"):
            expected[name] = ("east" if pc == 0 else "west", 40.0)
        for name in sorted_names(GROUP, rf"u_grpstore{pc}[./]"):
            expected[name] = ("west" if pc == 0 else "east", 20.0)
    report.expect(len(expected) == 12 and len(macros) == 12, f"{len(macros)} macros found, 12 expected")

    core = core_box(design)
    for name, (edge, channel) in expected.items():
        component = macros[name]
        report.expect(component["orient"] in ("N", "FN"),
                      f"{name} is in orientation {component['orient']}: pins must stay on M4 tracks, upright")
        report.expect(pin_edge(component) == edge, f"{name} has its pins on the {pin_edge(component)} edge, not {edge}")
        lx, ly, ux, uy = boxes[name]
        gap = (core[2] - ux) if pin_edge(component) == "east" else (lx - core[0])
        facing = None
        for other, (olx, oly, oux, ouy) in boxes.items():
            if other == name or ouy <= ly or oly >= uy:
                continue
            distance = olx - ux if pin_edge(component) == "east" else lx - oux
            if -1e-6 < distance < gap:
                gap, facing = distance, other
        report.expect(gap >= channel, f"{name} faces a channel of {gap:.2f} um, under {channel} um")
        if facing is not None and channel == PAIR_CHANNEL:
            report.expect(pin_edge(macros[facing]) != pin_edge(component),
                          f"{name} and {facing} do not face the channel between them")

    # Ring band: a full-width strip without macros between the rows
    edges = sorted({b[1] for b in boxes.values()} | {b[3] for b in boxes.values()})
    band = 0.0
    for low, high in zip(edges, edges[1:]):
        if low > core[1] + 1 and high < core[3] - 1 and not any(b[1] < high and b[3] > low for b in boxes.values()):
            band = max(band, high - low)
    report.expect(band >= BAND_MINIMUM, f"widest macro-free band between the rows is {band:.2f} um, under {BAND_MINIMUM}")

    # Halos: no standard cell within the keep-out round a macro
    for name, component in design["components"].items():
        if name in macros or component["xy"] is None:
            continue
        x, y = component["xy"]
        width, height = lef[component["master"]]["size"]
        for macro, (lx, ly, ux, uy) in boxes.items():
            if x < ux + HALO and x + width > lx - HALO and y < uy + HALO and y + height > ly - HALO:
                report.failures.append(f"{name} lies within {HALO} um of {macro}")
                break
    return macros, boxes, band


def check_outline(design, lef, macros, settings, outline, report):
    core = core_box(design)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = float(settings.get("PIMSEQ_ASPECT", TARGET_ASPECT))
    report.expect(abs(width / height - aspect) <= ASPECT_TOLERANCE,
                  f"core {width:.2f} x {height:.2f} um has aspect {width / height:.3f}, not {aspect}")
    record = {}
    for line in open(outline):
        key, *values = line.split()
        record[key] = [float(v) for v in values]
    for key in ("core_size_um", "utilization_pct"):
        if key not in record:
            report.failures.append(f"{outline} has no {key}")
            return
    report.expect(abs(record["core_size_um"][0] - width) < 0.01 and abs(record["core_size_um"][1] - height) < 0.01,
                  f"placed core {width:.3f} x {height:.3f} differs from the floorplan's {record['core_size_um']}")
    utilization = record["utilization_pct"][0]
    report.expect(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"floorplan utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE} of {TARGET_UTILIZATION}%")
    pinned = settings.get("FLOORPLAN_CORE_SIZE", "").split()
    if pinned:
        report.expect(abs(float(pinned[0]) - width) < 0.01 and abs(float(pinned[1]) - height) < 0.01,
                      f"FLOORPLAN_CORE_SIZE {pinned} differs from the placed core")
    macro_area = sum(lef[c["master"]]["size"][0] * lef[c["master"]]["size"][1] for c in macros.values())
    report.expect(abs(macro_area - 9432.4) < 1.0, f"macro area {macro_area:.1f} um2, not 9432.4")


def check_fences(design, lef, band_box, report):
    for fence in FENCES:
        if fence not in design["regions"]:
            report.failures.append(f"fence {fence} is missing")
            continue
        lx, ly, ux, uy = design["regions"][fence]
        group = design["groups"].get(fence)
        report.expect(group is not None and len(group["members"]) > 0, f"fence {fence} holds no cells")
        if group is None:
            continue
        for member in group["members"]:
            component = design["components"].get(member)
            if component is None or component["xy"] is None:
                report.failures.append(f"{member} of {fence} is not placed")
                continue
            x, y = component["xy"]
            width, height = lef[component["master"]]["size"]
            report.expect(lx - 1e-6 <= x and x + width <= ux + 1e-6 and ly - 1e-6 <= y and y + height <= uy + 1e-6,
                          f"{member} lies outside its fence {fence}")
        if fence.startswith("ring"):
            report.expect(band_box[0] <= ly and uy <= band_box[1], f"fence {fence} leaves the ring band")
    core = core_box(design)
    if "ring_stage1" in design["regions"] and "ring_stage2" in design["regions"]:
        report.expect(abs(design["regions"]["ring_stage1"][2] - core[2]) < 0.01, "ring stage 1 is not at the east edge")
        report.expect(abs(design["regions"]["ring_stage2"][0] - core[0]) < 0.01, "ring stage 2 is not at the west edge")
    for lane in range(4):
        box = design["regions"].get(f"ebuf{lane}_write")
        if box is None:
            continue
        report.expect(abs(box[1] - core[1]) < 0.01, f"fence ebuf{lane}_write does not sit on the south edge")
        xs = [p["xy"][0] for n, p in design["pins"].items() if re.match(rf"lane{lane}_data\[", n) and p["xy"]]
        report.expect(xs and box[0] <= min(xs) and max(xs) <= box[2], f"lane {lane} pins leave the span of their fence")


# PINS

def expected_edge(name):
    scan = re.match(r"scan_(in|out)\[(\d+)\]", name)
    if scan:
        chain = int(scan.group(2))
        return "south" if chain < 4 else "west" if chain == 4 else "north"
    rules = [(r"(req_|rsp_|clk_core$|rst_core_n$|scan_en$|test_mode$)", "north"),
             (r"(phy[01]_|lane\d_|clk_lane\d$|rst_lane\d_n$)", "south"),
             (r"(ring_in_|rst_ring_n$)", "east"),
             (r"(ring_out_|csr_|clk_csr$|rst_csr_n$)", "west")]
    for pattern, edge in rules:
        if re.match(pattern, name):
            return edge
    return None


def check_pins(design, report):
    die = design["die"]
    centre = (die[0] + die[2]) / 2
    spans = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["xy"] is None or pin["layer"] is None:
            report.failures.append(f"port {name} is not placed")
            continue
        x, y = pin["xy"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        wanted = expected_edge(name)
        report.expect(wanted is not None, f"port {name} belongs to no interface")
        report.expect(edge == wanted, f"port {name} is on the {edge} edge, not {wanted}")
        layer = int(pin["layer"].lstrip("M"))
        allowed = (5, 7) if edge in ("north", "south") else (4, 6)
        report.expect(layer in allowed, f"port {name} is on {pin['layer']}, not M{allowed[0]} or M{allowed[1]}")
        group = re.match(r"(req|rsp|phy0|phy1|lane\d|ring_in|ring_out)", name)
        if group:
            spans.setdefault(group.group(1), []).append(x if edge in ("north", "south") else y)
    for group in ("req", "rsp", "phy0", "phy1", "lane0", "lane1", "lane2", "lane3", "ring_in", "ring_out"):
        report.expect(group in spans, f"no {group} ports found")
    if all(g in spans for g in ("req", "rsp", "phy0", "phy1", "lane0", "lane3")):
        report.expect(max(spans["req"]) < centre, "req_* ports cross into the east half")
        report.expect(min(spans["rsp"]) > centre, "rsp_* ports cross into the west half")
        report.expect(max(spans["phy0"]) < min(spans["lane0"]), "phy0_* ports are not west of the lanes")
        report.expect(min(spans["phy1"]) > max(spans["lane3"]), "phy1_* ports are not east of the lanes")
    for lane in range(4):
        clock = design["pins"].get(f"clk_lane{lane}")
        if clock and clock["xy"] and f"lane{lane}" in spans:
            report.expect(min(spans[f"lane{lane}"]) <= clock["xy"][0] <= max(spans[f"lane{lane}"]),
                          f"clk_lane{lane} is not among lane {lane}'s pins")
    for bit in ["valid"] + [f"data[{i}]" for i in range(576)]:
        east, west = design["pins"].get(f"ring_in_{bit}"), design["pins"].get(f"ring_out_{bit}")
        if east is None or west is None or east["xy"] is None or west["xy"] is None:
            report.failures.append(f"ring port pair {bit} is incomplete")
            continue
        report.expect(abs(east["xy"][1] - west["xy"][1]) < 1e-6 and east["layer"] == west["layer"],
                      f"ring_in_{bit} and ring_out_{bit} are not on one track")


def check_layers(design, settings, report):
    top = settings.get("MAX_ROUTING_LAYER")
    report.expect(top is not None, "flow settings give no MAX_ROUTING_LAYER")
    if top:
        report.expect(int(top.lstrip("M")) <= TOP_SIGNAL_LAYER, f"MAX_ROUTING_LAYER {top} is above M{TOP_SIGNAL_LAYER}")
    for name, net in design["nets"].items():
        for layer in net["layers"]:
            if re.fullmatch(r"M\d+", layer) and int(layer[1:]) > TOP_SIGNAL_LAYER:
                report.failures.append(f"signal net {name} is routed on {layer}")
                break


# SCAN

def check_scan(design, lef, chains_path, report):
    components = design["components"]
    pin_nets = {}
    loads = {}
    drivers = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            if inst == "PIN":
                pin_nets[("PIN", pin)] = net_name
                continue
            pin_nets[(inst, pin)] = net_name
            direction = lef[components[inst]["master"]]["pins"].get(pin, ("INOUT", None))[0]
            if direction == "OUTPUT":
                drivers[net_name] = (inst, pin)
            else:
                loads.setdefault(net_name, []).append((inst, pin))
    ports_on = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            if inst == "PIN":
                ports_on.setdefault(net_name, []).append(pin)

    def clock_source(inst):
        net = pin_nets.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            for port in ports_on.get(net, []):
                if port.startswith("clk_"):
                    return port
            if net not in drivers:
                return None
            driver, _pin = drivers[net]
            pins = lef[components[driver]["master"]]["pins"]
            if "CLK" in pins:
                net = pin_nets.get((driver, "CLK"))
            else:
                inputs = [p for p, (d, _r) in pins.items() if d == "INPUT"]
                if len(inputs) != 1:
                    return None
                net = pin_nets.get((driver, inputs[0]))
        return None

    flops = {name: c for name, c in components.items() if re.match(r"(DFF|SDF|ASYNC_DFF)", c["master"])}
    report.expect(flops, "the design has no flops")
    for name, component in flops.items():
        report.expect(component["master"].startswith("SDFH"), f"{name} ({component['master']}) is not a scan flop")
    domains = {name: clock_source(name) for name in flops}
    for name, domain in domains.items():
        report.expect(domain is not None, f"{name} has no clock port behind its clock pin")

    def first_stage(name):
        if re.search(r"(^|[./])stage1([./\[]|$)", name):
            return True
        net = pin_nets.get((name, "D"))
        for _ in range(8):
            if net is None:
                return False
            if any(p.startswith("rst_") for p in ports_on.get(net, [])):
                return True
            if net not in drivers:
                return False
            driver, _pin = drivers[net]
            if driver in flops:
                return domains.get(driver) != domains.get(name)
            if not re.match(r"(BUF|INV|HB|CKINV)", components[driver]["master"]):
                return False
            net = pin_nets.get((driver, "A"))
        return False

    scan_enable = pin_nets.get(("PIN", "scan_en"))
    enable_nets = {scan_enable}
    frontier = [scan_enable]
    while frontier:
        net = frontier.pop()
        for inst, pin in loads.get(net, []):
            if re.match(r"(BUF|INV|HB|CKINV)", components[inst]["master"]):
                out = pin_nets.get((inst, "Y"))
                if out and out not in enable_nets:
                    enable_nets.add(out)
                    frontier.append(out)

    # Repair may put buffers on a chain net, so a link is followed through buffers and inverters
    def reach(net):
        found_loads, found_ports, frontier, visited = [], [], [net], {net}
        while frontier:
            current = frontier.pop()
            found_ports += ports_on.get(current, [])
            for inst, pin in loads.get(current, []):
                if re.match(r"(BUF|INV|HB|CKINV)", components[inst]["master"]):
                    out = pin_nets.get((inst, "Y"))
                    if out and out not in visited:
                        visited.add(out)
                        frontier.append(out)
                else:
                    found_loads.append((inst, pin))
        return found_loads, found_ports

    seen = set()
    orders = {}
    for chain in range(16):
        net = pin_nets.get(("PIN", f"scan_in[{chain}]"))
        order = []
        while net is not None and f"scan_out[{chain}]" not in reach(net)[1]:
            followers = [inst for inst, pin in reach(net)[0] if pin == "SI"]
            if len(followers) != 1:
                report.failures.append(f"chain {chain} branches or breaks after {len(order)} flops")
                break
            order.append(followers[0])
            if followers[0] in seen or len(order) > len(flops):
                report.failures.append(f"chain {chain} loops at {followers[0]}")
                break
            seen.add(followers[0])
            net = pin_nets.get((followers[0], "QN"))
        if net is None or f"scan_out[{chain}]" not in reach(net)[1] or not order:
            report.failures.append(f"chain {chain} does not reach scan_out[{chain}]")
            continue
        wanted = f"clk_lane{chain}" if chain < 4 else "clk_csr" if chain == 4 else "clk_core"
        crossing = sorted({domains.get(f) for f in order} - {wanted}, key=str)
        report.expect(not crossing, f"chain {chain} holds registers of {crossing} beside {wanted}")
        report.expect(not first_stage(order[-1]), f"chain {chain} ends on synchronizer first stage {order[-1]}")
        for flop in order:
            report.expect(pin_nets.get((flop, "SE")) in enable_nets, f"{flop} SE is not on scan_en")
        orders[chain] = order
    report.expect(len(seen) == len(flops), f"{len(flops) - len(seen)} flops are on no chain")
    core = [len(orders[c]) for c in CORE_CHAINS if c in orders]
    if core:
        report.expect(max(core) == min(core), f"core chain lengths spread from {min(core)} to {max(core)}")

    recorded = {}
    for line in open(chains_path).read().splitlines()[1:]:
        chain, position, instance, _domain = line.split("\t")
        recorded.setdefault(int(chain), []).append(unescape(instance))
    for chain, order in orders.items():
        report.expect(recorded.get(chain) == order, f"chain {chain} differs from the recorded order in {chains_path}")


# MAIN

def run_checks(design, lef, settings, outline, chains, report):
    macros, boxes, band = check_macros(design, lef, report)
    check_outline(design, lef, macros, settings, outline, report)
    tops = sorted(b[3] for b in boxes.values() if b[3] < (design["die"][1] + design["die"][3]) / 2 + 10)
    bottoms = sorted(b[1] for b in boxes.values() if b[1] > (design["die"][1] + design["die"][3]) / 2 - 10)
    band_box = (max(tops) if tops else 0.0, min(bottoms) if bottoms else 0.0)
    check_fences(design, lef, band_box, report)
    check_pins(design, report)
    check_layers(design, settings, report)
    check_scan(design, lef, chains, report)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--outline", required=True, help="floorplan_outline.txt of the run")
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the run")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--self-test", action="store_true", help="also check that a flipped macro fails")
    args = parser.parse_args()

    for path in (args.def_path, args.config, args.outline, args.chains, args.lef_dir):
        if not os.path.exists(path):
            print(f"FAIL: {path} is missing")
            return 1
    lef_files = [p for p in glob.glob(os.path.join(args.lef_dir, "*.lef"))
                 if re.search(r"(28_(R|L|SL)_1x|fakeram_256x64|fakeram7_256x32|fakeram7_64x256)", p)]
    lef = read_lef(lef_files)
    design = read_def(args.def_path)
    settings = read_settings(args.config)

    report = Report()
    try:
        run_checks(design, lef, settings, args.outline, args.chains, report)
    except (KeyError, ValueError, AttributeError, IndexError, ZeroDivisionError) as error:
        report.failures.append(f"check could not run: {type(error).__name__} {error}")

    if args.self_test:
        # A macro turned away from its channel must fail the check
        flipped = copy.deepcopy(design)
        victim = sorted(n for n, c in flipped["components"].items() if c["master"] == OPERAND)[0]
        component = flipped["components"][victim]
        component["orient"] = "N" if component["orient"] == "FN" else "FN"
        bad = Report()
        check_macros(flipped, lef, bad)
        print(f"self-test: {victim} flipped to {component['orient']} gives {len(bad.failures)} failures")
        for failure in bad.failures[:3]:
            print(f"  {failure}")
        report.expect(len(bad.failures) > 0, "the check passes a flipped macro")

    for failure in report.failures[:60]:
        print(f"FAIL: {failure}")
    if len(report.failures) > 60:
        print(f"FAIL: {len(report.failures) - 60} more failures")
    print(f"{report.passes} checks passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
