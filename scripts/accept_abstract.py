#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SPEF_OF_CORNER = {"slow": "max", "fast": "min"}
EPSILON = 0.0005

# FLOORPLAN FIGURES
# From the floorplan document, sections Outline, Rows and strips, Fences and Pins (um)
# Each product has its own outline, ring band and lane fences
PRODUCTS = {
    "slice": {"die": (233.874, 146.880), "ring_band": (76.56, 97.20), "lane_fence_width": 26.19},
    "narrow": {"die": (209.520, 163.890), "ring_band": (85.20, 114.48), "lane_fence_width": 25.11},
}
DIE = PRODUCTS["slice"]["die"]
CORE_MARGIN = 1.08
RING_BAND = PRODUCTS["slice"]["ring_band"]
RING_FENCE_INSET = 1.08
RING_PIN_INSET = 0.2
LANE_FENCE_WIDTH = PRODUCTS["slice"]["lane_fence_width"]
LANE_FENCE_GAP = 4.32
DESKEW_WIDTH = 30.24
SCAN_STRIPS = 11
SUPPLY_LAYERS = ("M8", "M9")

# GRADES
# Periods by clock and the ring input budget (48% of the core period), as the constraints give them.
# Shift runs every clock from the tester at 5 ns in both grades.
CORE_CLOCKS = ("clk_core", "clk_lane0", "clk_lane1", "clk_lane2", "clk_lane3")
GRADES = {
    800: {"period": 1250.0, "csr_period": 10000.0, "ring_budget": 600.0},
    1000: {"period": 1000.0, "csr_period": 8000.0, "ring_budget": 480.0},
}
SHIFT_PERIOD = 5000.0


def grade_periods(grade, mode):
    if mode == "shift":
        return {clock: SHIFT_PERIOD for clock in CORE_CLOCKS + ("clk_csr",)}
    figures = GRADES[grade]
    periods = {clock: figures["period"] for clock in CORE_CLOCKS}
    periods["clk_csr"] = figures["csr_period"]
    return periods


class Unreadable(Exception):
    pass


class Verdict:
    def __init__(self):
        self.misses = []

    def check(self, good, text):
        if not good:
            self.misses.append(text)
        return "ok" if good else "MISS"


def within(value, low, high):
    return low - EPSILON <= value <= high + EPSILON


def allowed(figure, tolerance_ps, tolerance_pct):
    return max(tolerance_ps, abs(figure) * tolerance_pct / 100.0)


# LEF
def read_lef(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    macro = {"pins": {}, "obstructions": {}, "size": None, "origin": (0.0, 0.0), "class": None, "foreign": []}
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        head = words[0]
        where = f"{path}:{number}"
        if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE") or line == "END UNITS":
            continue
        if head == "MACRO":
            macro["name"] = words[1]
        elif head == "FOREIGN" and pin is None:
            macro["foreign"] = words[1:]
        elif head == "CLASS" and pin is None and section is None:
            macro["class"] = words[1]
        elif head == "SIZE":
            try:
                macro["size"] = (float(words[1]), float(words[3]))
            except (ValueError, IndexError):
                raise Unreadable(f"{where}: cannot read the size: {line}")
        elif head == "ORIGIN" and pin is None:
            try:
                macro["origin"] = (float(words[1]), float(words[2]))
            except (ValueError, IndexError):
                raise Unreadable(f"{where}: cannot read the origin: {line}")
        elif head == "PIN":
            pin = {"direction": None, "use": None, "rects": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif head == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif head == "USE" and section == "pin":
            pin["use"] = words[1]
        elif head == "SHAPE" and section == "pin":
            continue
        elif head == "PORT" and section == "pin":
            section = "port"
        elif head == "OBS":
            section = "obs"
        elif head == "LAYER" and section in ("port", "obs"):
            layer = words[1]
        elif head == "RECT" and section in ("port", "obs") and layer:
            try:
                rect = tuple(float(word) for word in words[1:5])
            except ValueError:
                raise Unreadable(f"{where}: cannot read the rectangle: {line}")
            if len(rect) != 4 or len(words) != 5:
                raise Unreadable(f"{where}: cannot read the rectangle: {line}")
            if section == "port":
                pin["rects"].append((layer,) + rect)
            else:
                macro["obstructions"].setdefault(layer, []).append(rect)
        elif head == "END":
            if section == "port":
                section = "pin"
            elif section == "obs":
                section = None
            elif section == "pin" and len(words) == 2:
                pin = None
                section = None
            layer = None
        else:
            raise Unreadable(f"{where}: a statement this check does not read: {line}")
    if macro["size"] is None or not macro["pins"]:
        raise Unreadable(f"{path}: no macro with a size and pins")
    return macro


def layer_order(tech_lef):
    try:
        text = Path(tech_lef).read_text()
    except OSError as error:
        raise Unreadable(f"{tech_lef}: {error.strerror}")
    order = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            order.append((name, kind.group(1)))
    if not order:
        raise Unreadable(f"{tech_lef}: no routing layers")
    return order


def pin_rows(die_width, die_height):
    core = (CORE_MARGIN, CORE_MARGIN, die_width - CORE_MARGIN, die_height - CORE_MARGIN)
    centre = (core[0] + core[2]) / 2
    fence_low = RING_BAND[0] + RING_FENCE_INSET
    fence_high = RING_BAND[1] - RING_FENCE_INSET
    ring = (fence_low + RING_PIN_INSET, fence_high - RING_PIN_INSET)

    # Lanes 1 and 0 stand west of the deskew area, lanes 2 and 3 east of it
    lanes = {}
    west = centre - DESKEW_WIDTH / 2
    east = centre + DESKEW_WIDTH / 2
    for lane in (1, 0):
        lanes[lane] = (west - LANE_FENCE_WIDTH, west)
        west -= LANE_FENCE_WIDTH + LANE_FENCE_GAP
    for lane in (2, 3):
        lanes[lane] = (east, east + LANE_FENCE_WIDTH)
        east += LANE_FENCE_WIDTH + LANE_FENCE_GAP

    rows = [
        ("north request", r"req_valid|req_data\[\d+\]|req_credit", "north", ("M5",),
         (centre - 60, centre - 4), 130),
        ("north clock and test", r"clk_core|rst_core_n|scan_en|test_mode", "north", ("M7",),
         (centre - 1.5, centre + 1.5), 4),
        ("north response", r"rsp_valid|rsp_data\[\d+\]|rsp_credit", "north", ("M5",),
         (centre + 4, centre + 60), 98),
    ]
    strip = (core[2] - core[0]) / SCAN_STRIPS
    for chain in range(5, 16):
        middle = core[0] + (chain - 5 + 0.5) * strip
        rows.append((f"north scan chain {chain}", rf"scan_(in|out)\[{chain}\]", "north", ("M7",),
                     (middle - 0.5, middle + 0.5), 2))
    rows.append(("south PHY 0", r"phy0_\w+(\[\d+\])?", "south", ("M5", "M7"),
                 (core[0] + 2, lanes[0][0] - 2), 296))
    for lane in range(4):
        rows.append((f"south lane {lane}",
                     rf"lane{lane}_\w+(\[\d+\])?|clk_lane{lane}|rst_lane{lane}_n|scan_(in|out)\[{lane}\]",
                     "south", ("M5", "M7"), lanes[lane], 133))
    rows += [
        ("south PHY 1", r"phy1_\w+(\[\d+\])?", "south", ("M5", "M7"), (lanes[3][1] + 2, core[2] - 2), 296),
        ("east ring in", r"ring_in_valid|ring_in_data\[\d+\]", "east", ("M4", "M6"), ring, 577),
        ("east ring reset", r"rst_ring_n", "east", ("M4",), (ring[0] - 2, ring[0]), 1),
        ("west ring out", r"ring_out_valid|ring_out_data\[\d+\]", "west", ("M4", "M6"), ring, 577),
        # The flow counts the register port's span from the ring fence, 1.08 inside the band
        ("west register port", r"csr_\w+(\[\d+\])?|clk_csr|rst_csr_n|scan_(in|out)\[4\]", "west", ("M4", "M6"),
         (fence_high + 4, core[3] - 4), 89),
    ]
    return rows


def check_lef(arguments, liberty_pins, verdict):
    lef = read_lef(arguments.lef)
    order = layer_order(arguments.tech_lef)
    names = [name for name, _ in order]
    if arguments.top_layer not in names:
        raise Unreadable(f"{arguments.tech_lef}: no layer {arguments.top_layer}")
    top = names.index(arguments.top_layer)
    above = set(names[top + 1:])
    signal_layers = [name for name, kind in order[:top + 1] if kind == "ROUTING"]

    print(f"LEF {arguments.lef}")
    width, height = lef["size"]
    config = Path(arguments.config).read_text() if os.path.exists(arguments.config) else ""
    core = re.search(r"^\s*export\s+FLOORPLAN_CORE_SIZE\s*=\s*([\d.]+)\s+([\d.]+)", config, re.M)
    if not core:
        raise Unreadable(f"{arguments.config}: no FLOORPLAN_CORE_SIZE")
    from_core = (float(core.group(1)) + 2 * CORE_MARGIN, float(core.group(2)) + 2 * CORE_MARGIN)
    good = all(abs(a - b) < EPSILON for a, b in zip((width, height), DIE)) \
        and all(abs(a - b) < EPSILON for a, b in zip(from_core, DIE))
    print(f"  outline {width:.3f} x {height:.3f} um, frozen die {DIE[0]:.3f} x {DIE[1]:.3f}, "
          f"FLOORPLAN_CORE_SIZE {core.group(1)} x {core.group(2)} + 2 x {CORE_MARGIN}  "
          + verdict.check(good, f"LEF outline {width} x {height}"))
    good = lef["class"] == "BLOCK" and lef["foreign"][1:3] == ["0", "0"]
    print(f"  class {lef['class']}, origin {' '.join(lef['foreign'][1:3])}  "
          + verdict.check(good, "LEF class or origin"))

    # SIGNAL PINS
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(liberty_pins - set(signals))
    extra = sorted(set(signals) - liberty_pins)
    print(f"  {len(signals)} signal pins, {len(liberty_pins)} ports in the timing views  "
          + verdict.check(not missing and not extra,
                          f"LEF and views differ in ports: missing {missing[:5]}, extra {extra[:5]}"))
    rows = pin_rows(width, height)
    placed = {}
    print(f"  {'row':<24} {'pins':>5} {'doc':>4}  {'layers':<7} {'span (um)':<19} {'placed (um)':<19}")
    for label, pattern, edge, layers, span, counted in rows:
        members = [name for name in signals if re.fullmatch(pattern, name)]
        positions = []
        faults = []
        for name in members:
            if name in placed:
                faults.append(f"{name} also in {placed[name]}")
                continue
            placed[name] = label
            rects = signals[name]["rects"]
            if len(rects) != 1:
                faults.append(f"{name} has {len(rects)} shapes")
                continue
            layer, x1, y1, x2, y2 = rects[0]
            on_edge = {"north": abs(y2 - height) < EPSILON, "south": abs(y1) < EPSILON,
                       "east": abs(x2 - width) < EPSILON, "west": abs(x1) < EPSILON}[edge]
            position = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
            positions.append(position)
            if not on_edge:
                faults.append(f"{name} off the {edge} edge")
            if layer not in layers:
                faults.append(f"{name} on {layer}")
            if not within(position, *span):
                faults.append(f"{name} at {position:.3f}")
        reach = f"{min(positions):.3f} .. {max(positions):.3f}" if positions else "-"
        good = not faults and len(members) > 0
        note = "" if len(members) == counted else f"  (the document counts {counted})"
        print(f"  {label:<24} {len(members):>5} {counted:>4}  {'/'.join(layers):<7} "
              f"{span[0]:8.3f} .. {span[1]:8.3f} {reach:<19} "
              + verdict.check(good, f"pin row {label}: {', '.join(faults[:5]) or 'no pins'}") + note)
        for fault in faults[:5]:
            print(f"    {fault}")
    loose = sorted(set(signals) - set(placed))
    print(f"  pins in no row: {len(loose)}  " + verdict.check(not loose, f"pins in no row: {loose[:5]}"))

    # Ring bit i takes the same track and layer on both edges
    crossed = []
    for name in signals:
        twin = name.replace("ring_in_", "ring_out_")
        if name.startswith("ring_in_") and twin in signals:
            inner, outer = signals[name]["rects"][0], signals[twin]["rects"][0]
            if inner[0] != outer[0] or abs((inner[2] + inner[4]) - (outer[2] + outer[4])) > EPSILON:
                crossed.append(name)
    print(f"  ring bits on other tracks east and west: {len(crossed)}  "
          + verdict.check(not crossed, f"ring bits off their twin's track: {crossed[:5]} and the ring_out twins"))
    high = sorted({rect[0] for pin in signals.values() for rect in pin["rects"] if rect[0] in above})
    print(f"  signal pins above {arguments.top_layer}: {' '.join(high) or 'none'}  "
          + verdict.check(not high, f"signal pins on {high}"))

    # OBSTRUCTIONS AND SUPPLY PINS
    die = (0.0, 0.0, width, height)
    bare = [layer for layer in signal_layers
            if not any(all(abs(a - b) < EPSILON for a, b in zip(rect, die))
                       for rect in lef["obstructions"].get(layer, []))]
    print(f"  obstructions over the whole die on {signal_layers[0]} to {signal_layers[-1]}, "
          f"missing on: {' '.join(bare) or 'none'}  " + verdict.check(not bare, f"no full obstruction on {bare}"))
    blocked = sorted(layer for layer in lef["obstructions"] if layer in above)
    print(f"  obstructions above {arguments.top_layer}: {' '.join(blocked) or 'none'}  "
          + verdict.check(not blocked, f"obstructions on {blocked}"))
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for name in ("VDD", "VSS"):
        layers = sorted({rect[0] for rect in supplies.get(name, {"rects": []})["rects"]})
        good = layers == sorted(SUPPLY_LAYERS)
        print(f"  supply pin {name} on {' '.join(layers) or 'nothing'}  "
              + verdict.check(good, f"supply pin {name} on {layers}"))
    return lef


# LEF AGAINST AN EARLIER RELEASE
def same_figures(first, second):
    return len(first) == len(second) and all(abs(a - b) < EPSILON for a, b in zip(first, second))


def pin_faults(name, built, reference):
    faults = []
    if built["direction"] != reference["direction"]:
        faults.append(f"{name} is {built['direction']}, was {reference['direction']}")
    layers = sorted({rect[0] for rect in built["rects"]})
    old_layers = sorted({rect[0] for rect in reference["rects"]})
    if layers != old_layers:
        faults.append(f"{name} on {'/'.join(layers)}, was on {'/'.join(old_layers)}")
    shapes, old_shapes = sorted(built["rects"]), sorted(reference["rects"])
    if len(shapes) != len(old_shapes) or any(
            shape[0] != old[0] or not same_figures(shape[1:], old[1:]) for shape, old in zip(shapes, old_shapes)):
        described = "; ".join(f"{shape[0]} {' '.join(f'{value:g}' for value in shape[1:])}" for shape in shapes)
        was = "; ".join(f"{shape[0]} {' '.join(f'{value:g}' for value in shape[1:])}" for shape in old_shapes)
        faults.append(f"{name} at {described or 'nothing'}, was at {was or 'nothing'}")
    return faults


def check_reference(arguments, lef, verdict):
    reference = read_lef(arguments.reference_lef)
    print(f"LEF against the earlier release's {arguments.reference_lef}")
    print("  obstructions and supply pins are not compared, and may differ")
    good = same_figures(lef["size"], reference["size"])
    print(f"  size {lef['size'][0]:g} x {lef['size'][1]:g} um, "
          f"was {reference['size'][0]:g} x {reference['size'][1]:g}  "
          + verdict.check(good, f"LEF size {lef['size']} against {reference['size']} before"))
    good = same_figures(lef["origin"], reference["origin"])
    print(f"  origin {lef['origin'][0]:g} {lef['origin'][1]:g}, "
          f"was {reference['origin'][0]:g} {reference['origin'][1]:g}  "
          + verdict.check(good, f"LEF origin {lef['origin']} against {reference['origin']} before"))

    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    old_signals = {name: pin for name, pin in reference["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    added = sorted(set(signals) - set(old_signals))
    removed = sorted(set(old_signals) - set(signals))
    print(f"  {len(signals)} signal pins, {len(old_signals)} before, {len(added)} added, {len(removed)} removed  "
          + verdict.check(not added and not removed,
                          f"signal pins added {added[:5]}, removed {removed[:5]} against the reference LEF"))
    for name in added[:5]:
        print(f"    added {name}")
    for name in removed[:5]:
        print(f"    removed {name}")

    faults = []
    changed = 0
    for name in sorted(set(signals) & set(old_signals)):
        found = pin_faults(name, signals[name], old_signals[name])
        changed += bool(found)
        faults += found
    print(f"  signal pins with another direction, layer or shape: {changed}  "
          + verdict.check(not faults, f"{changed} signal pins differ from the reference LEF: {'; '.join(faults[:3])}"))
    for fault in faults[:10]:
        print(f"    {fault}")


# LIBERTY
def read_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not re.search(r'^\s*cell\s*\(\s*"?pimseq"?\s*\)', text, re.M):
        raise Unreadable(f"{path}: no cell pimseq")
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', body)
        if index:
            templates[name] = [float(value) for value in index.group(1).split(",")]
    pins = set(re.findall(r'\bpin\("([^"]+)"\)', text))
    trees = {}
    for name, body in re.findall(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for group in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type : (min|max)_clock_tree_path;", group)
            if not kind:
                continue
            for edge in ("rise", "fall"):
                table = re.search(rf'cell_{edge}\((\w+)\) \{{\s*values\("([^"]*)"\)', group)
                if not table or table.group(1) not in templates:
                    raise Unreadable(f"{path}: cannot read the {kind.group(1)} clock tree of {name}")
                values = [float(value) for value in table.group(2).split(",")]
                trees[(name, kind.group(1), edge)] = (templates[table.group(1)], values)
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return pins, trees


def interpolate(table, slew):
    index, values = table
    if len(index) != len(values) or len(index) < 2:
        raise Unreadable("a clock tree table whose index and values differ in length")
    for position in range(len(index) - 1):
        if slew <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            share = (slew - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])


def read_clock_trees(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    found = {}
    for clock, corner, insertion in re.findall(
            r"^(\S+)\s+(slow|fast)\s+sinks\s+\d+\s+flops\s+[\d.]+ to\s+[\d.]+ ps\s+macros\s+\d+\s+skew\s+[\d.]+ ps"
            r"\s+insertion\s+([\d.]+) ps", text, re.M):
        found[(clock, corner)] = float(insertion)
    if not found:
        raise Unreadable(f"{path}: no clock tree lines")
    return found


# SESSIONS
def run_session(arguments, label, environment):
    out = Path(arguments.out)
    record = out / f"{label}.tsv"
    log = out / f"{label}.log"
    if record.exists():
        record.unlink()
    command = [arguments.layout_exe, "-no_splash", "-threads", str(arguments.threads), "-exit",
               str(Path(__file__).with_suffix(".tcl"))]
    environment = dict(os.environ, ACCEPT_OUT=str(record), **environment)
    # The top reads the constraints without any of the flow's switches. A hand-off file that still
    # takes the grade from the environment then falls back to 800 MHz, which the period check catches.
    environment.pop("PIMSEQ_SCAN_EN_FREE", None)
    environment.pop("PIMSEQ_PORT_HOLD_MARGIN", None)
    environment.pop("PIMSEQ_GRADE", None)
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        raise Unreadable(f"{label}: the layout session ran past {arguments.timeout} s, see {log}")
    except OSError as error:
        raise Unreadable(f"{label}: the layout tool did not start: {error}")
    lines = record.read_text().splitlines() if record.exists() else []
    if status != 0 or not lines or lines[-1] != "done":
        tail = "\n    ".join(log.read_text().splitlines()[-8:])
        raise Unreadable(f"{label}: the layout session failed (exit {status}), see {log}:\n    {tail}")
    return [line.split("\t") for line in lines[:-1]]


def port_slacks(records):
    slacks = {}
    for fields in records:
        if fields[0] in ("in", "out"):
            kind, delay, port, far, slack, near = fields
            slacks[(kind, delay, port, far)] = (float(slack), near)
    return slacks


def tcl_port(name):
    return "[get_ports {" + name + "}]"


def model_constraints(path, flat, ports):
    lines = []
    for fields in flat:
        if fields[0] == "clock":
            _, name, period, rise, fall, port = fields
            lines.append(f"create_clock -name {name} -period {period} -waveform {{{rise} {fall}}} {tcl_port(port)}")
    for fields in flat:
        if fields[0] == "derate":
            lines.append("set_timing_derate " + " ".join(fields[1:]))
    for kind, delay, port, far in sorted(ports):
        near = ports[(kind, delay, port, far)][1]
        command = "set_input_delay" if kind == "in" else "set_output_delay"
        lines.append(f"{command} 0 -clock {near} -add_delay {tcl_port(port)}")
    for fields in flat:
        if fields[0] == "load":
            lines.append(f"set_load {fields[2]} {tcl_port(fields[1])}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_wrappers(out, lef):
    buses = {}
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        direction, width = buses.get(base, (pin["direction"], -1))
        buses[base] = (direction, max(width, bit if bit is not None else -1))
    ports = sorted(buses)
    declared = []
    for base in ports:
        direction, width = buses[base]
        if direction not in ("INPUT", "OUTPUT"):
            raise Unreadable(f"port {base} is {direction}, which the wrapper does not take")
        ranged = f"[{width}:0] " if width >= 0 else ""
        declared.append(f"  {direction.lower()} {ranged}{base};")
    joined = ",\n".join(f"    .{base}({base})" for base in ports)
    (out / "slice.v").write_text(f"module slice_top ({', '.join(ports)});\n" + "\n".join(declared)
                                 + f"\n  pimseq u_slice (\n{joined}\n  );\nendmodule\n")

    width = buses["ring_out_data"][1]
    (out / "ring.v").write_text(
        "module ring_pair (clk_core);\n  input clk_core;\n  wire channel_valid;\n"
        f"  wire [{width}:0] channel_data;\n"
        "  pimseq u_east (.clk_core(clk_core), .ring_out_valid(channel_valid), .ring_out_data(channel_data));\n"
        "  pimseq u_west (.clk_core(clk_core), .ring_in_valid(channel_valid), .ring_in_data(channel_data));\n"
        "endmodule\n")
    return width


def ring_constraints(path, flat, width, period, arguments):
    clock = next(fields for fields in flat if fields[0] == "clock" and fields[1] == "clk_core")
    loads = [float(fields[2]) for fields in flat if fields[0] == "load" and fields[1].startswith("ring_out_")]
    if not loads:
        raise Unreadable("the func constraints set no load on ring_out")
    lines = [f"create_clock -name clk_core -period {period:g} -waveform {{{clock[3]} {clock[4]}}} [get_ports clk_core]",
             f"set_clock_uncertainty -setup {arguments.ring_setup_uncertainty} [all_clocks]",
             f"set_clock_uncertainty -hold {arguments.ring_hold_uncertainty} [all_clocks]"]
    lines += ["set_timing_derate " + " ".join(fields[1:]) for fields in flat if fields[0] == "derate"]
    for bit in ["valid"] + [f"data[{index}]" for index in range(width + 1)]:
        net = f"channel_{bit}"
        lines.append(f"set_load {max(loads)} [get_nets {{{net}}}]")
        for delay, value in (("-max", arguments.channel_ps), ("-min", 0)):
            lines.append(f"set_assigned_delay -net {delay} -from [get_pins {{u_east/ring_out_{bit}}}] "
                         f"-to [get_pins {{u_west/ring_in_{bit}}}] {value}")
    Path(path).write_text("\n".join(lines) + "\n")


# COMPARISON
def compare_view(view, flat, model, periods, arguments, verdict, table):
    flat_slacks = port_slacks(flat)
    model_slacks = port_slacks(model)
    kinds = {("in", "max"): "setup", ("in", "min"): "hold", ("out", "max"): "clock to output, late",
             ("out", "min"): "clock to output, early"}
    for (kind, delay), label in kinds.items():
        keys = sorted(key for key in set(flat_slacks) | set(model_slacks) if key[:2] == (kind, delay))
        worst = None
        faults = []
        for key in keys:
            port, far = key[2], key[3]
            if key not in model_slacks or key not in flat_slacks:
                side = "the view has no arc" if key not in model_slacks else "the layout has no path"
                faults.append(f"{port} against {far}: {side}")
                continue
            slack, near = flat_slacks[key]
            if delay == "max":
                figure = periods[far if kind == "in" else near] - slack
            else:
                figure = -slack if kind == "in" else slack
            deviation = slack - model_slacks[key][0]
            limit = allowed(figure, arguments.tolerance_ps, arguments.tolerance_pct)
            table.append((view, label, port, far, f"{figure:.2f}", f"{figure + deviation:.2f}", f"{deviation:.2f}"))
            if worst is None or abs(deviation) > abs(worst[0]):
                worst = (deviation, port, far, figure)
            if abs(deviation) > limit:
                faults.append(f"{port} against {far}: layout {figure:.2f} ps, view {figure + deviation:.2f} ps")
        if worst:
            where = f"worst {worst[0]:+.2f} ps ({100 * abs(worst[0]) / max(abs(worst[3]), 1e-9):.2f}%) " \
                    f"at {worst[1]} / {worst[2]}, layout {worst[3]:.2f} ps"
        else:
            where = "no arcs"
        print(f"  {view:<12} {label:<24} {len(keys):>5} arcs  {where}  "
              + verdict.check(not faults and bool(keys), f"{view} {label}: {'; '.join(faults[:3]) or 'no arcs'}"))
        for fault in faults[:5]:
            print(f"    {fault}")


def check_periods(view, periods, wanted, verdict):
    wrong = [f"{clock} {periods.get(clock, 'none')}" for clock in sorted(wanted)
             if clock not in periods or abs(periods[clock] - wanted[clock]) > EPSILON]
    wrong += [f"{clock} not in the grade" for clock in sorted(set(periods) - set(wanted))]
    shown = ", ".join(f"{clock} {wanted[clock]:g}" for clock in ("clk_core", "clk_csr"))
    print(f"  {view:<12} {'clock periods':<24} {len(periods):>5} clocks  grade's {shown} ps, lanes as clk_core  "
          + verdict.check(not wrong, f"{view} constraints are not the grade's: {', '.join(wrong[:4])}"))


def main():
    parser = argparse.ArgumentParser(description="Acceptance of the slice's abstract as the top reads it")
    parser.add_argument("--grade", type=int, choices=sorted(GRADES), required=True, help="MHz")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference-lef", help="LEF of an earlier release that the outline and pins must match")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--config", required=True, help="flow settings with FLOORPLAN_CORE_SIZE")
    parser.add_argument("--top-layer", required=True)
    for mode in MODES:
        parser.add_argument(f"--sdc-{mode}", required=True)
        for corner in CORNERS:
            parser.add_argument(f"--lib-{mode}-{corner}", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--cells-{corner}", required=True, help="cell and macro Liberty, space separated")
        parser.add_argument(f"--spef-{SPEF_OF_CORNER[corner]}", required=True)
    parser.add_argument("--db", required=True, help="routed layout database")
    parser.add_argument("--clock-trees", required=True, help="log of the clock-tree check")
    parser.add_argument("--layout-exe", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--tolerance-pct", type=float, default=2.0)
    parser.add_argument("--channel-ps", type=float, default=50.0)
    parser.add_argument("--product", choices=sorted(PRODUCTS), default="slice")
    parser.add_argument("--ring-setup-uncertainty", type=float, default=40.0)
    parser.add_argument("--ring-hold-uncertainty", type=float, default=8.0)
    arguments = parser.parse_args()
    global DIE, RING_BAND, LANE_FENCE_WIDTH
    product = PRODUCTS[arguments.product]
    DIE, RING_BAND, LANE_FENCE_WIDTH = product["die"], product["ring_band"], product["lane_fence_width"]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    verdict = Verdict()

    try:
        views = {}
        for mode in MODES:
            for corner in CORNERS:
                path = getattr(arguments, f"lib_{mode}_{corner}")
                views[(mode, corner)] = read_liberty(path)
        ports = views[("func", "slow")][0]
        for key, (pins, _) in views.items():
            if pins != ports:
                verdict.check(False, f"the {key[0]} {key[1]} view has other ports than the func slow view")
        lef = check_lef(arguments, ports, verdict)
        if arguments.reference_lef:
            check_reference(arguments, lef, verdict)
        else:
            print("LEF against an earlier release: no reference given")
        width = write_wrappers(out, lef)
        insertion = read_clock_trees(arguments.clock_trees)

        # TIMING VIEWS AGAINST THE ROUTED LAYOUT
        print(f"TIMING VIEWS at {arguments.grade} MHz against the routed layout, each view and the layout in "
              f"sessions of their own (deviation = layout slack - view slack, allowed {arguments.tolerance_ps:g} ps or "
              f"{arguments.tolerance_pct:g}%)")
        table = []
        flats = {}
        for mode in MODES:
            for corner in CORNERS:
                view = f"{mode} {corner}"
                spef = getattr(arguments, f"spef_{SPEF_OF_CORNER[corner]}")
                flat = run_session(arguments, f"layout_{mode}_{corner}", {
                    "ACCEPT_ROLE": "flat", "ACCEPT_LIBERTY": getattr(arguments, f"cells_{corner}"),
                    "ACCEPT_DB": arguments.db, "ACCEPT_SDC": getattr(arguments, f"sdc_{mode}"),
                    "ACCEPT_SPEF": spef})
                flats[(mode, corner)] = flat
                constraints = out / f"view_{mode}_{corner}.tcl"
                model_constraints(constraints, flat, port_slacks(flat))
                model = run_session(arguments, f"view_{mode}_{corner}", {
                    "ACCEPT_ROLE": "model", "ACCEPT_LIBERTY": getattr(arguments, f"lib_{mode}_{corner}"),
                    "ACCEPT_NETLIST": str(out / "slice.v"), "ACCEPT_TOP": "slice_top",
                    "ACCEPT_CONSTRAINTS": str(constraints)})
                periods = {fields[1]: float(fields[2]) for fields in flat if fields[0] == "clock"}
                check_periods(view, periods, grade_periods(arguments.grade, mode), verdict)
                compare_view(view, flat, model, periods, arguments, verdict, table)
                bounds = [fields for fields in flat if fields[0] == "bound"]
                if bounds:
                    print(f"    note: {len(bounds)} inputs carry a bound from the constraints that the view leaves "
                          "out, and are compared as plain clocked paths: "
                          + ", ".join(f"{fields[1]} (bounded slack {float(fields[2]):.1f} ps)" for fields in bounds))
        with open(out / "figures.tsv", "w") as stream:
            stream.write("view\tcheck\tport\tclock\tlayout_ps\tview_ps\tdeviation_ps\n")
            for row in table:
                stream.write("\t".join(row) + "\n")

        # CLOCK INSERTION
        # The view's tree tables against the layout's tree behind the same ramps, then the layout behind
        # the constraints' driver against the clock-tree check. What is left between the view and that
        # check is the driver's waveform, which a ramp of the same slew does not reproduce, so it is
        # shown and not judged.
        print("CLOCK INSERTION carried by the views against the measured trees, without derates (ps)")
        print(f"  {'view':<11} {'clock':<9} {'tables':>7} {'slews':>5}  {'driver slew':>11} {'layout':>7} "
              f"{'check':>7} {'view':>7} {'waveform':>8}")
        for (mode, corner), (_, trees) in views.items():
            flat = flats[(mode, corner)]
            latency = {}
            for fields in flat:
                if fields[0] == "latency":
                    latency[(fields[1], float(fields[2]), fields[3])] = (float(fields[4]), float(fields[5]))
            driven = {fields[1]: (float(fields[2]), float(fields[3])) for fields in flat if fields[0] == "driven"}
            clocks = sorted({key[0] for key in trees})
            if not clocks:
                print(f"  {mode} {corner}: no clock tree in the view  "
                      + verdict.check(False, f"the {mode} {corner} view carries no clock tree"))
            for clock in clocks:
                ramps = sorted({key[1] for key in latency if key[0] == clock})
                if not ramps or clock not in driven or (clock, corner) not in insertion:
                    raise Unreadable(f"no tree figures for {clock} at the {corner} corner")
                worst = None
                tables_good = True
                for slew in ramps:
                    for edge in ("rise", "fall"):
                        early, late = latency[(clock, slew, edge)]
                        for side, measured in (("min", early), ("max", late)):
                            deviation = interpolate(trees[(clock, side, edge)], slew) - measured
                            if abs(deviation) > allowed(measured, arguments.tolerance_ps, arguments.tolerance_pct):
                                tables_good = False
                                verdict.check(False, f"{mode} {corner} {clock} tree, {side} {edge} at slew {slew:g}: "
                                                     f"view {measured + deviation:.1f}, layout {measured:.1f}")
                            if worst is None or abs(deviation) > abs(worst):
                                worst = deviation
                slew, behind_driver = driven[clock]
                checked = insertion[(clock, corner)]
                good = abs(behind_driver - checked) <= allowed(checked, arguments.tolerance_ps, arguments.tolerance_pct)
                modelled = interpolate(trees[(clock, "max", "rise")], slew)
                ramp_table = (ramps, [latency[(clock, ramp, "rise")][1] for ramp in ramps])
                waveform = interpolate(ramp_table, slew) - behind_driver
                verdict.check(good, f"{mode} {corner} {clock} insertion: layout {behind_driver:.1f}, "
                                    f"clock-tree check {checked:.1f}")
                print(f"  {mode + ' ' + corner:<11} {clock:<9} {worst:+7.2f} {len(ramps):>5}  {slew:11.1f} "
                      f"{behind_driver:7.1f} {checked:7.1f} {modelled:7.1f} {waveform:+8.1f}  "
                      + ("ok" if tables_good and good else "MISS"))
        print("  tables: worst difference of the view's tree tables from the layout's tree behind the same ramps;")
        print("  layout and check: the tree behind the constraints' driver here and in the clock-tree check;")
        print("  waveform: the layout behind a ramp of the driver's slew less the layout behind the driver")

        # RING PATH BETWEEN TWO SLICES
        grade = GRADES[arguments.grade]
        print(f"RING PATH from one slice's ring_out across a {arguments.channel_ps:g} ps channel to the next "
              f"slice's ring_in at {grade['period']:g} ps, uncertainty {arguments.ring_setup_uncertainty:g} ps "
              f"setup and {arguments.ring_hold_uncertainty:g} ps hold")
        for corner, delay in (("slow", "max"), ("fast", "min")):
            flat = flats[("func", corner)]
            constraints = out / f"ring_{corner}.tcl"
            ring_constraints(constraints, flat, width, grade["period"], arguments)
            records = run_session(arguments, f"ring_{corner}", {
                "ACCEPT_ROLE": "ring", "ACCEPT_LIBERTY": getattr(arguments, f"lib_func_{corner}"),
                "ACCEPT_NETLIST": str(out / "ring.v"), "ACCEPT_TOP": "ring_pair",
                "ACCEPT_CONSTRAINTS": str(constraints)})
            mean = {fields[1]: float(fields[2]) for fields in flat if fields[0] == "mean"}["clk_core"]
            bits = [fields for fields in records if fields[0] == "ring" and fields[1] == delay]
            if len(bits) != width + 2 or any(not fields[3] for fields in bits):
                verdict.check(False, f"ring {corner}: {len(bits)} of {width + 2} bits timed")
                print(f"  {corner}: {len(bits)} of {width + 2} ring bits timed  MISS")
                continue
            slack, bit = min((float(fields[3]), fields[2]) for fields in bits)
            if delay == "max":
                arrival, last = max((float(fields[4]), fields[2]) for fields in bits)
                offset = arrival - mean
                good = slack >= 0 and offset <= grade["ring_budget"]
                print(f"  setup at slow: worst slack {slack:.1f} ps ({bit}); latest arrival {offset:.1f} ps after "
                      f"the neighbour's mean clock ({last}, budget {grade['ring_budget']:g} ps)  "
                      + verdict.check(good, f"ring setup: slack {slack:.1f}, arrival {offset:.1f} "
                                            f"against {grade['ring_budget']:g}"))
            else:
                arrival, first = min((float(fields[4]), fields[2]) for fields in bits)
                offset = arrival - mean
                good = slack >= 0 and offset >= 0
                print(f"  hold at fast: worst slack {slack:.1f} ps ({bit}); earliest arrival {offset:.1f} ps after "
                      f"the neighbour's mean clock ({first}, budget 0 ps)  "
                      + verdict.check(good, f"ring hold: slack {slack:.1f}, arrival {offset:.1f}"))
    except (Unreadable, ValueError, IndexError, KeyError, StopIteration) as error:
        reason = error if isinstance(error, Unreadable) else f"unreadable input ({type(error).__name__}: {error})"
        print(f"accept abstract: {reason}")
        print("ACCEPT ABSTRACT: FAIL (could not be checked)")
        return 2

    for miss in verdict.misses:
        print(f"miss: {miss}")
    if verdict.misses:
        print(f"ACCEPT ABSTRACT: FAIL ({len(verdict.misses)} misses)")
        return 1
    print("ACCEPT ABSTRACT: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
