import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS AND COLOURS
# Cells are coloured by the unit in their instance name; unnamed logic and repair cells stay grey
UNITS = [
    ("packer", r"u_packer\d", 0xe8433c),
    ("operand store", r"u_opstore\d", 0xf39a26),
    ("batch and issue", r"u_(batch|issue)\d", 0xf2e34c),
    ("elastic buffers and deskew", r"u_(ebuf|deskew)\d", 0x36c9e0),
    ("result and group stores", r"u_(result|grpstore)\d", 0x4f7cf0),
    ("ingress and egress", r"u_(ingress|egress)", 0xd860d8),
    ("ring stages", r"u_ring", 0x54d162),
    ("register port", r"u_csr", 0xffffff),
]
OTHER_COLOUR = 0x5a5a5a
MACRO_COLOUR = 0xb8b8b8
FENCE_COLOUR = 0xffffff
SPARE_COLOUR = 0xffff00
REVISION_COLOUR = 0x00ffff
USED_COLOUR = 0xff3030

PIN_GROUPS = [
    ("fabric", r"(req|rsp)_", 0xd860d8),
    ("PHY", r"phy\d_", 0xf39a26),
    ("lanes", r"(lane\d_|clk_lane|rst_lane)", 0x36c9e0),
    ("ring", r"(ring_|rst_ring)", 0x54d162),
    ("register port", r"(csr_|clk_csr|rst_csr)", 0xffffff),
    ("core clock and test", r"(clk_core|rst_core|scan_|test_mode)", 0xe8433c),
]

# Labels of single units, placed at the median of their registers, and of the macros
MACRO_LABELS = [
    (r"u_result(\d)\.", "result {}"), (r"u_grpstore(\d)\.", "group {}"),
    (r"u_opstore(\d)\.g_sram\[(\d)\]", "op {}.{}"),
]
LABELS = [
    (r"u_packer0\.", "packer 0"), (r"u_packer1\.", "packer 1"),
    (r"u_opstore0\.", "operands 0"), (r"u_opstore1\.", "operands 1"),
    (r"u_issue0\.", "issue 0"), (r"u_issue1\.", "issue 1"),
    (r"u_ebuf0\.", "EB0"), (r"u_ebuf1\.", "EB1"), (r"u_ebuf2\.", "EB2"), (r"u_ebuf3\.", "EB3"),
    (r"u_deskew0\.", "deskew 0"), (r"u_deskew1\.", "deskew 1"),
    (r"u_ingress\.", "ingress"), (r"u_egress\.", "egress"),
    (r"u_ring\.ring_s1", "ring 1"), (r"u_ring\.ring_s2", "ring 2"),
    (r"u_csr\.", "CSR"),
]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "regions": []}
    section = None
    pin = None
    text = open(path).read()
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
        elif words[0] in ("COMPONENTS", "PINS", "REGIONS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                design["components"].append((words[1].replace("\\", ""), words[2],
                                             int(match.group(2)), int(match.group(3)), match.group(4)))
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1], "shape": None}
                design["pins"].append(pin)
            elif words[:2] == ["+", "LAYER"] and pin["shape"] is None:
                pin["shape"] = [int(words[4]), int(words[5]), int(words[8]), int(words[9])]
            elif words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                pin["at"] = (int(words[3]), int(words[4]))
        elif section == "REGIONS" and words[0] == "-":
            numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(words[2:]))]
            design["regions"].append((words[1], numbers[:4]))
    return design


def colour_of(name, table):
    for _, pattern, colour in table:
        if re.match(pattern, name):
            return colour
    return None


def dim(colour):
    return sum(int(((colour >> shift) & 0xff) * 0.35) << shift for shift in (0, 8, 16))


def main():
    lefs = os.environ["PICTURE_LEFS"].split()
    design = read_def(os.environ["PICTURE_DEF"])
    out = os.environ["PICTURE_OUT"]
    width = int(os.environ.get("PICTURE_WIDTH", "1600"))
    # The spare map dims every unit and marks each cluster with a box of 4 um round its cells
    spares = os.environ.get("PICTURE_SPARES", "0") == "1"
    # A fix's map also draws the spare cells that it uses, and frames their clusters, in a colour of their own
    used = set()
    if os.environ.get("PICTURE_USED"):
        used = {line.strip() for line in open(os.environ["PICTURE_USED"]) if line.strip()}
    sizes = lef_sizes(lefs)
    scale = design["dbu"]

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("pimseq")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    # CELLS AND MACROS
    centres = {}
    clusters = {}
    used_clusters = set()
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.Box(x, y, x + int(round(w * scale)), y + int(round(h * scale)))
        if master.startswith("fakeram"):
            top.shapes(layer("macro")).insert(box)
            for pattern, label in MACRO_LABELS:
                match = re.match(pattern, name)
                if match:
                    centres[label.format(*match.groups())] = [box.center()]
            continue
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        cluster = re.match(r"spare(\d+)_", name)
        if spares and cluster:
            top.shapes(layer("used" if name in used else "spare")).insert(box)
            clusters.setdefault(cluster.group(1), []).append(box)
            if name in used:
                used_clusters.add(cluster.group(1))
            continue
        if spares and name.startswith("u_csr.u_revision."):
            top.shapes(layer("revision")).insert(box)
            continue
        colour = colour_of(name, UNITS)
        colour = colour if colour is not None else OTHER_COLOUR
        if spares:
            colour = dim(colour)
        top.shapes(layer(colour)).insert(box)
        for pattern, label in LABELS:
            if re.match(pattern, name):
                centres.setdefault(label, []).append(box.center())

    for number, boxes in clusters.items():
        frame = db.Box()
        for box in boxes:
            frame += box
        key, margin, line = ("used", 3, 1.2) if number in used_clusters else ("spare", 1, 0.4)
        frame = frame.enlarged(int(margin * scale), int(margin * scale))
        top.shapes(layer(key)).insert(db.Path([frame.p1, db.Point(frame.right, frame.bottom), frame.p2,
                                               db.Point(frame.left, frame.top), frame.p1], int(line * scale)))

    # FENCES
    for _, (x0, y0, x1, y1) in design["regions"]:
        top.shapes(layer("fence")).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                   db.Point(x0, y1), db.Point(x0, y0)], int(0.5 * scale)))

    # DIE AND PINS
    # Pins are drawn as marks 3 um deep outside the die edge, so each group shows as a band
    x0, y0, x1, y1 = design["die"]
    top.shapes(layer("die")).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                             db.Point(x0, y1), db.Point(x0, y0)], int(0.3 * scale)))
    depth = int(3 * scale)
    half = int(0.15 * scale)
    for pin in design["pins"]:
        if pin["shape"] is None or "at" not in pin:
            continue
        colour = colour_of(pin["name"], PIN_GROUPS)
        if colour is None:
            continue
        px, py = pin["at"]
        if px <= x0 + scale:
            box = db.Box(x0 - depth, py - half, x0, py + half)
        elif px >= x1 - scale:
            box = db.Box(x1, py - half, x1 + depth, py + half)
        elif py <= y0 + scale:
            box = db.Box(px - half, y0 - depth, px + half, y0)
        else:
            box = db.Box(px - half, y1, px + half, y1 + depth)
        top.shapes(layer(("pin", colour))).insert(box)

    # LABELS
    # The text is drawn at a fixed pixel size, so each label gets a dark plate of about its size
    pixel = (x1 - x0 + 12 * scale) / width
    for label, points in centres.items():
        cx = sorted(point.x for point in points)[len(points) // 2]
        cy = sorted(point.y for point in points)[len(points) // 2]
        half_width = int((len(label) * 3.5 + 3) * pixel)
        half_height = int(7 * pixel)
        top.shapes(layer("plate")).insert(db.Box(cx - half_width, cy - half_height, cx + half_width, cy + half_height))
        text = db.Text(label, db.Trans(db.Point(cx, cy)))
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layer("text")).insert(text)

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "4")
    view.set_config("apply-text-trans", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    colours = [OTHER_COLOUR, "macro"] + [colour for _, _, colour in UNITS]
    order = [key for key in colours + [dim(colour) for colour in colours if colour != "macro"] if key in layers]
    order += [key for key in layers if isinstance(key, tuple)] + ["fence", "spare", "used", "revision", "die", "plate", "text"]
    for key in order:
        if key not in layers:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[key]).layer}/0@1"
        if key == "macro":
            fill, frame, dither = MACRO_COLOUR, 0xffffff, 0
        elif key in ("fence", "die"):
            fill, frame, dither = FENCE_COLOUR, FENCE_COLOUR, 0
        elif key == "spare":
            fill, frame, dither = SPARE_COLOUR, SPARE_COLOUR, 0
        elif key == "revision":
            fill, frame, dither = REVISION_COLOUR, REVISION_COLOUR, 0
        elif key == "used":
            fill, frame, dither = USED_COLOUR, USED_COLOUR, 0
        elif key == "plate":
            fill, frame, dither = 0x000000, 0x000000, 0
        elif key == "text":
            fill, frame, dither = 0xffffff, 0xffffff, 1
        elif isinstance(key, tuple):
            fill, frame, dither = key[1], key[1], 0
        else:
            fill, frame, dither = key, key, 0
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox((x0 - 6 * scale) / scale, (y0 - 6 * scale) / scale,
                          (x1 + 6 * scale) / scale, (y1 + 6 * scale) / scale))
    height = int(width * (y1 - y0 + 12 * scale) / (x1 - x0 + 12 * scale))
    view.save_image(out, width, height)
    return 0


if __name__ == "__main__":
    sys.exit(main())
