#!/usr/bin/env python3
import argparse
import bisect
import heapq
import re
import sys
from collections import defaultdict

# CLUSTER
# Every cell RVT, gates at x1p5 or x2 where the kit has them. Cells take the free sites nearest the
# cluster's centre in this order, so the gates that the packers and the egress need sit closest.
TEMPLATE = [
    ("nand2_0", "NAND2x1p5"), ("nor2_0", "NOR2x1p5"), ("inv_0", "INVx2"), ("buf", "BUFx2"),
    ("nand2_1", "NAND2x1p5"), ("nor2_1", "NOR2x1p5"), ("inv_1", "INVx2"), ("tielo", "TIELOx1"),
    ("aoi22", "AOI22x1"), ("oai22", "OAI22x1"), ("xor2", "XOR2x2"), ("hold", "HB4xp67"), ("tiehi", "TIEHIx1"),
    ("flop_0", "SDFHx1"), ("flop_1", "SDFHx1"),
]
SUFFIX = "_ASAP7_75t_R"
GATE_TYPES = {"nand2": "NAND2", "nor2": "NOR2", "inv": "INV", "buf": "BUF"}

DOMAINS = ["clk_core", "clk_lane0", "clk_lane1", "clk_lane2", "clk_lane3", "clk_csr"]
CLOSE_UNITS = ("u_packer0", "u_packer1", "u_egress")
CONTROL_WIDTH = 16
CONTROL_WEIGHT = 3


def parse_facts(path):
    facts = defaultdict(list)
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        facts[fields[0]].append(fields[1:])
    return facts


class Floor:
    def __init__(self, facts):
        self.dbu = int(facts["dbu"][0][0])
        self.core = tuple(int(v) for v in facts["core"][0])
        self.rows = defaultdict(list)
        self.orient = {}
        self.site = None
        for ylo, yhi, orient, xlo, xhi, site in facts["row"]:
            self.rows[int(ylo)].append((int(xlo), int(xhi)))
            self.orient[int(ylo)] = orient
            self.row_height = int(yhi) - int(ylo)
            self.site = int(site)
        self.row_ys = sorted(self.rows)
        self.fences = defaultdict(list)
        for name, *box in facts["fence"]:
            self.fences[name].append(tuple(int(v) for v in box))
        self.width = {name: int(width) for name, width, _height in facts["master"]}
        self.taken = defaultdict(list)
        for _name, *box in facts["fixed"] + facts["placed"]:
            xlo, ylo, xhi, yhi = (int(v) for v in box)
            for y in self.row_ys:
                if ylo <= y < yhi:
                    self.taken[y].append((xlo, xhi))
        for y in self.taken:
            self.taken[y].sort()

    def um(self, value):
        return int(round(value * self.dbu))

    def fence_at(self, xlo, ylo, xhi, yhi):
        """Fence that holds the box whole, '-' for none, None where it straddles a fence edge."""
        for name, boxes in self.fences.items():
            for fx0, fy0, fx1, fy1 in boxes:
                inside = fx0 <= xlo and xhi <= fx1 and fy0 <= ylo and yhi <= fy1
                overlap = xlo < fx1 and fx0 < xhi and ylo < fy1 and fy0 < yhi
                if inside:
                    return name
                if overlap:
                    return None
        return "-"

    def row_index(self, y):
        position = bisect.bisect_right(self.row_ys, y) - 1
        return min(max(position, 0), len(self.row_ys) - 1)

    def slot(self, y, width, centre_x, fence, reach):
        """Free sites for a cell of this width in the row at y, nearest to centre_x, or None."""
        best = None
        taken = self.taken[y]
        for segment_lo, segment_hi in self.rows[y]:
            lo, hi = max(segment_lo, centre_x - reach), min(segment_hi, centre_x + reach)
            if hi - lo < width:
                continue
            first = max(bisect.bisect_left(taken, (lo, lo)) - 1, 0)
            edges = [segment_lo]
            gaps = []
            for a, b in taken[first:]:
                if a >= hi:
                    break
                gaps.append((edges[-1], a))
                edges.append(max(edges[-1], b))
            gaps.append((edges[-1], segment_hi))
            for gap_lo, gap_hi in gaps:
                gap_lo, gap_hi = max(gap_lo, segment_lo), min(gap_hi, segment_hi)
                start = segment_lo + -(-(gap_lo - segment_lo) // self.site) * self.site
                last = segment_lo + (gap_hi - width - segment_lo) // self.site * self.site
                if last < start:
                    continue
                wanted = segment_lo + round((centre_x - width / 2 - segment_lo) / self.site) * self.site
                x = min(max(wanted, start), last)
                if self.fence_at(x, y, x + width, y + self.row_height) != fence:
                    continue
                distance = abs(x + width / 2 - centre_x)
                if best is None or distance < best[0]:
                    best = (distance, x)
        return None if best is None else best[1]

    def take(self, y, xlo, xhi):
        bisect.insort(self.taken[y], (xlo, xhi))

    def place_cells(self, cells, centre, fence, rows_around=10):
        """Puts each cell on the free sites nearest to centre, in the order given."""
        cx, cy = centre
        middle = self.row_index(cy)
        placed = []
        for role, master in cells:
            width = self.width[master + SUFFIX]
            best = None
            for index in range(max(middle - rows_around, 0), min(middle + rows_around + 1, len(self.row_ys))):
                y = self.row_ys[index]
                dy = abs(y + self.row_height / 2 - cy)
                if best is not None and dy >= best[0]:
                    continue
                x = self.slot(y, width, cx, fence, self.um(6.0))
                if x is None:
                    continue
                distance = abs(x + width / 2 - cx) + dy
                if best is None or distance < best[0]:
                    best = (distance, x, y)
            if best is None:
                return None
            _distance, x, y = best
            self.take(y, x, x + width)
            placed.append((role, master + SUFFIX, x, y))
        return placed

    def centre_of(self, master, x, y):
        return x + self.width[master] / 2, y + self.row_height / 2


def register_base(name):
    base = re.sub(r"\$_[A-Za-z0-9_]+_$", "", name)
    return re.sub(r"\\?\[\d+\\?\]$", "", base)


def control_flags(flops):
    widths = defaultdict(int)
    for flop in flops:
        widths[register_base(flop["name"])] += 1
    return {flop["name"]: widths[register_base(flop["name"])] <= CONTROL_WIDTH for flop in flops}


class Bins:
    def __init__(self, points, size):
        self.size = size
        self.cells = defaultdict(list)
        for index, (x, y) in enumerate(points):
            self.cells[(int(x // size), int(y // size))].append(index)

    def near(self, x, y, radius):
        span = int(radius // self.size) + 1
        bx, by = int(x // self.size), int(y // self.size)
        for i in range(bx - span, bx + span + 1):
            for j in range(by - span, by + span + 1):
                yield from self.cells.get((i, j), ())


def allowed(domain, fence):
    if domain.startswith("clk_lane"):
        return fence == f"ebuf{domain[-1]}_write"
    if domain == "clk_core":
        return fence == "-" or fence.startswith("ring_stage")
    return fence == "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--facts", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--cluster-reach", type=float, default=20.0)
    parser.add_argument("--gate-reach", type=float, default=10.0)
    # Flops still move in legalization and repair, after the clusters are fixed
    parser.add_argument("--margin", type=float, default=0.5)
    parser.add_argument("--core-chains", type=int, default=11)
    args = parser.parse_args()

    facts = parse_facts(args.facts)
    for kind in ("dbu", "core", "row", "master", "flop"):
        if not facts[kind]:
            sys.exit(f"spare planner: no '{kind}' lines in {args.facts}")
    floor = Floor(facts)
    dbu = floor.dbu

    flops = [{"name": name, "x": int(x), "y": int(y), "domain": domain, "fence": fence}
             for name, x, y, domain, fence in facts["flop"]]
    for flop in flops:
        if flop["domain"] not in DOMAINS:
            sys.exit(f"spare planner: {flop['name']} on unknown domain {flop['domain']}")
    control = control_flags(flops)
    weight = [CONTROL_WEIGHT if control[flop["name"]] else 1 for flop in flops]
    points = [(flop["x"], flop["y"]) for flop in flops]
    bins = Bins(points, floor.um(2.16))
    close_set = [i for i, flop in enumerate(flops) if flop["name"].split(".")[0] in CLOSE_UNITS]

    cluster_reach = floor.um(args.cluster_reach - args.margin)
    gate_reach = floor.um(args.gate_reach - args.margin)
    # Centre of a cluster to its farthest cell
    extent = floor.um(2.5)
    gate_extent = floor.um(1.0)

    # CANDIDATE CENTRES
    # On a 1.08 grid, wherever a cluster fits whole inside one fence or outside all of them
    half_width, half_height = floor.um(1.5), floor.um(0.45)
    candidates = []
    step = floor.um(1.08)
    cx0, cy0, cx1, cy1 = floor.core
    y = cy0 + step // 2
    while y < cy1:
        x = cx0 + step // 2
        while x < cx1:
            row = floor.row_ys[floor.row_index(y)]
            on_rows = all(any(a <= x - half_width and x + half_width <= b for a, b in floor.rows.get(row + k * floor.row_height, []))
                          for k in (-1, 0, 1))
            if on_rows:
                fence = floor.fence_at(x - half_width, y - half_height, x + half_width, y + half_height)
                if fence is not None:
                    candidates.append((x, y, fence))
            x += step
        y += step

    clusters = []

    def covered_by(index, cluster_list):
        flop = flops[index]
        return any(cluster["domain"] == flop["domain"]
                   and abs(cluster["x"] - flop["x"]) + abs(cluster["y"] - flop["y"]) <= cluster_reach - extent
                   for cluster in cluster_list)

    def add_cluster(x, y, fence, domain, reason):
        clusters.append({"x": x, "y": y, "fence": fence, "domain": domain, "reason": reason})

    def nearest_candidate(x, y, domain):
        options = [c for c in candidates if allowed(domain, c[2])]
        return min(options, key=lambda c: (abs(c[0] - x) + abs(c[1] - y), c[1], c[0]))

    # COVERAGE SEEDS
    # Each operand-store pair channel, each ring fence, four in each lane fence, the register port
    macros = [(name, *(int(v) for v in box)) for name, *box in facts["macro"]]
    for store in sorted({name.split(".")[0] for name, *_box in macros if name.startswith("u_opstore")}):
        boxes = sorted((m for m in macros if m[0].startswith(store + ".")), key=lambda m: m[1])
        for left, right in zip(boxes, boxes[1:]):
            gap = right[1] - left[3]
            if 0 < gap < floor.um(12):
                x, y, fence = nearest_candidate((left[3] + right[1]) // 2, (left[2] + left[4]) // 2, "clk_core")
                add_cluster(x, y, fence, "clk_core", "pair channel")
    for name in sorted(floor.fences):
        fx0, fy0, fx1, fy1 = floor.fences[name][0]
        if name.startswith("ring_stage"):
            x, y, fence = nearest_candidate((fx0 + fx1) // 2, (fy0 + fy1) // 2, "clk_core")
            add_cluster(x, y, fence, "clk_core", "ring fence")
        elif re.match(r"ebuf\d_write$", name):
            domain = f"clk_lane{name[4]}"
            for qx in (1, 3):
                for qy in (1, 3):
                    x, y, fence = nearest_candidate(fx0 + (fx1 - fx0) * qx // 4, fy0 + (fy1 - fy0) * qy // 4, domain)
                    add_cluster(x, y, fence, domain, "lane fence")
    port = [i for i, flop in enumerate(flops) if flop["domain"] == "clk_csr"]
    if port:
        x, y, fence = nearest_candidate(sum(flops[i]["x"] for i in port) // len(port),
                                        sum(flops[i]["y"] for i in port) // len(port), "clk_csr")
        add_cluster(x, y, fence, "clk_csr", "register port")

    # CONTROL REGISTERS
    # Lazy greedy cover: a candidate's weighted count of uncovered flops only falls as clusters are added
    def greedy(domain, members, reach, reason, covered):
        uncovered = {i for i in members if not covered(i)}
        if not uncovered:
            return
        options = [c for c in candidates if allowed(domain, c[2])]

        def score(candidate):
            x, y, _fence = candidate
            return sum(weight[i] for i in bins.near(x, y, reach)
                       if i in uncovered and abs(flops[i]["x"] - x) + abs(flops[i]["y"] - y) <= reach)

        heap = [(-score(c), c[1], c[0], n) for n, c in enumerate(options)]
        heapq.heapify(heap)
        while uncovered:
            if not heap:
                sys.exit(f"spare planner: {len(uncovered)} flops of {domain} cannot be reached")
            _negative, _y, _x, n = heapq.heappop(heap)
            fresh = score(options[n])
            if fresh == 0:
                continue
            if heap and -heap[0][0] > fresh:
                heapq.heappush(heap, (-fresh, options[n][1], options[n][0], n))
                continue
            x, y, fence = options[n]
            add_cluster(x, y, fence, domain, reason)
            uncovered -= {i for i in bins.near(x, y, reach)
                          if abs(flops[i]["x"] - x) + abs(flops[i]["y"] - y) <= reach}

    # GATES IN THE PACKERS AND THE EGRESS
    # The 10 um reach to single gates needs the densest cover, and its clusters serve the wider reach too
    def gate_covered(index):
        flop = flops[index]
        return any(abs(c["x"] - flop["x"]) + abs(c["y"] - flop["y"]) <= gate_reach - gate_extent for c in clusters)
    greedy("clk_core", close_set, gate_reach - gate_extent, "packer and egress gates", gate_covered)

    for domain in DOMAINS:
        members = [i for i, flop in enumerate(flops) if flop["domain"] == domain]
        greedy(domain, members, cluster_reach - extent, "control registers",
               lambda index: covered_by(index, clusters))

    # REDUNDANT CLUSTERS
    # Greedy cover leaves clusters whose flops all have another one in reach; the latest go first
    seeds = ("pair channel", "ring fence", "lane fence", "register port")

    def reach_counts(cluster_list):
        counts = defaultdict(int)
        for number, cluster in enumerate(cluster_list):
            x, y = cluster["x"], cluster["y"]
            for i in bins.near(x, y, cluster_reach):
                if flops[i]["domain"] == cluster["domain"] and \
                        abs(flops[i]["x"] - x) + abs(flops[i]["y"] - y) <= cluster_reach - extent:
                    counts[("cluster", i)] += 1
            for i in bins.near(x, y, gate_reach):
                if i in close_members and abs(flops[i]["x"] - x) + abs(flops[i]["y"] - y) <= gate_reach - gate_extent:
                    counts[("gate", i)] += 1
        return counts

    close_members = set(close_set)
    counts = reach_counts(clusters)
    for cluster in reversed(list(clusters)):
        if cluster["reason"] in seeds:
            continue
        own = reach_counts([cluster])
        if all(counts[key] > 1 for key in own):
            clusters.remove(cluster)
            for key in own:
                counts[key] -= 1

    # LEGAL SITES
    def lay_out(cluster):
        cells = floor.place_cells(TEMPLATE, (cluster["x"], cluster["y"]), cluster["fence"])
        if cells is None:
            sys.exit(f"spare planner: no legal sites for a cluster at {cluster['x'] / dbu:.2f} {cluster['y'] / dbu:.2f}")
        cluster["cells"] = cells

    for cluster in clusters:
        lay_out(cluster)

    # CHECK ON THE SITES
    # Exact distances from each flop to the farthest cell of a cluster and to the nearest gate of each type
    def reach_faults():
        far, gates = [], []
        near_size = floor.um(10.0)
        by_bin = defaultdict(list)
        for cluster in clusters:
            cells = [floor.centre_of(master, x, y) + (role,) for role, master, x, y in cluster["cells"]]
            by_bin[(int(cluster["x"] // near_size), int(cluster["y"] // near_size))].append((cluster, cells))

        def nearby(x, y, radius):
            span = int(radius // near_size) + 1
            bx, by = int(x // near_size), int(y // near_size)
            for i in range(bx - span, bx + span + 1):
                for j in range(by - span, by + span + 1):
                    yield from by_bin.get((i, j), ())

        limit = floor.um(args.cluster_reach - args.margin)
        gate_limit = floor.um(args.gate_reach - args.margin)
        close = set(close_set)
        for i, flop in enumerate(flops):
            fx, fy = flop["x"], flop["y"]
            best = min((max(abs(px - fx) + abs(py - fy) for px, py, _role in cells)
                        for cluster, cells in nearby(fx, fy, limit + extent) if cluster["domain"] == flop["domain"]),
                       default=float("inf"))
            if best > limit:
                far.append(i)
            if i not in close:
                continue
            for prefix in GATE_TYPES:
                nearest = min((abs(px - fx) + abs(py - fy) for _cluster, cells in nearby(fx, fy, gate_limit + extent)
                               for px, py, role in cells if role.startswith(prefix + "_") or role == prefix),
                              default=float("inf"))
                if nearest > gate_limit:
                    gates.append(i)
                    break
        return far, gates

    for _round in range(10):
        far, gates = reach_faults()
        if not far and not gates:
            break
        for i in far[:1] + gates[:1]:
            flop = flops[i]
            domain = flop["domain"] if i in far[:1] else "clk_core"
            x, y, fence = nearest_candidate(flop["x"], flop["y"], domain)
            add_cluster(x, y, fence, domain, "site check")
            lay_out(clusters[-1])
    else:
        sys.exit(f"spare planner: reach still short after ten rounds ({len(far)} flops, {len(gates)} gate reaches)")

    # CHAIN LENGTHS
    # Each core cluster adds two flops to the core chains, which stay equal in length
    core_flops = sum(1 for flop in flops if flop["domain"] == "clk_core")
    extra = 0
    close = set(close_set)
    while (core_flops + 2 * sum(1 for c in clusters if c["domain"] == "clk_core")) % args.core_chains:
        # The next cluster goes where packer and egress flops have the farthest gates
        spread = {i: min(abs(k["x"] - flops[i]["x"]) + abs(k["y"] - flops[i]["y"]) for k in clusters) for i in close}

        def gain(candidate):
            x, y, _fence = candidate
            return sum(spread[i] for i in bins.near(x, y, gate_reach)
                       if i in close and abs(flops[i]["x"] - x) + abs(flops[i]["y"] - y) < spread[i])

        x, y, fence = min((c for c in candidates if allowed("clk_core", c[2])), key=lambda c: (-gain(c), c[1], c[0]))
        add_cluster(x, y, fence, "clk_core", "chain length")
        lay_out(clusters[-1])
        extra += 1
        if extra > args.core_chains:
            sys.exit("spare planner: chain lengths cannot be evened")

    # REVISION TIE PAIRS
    # Each bit's pair stands side by side at the global placement of the cell that drives the bit
    ties = defaultdict(dict)
    for name, master, x, y, loaded in facts["tie"]:
        match = re.search(r"g_bit\\?\[(\d+)\\?\]\.u_(high|low)$", name)
        if not match:
            sys.exit(f"spare planner: revision cell {name} is not a bit's tie")
        ties[int(match.group(1))][match.group(2)] = (name, master, int(x), int(y), loaded == "1")
    moves = []
    for bit in sorted(ties):
        pair = ties[bit]
        if set(pair) != {"high", "low"}:
            sys.exit(f"spare planner: revision bit {bit} lacks a tie cell")
        driver = pair["high"] if pair["high"][4] else pair["low"]
        width = floor.width[pair["high"][1]] + floor.width[pair["low"][1]]
        cells = None
        for shift in (0, 1, -1, 2, -2, 3, -3, 4, -4):
            index = floor.row_index(driver[3]) + shift
            if not 0 <= index < len(floor.row_ys):
                continue
            y = floor.row_ys[index]
            x = floor.slot(y, width, driver[2], "-", floor.um(10.0))
            if x is not None:
                floor.take(y, x, x + width)
                cells = [("high", pair["high"][1], x, y), ("low", pair["low"][1], x + floor.width[pair["high"][1]], y)]
                break
        if cells is None:
            sys.exit(f"spare planner: no sites for revision bit {bit}")
        for role, master, x, y in cells:
            moves.append((pair[role][0], x, y, floor.orient[y]))

    # PLAN
    clusters.sort(key=lambda c: (c["y"], c["x"]))
    with open(args.plan, "w") as plan:
        for number, cluster in enumerate(clusters):
            name = f"spare{number:03d}"
            for role, master, x, y in cluster["cells"]:
                status = "PLACED" if role.startswith("flop") else "FIRM"
                plan.write(f"cell\t{name}_{role}\t{master}\t{x}\t{y}\t{floor.orient[y]}\t{status}\t"
                           f"{cluster['fence']}\t{name}\t{cluster['domain']}\t{role}\n")
        for name, x, y, orient in moves:
            plan.write(f"move\t{name}\t{x}\t{y}\t{orient}\n")

    area = sum(floor.width[master] * floor.row_height for c in clusters for _r, master, _x, _y in c["cells"]) / dbu / dbu
    lines = [f"clusters {len(clusters)}, cells {sum(len(c['cells']) for c in clusters)}, area {area:.1f} um2"]
    for domain in DOMAINS:
        lines.append(f"  {domain:10s} {sum(1 for c in clusters if c['domain'] == domain):4d}")
    reasons = defaultdict(int)
    for cluster in clusters:
        reasons[cluster["reason"]] += 1
    for reason, count in reasons.items():
        lines.append(f"  by {reason}: {count}")
    lines.append(f"  core flops {core_flops} + {2 * sum(1 for c in clusters if c['domain'] == 'clk_core')} spare "
                 f"in {args.core_chains} chains")
    lines.append(f"  revision pairs {len(moves) // 2}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
