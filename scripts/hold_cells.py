#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

HOLD_CELL = re.compile(r"^hold\d+$")
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{}.,;:=#])
  | (?P<bad>.)
""", re.X | re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")
LIBERTY_GROUP = re.compile(r'^\s*(cell|pin|bus|ff|latch|memory)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'^\s*(area|direction|function|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;?')
LOAD_KINDS = ("D pins", "SE pins", "ICG pins", "macro pins", "output ports", "logic pins", "other register pins",
              "mixed with SI pins", "mixed", "no load")


class InputError(Exception):
    pass


class Cell:
    def __init__(self):
        self.area = None
        self.directions = {}
        self.functions = {}
        self.kind = "logic"

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def is_buffer(self):
        inputs, outputs = self.inputs(), self.outputs()
        if self.kind != "logic" or len(inputs) != 1 or len(outputs) != 1:
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "").replace("(", "").replace(")", "")
        return function in (inputs[0], "!" + inputs[0])


# LIBERTY
def open_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_liberty(paths):
    cells = {}
    for path in paths:
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = None
        try:
            with open_text(path) as lines:
                for line in lines:
                    if "{" in line:
                        group = LIBERTY_GROUP.match(line)
                        if group:
                            keyword, name = group.groups()
                            if keyword == "cell":
                                cell = cells.setdefault(name.strip(), Cell())
                                cell_depth = depth + 1
                            elif cell and depth == cell_depth and keyword in ("pin", "bus"):
                                pin = name.strip()
                                pin_depth = depth + 1
                            elif cell and depth == cell_depth and keyword in ("ff", "latch") and cell.kind == "logic":
                                cell.kind = "register"
                            elif cell and depth == cell_depth and keyword == "memory":
                                cell.kind = "macro"
                    elif ":" in line and cell:
                        attribute = LIBERTY_ATTRIBUTE.match(line)
                        if attribute:
                            key, value = attribute.group(1), attribute.group(2).strip()
                            if key == "area" and depth == cell_depth:
                                cell.area = float(value)
                            elif key == "clock_gating_integrated_cell" and depth == cell_depth:
                                cell.kind = "icg"
                            elif key == "direction" and pin and depth == pin_depth:
                                cell.directions[pin] = value
                            elif key == "function" and pin and depth == pin_depth:
                                cell.functions[pin] = value
                    depth += line.count("{") - line.count("}")
                    if pin and depth < pin_depth:
                        pin = None
                    if cell and depth < cell_depth:
                        cell = None
        except (OSError, EOFError, ValueError) as error:
            raise InputError(f"cannot read {path}: {error}")
        if depth != 0:
            raise InputError(f"{path} ends inside a group")
    if not cells:
        raise InputError("the Liberty files hold no cells")
    return cells


# NETLIST
class Netlist:
    def __init__(self):
        self.instances = {}
        self.outputs = set()
        self.aliases = {}


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise InputError(f"{path}:{line}: unexpected character {match.group()!r}")
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value, match.start()))
    return tokens


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    tokens = tokenize(text, path)
    position = 0
    vectors = {}
    netlist = Netlist()

    def fail(message):
        offset = tokens[position][2] if position < len(tokens) else len(text)
        raise InputError(f"{path}:{text.count(chr(10), 0, offset) + 1}: {message}")

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def take(expected=None, kind=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"the netlist ends early, expected {expected or kind or 'more'}")
        token_kind, value, _ = tokens[position]
        if (expected and value != expected) or (kind and token_kind != kind):
            fail(f"expected {expected or kind}, found {value!r}")
        position += 1
        return value

    def number():
        value = take(kind="number")
        if not value.isdigit():
            fail(f"expected an index, found {value!r}")
        return int(value)

    def span():
        take("[")
        first = number()
        last = first
        if peek() == ":":
            take(":")
            last = number()
        take("]")
        step = -1 if first > last else 1
        return list(range(first, last + step, step))

    def bits():
        if peek() == "{":
            take("{")
            result = bits()
            while peek() == ",":
                take(",")
                result += bits()
            take("}")
            return result
        if position < len(tokens) and tokens[position][0] == "number":
            take()
            return [None]
        name = take(kind="name")
        if peek() == "[":
            return [f"{name}[{index}]" for index in span()]
        if name in vectors:
            return [f"{name}[{index}]" for index in vectors[name]]
        return [name]

    # MODULE HEADER
    if peek() != "module":
        fail("the netlist does not start with a module")
    take("module")
    take(kind="name")
    take("(")
    while peek() != ")":
        take()
    take(")")
    take(";")

    # STATEMENTS
    while True:
        word = peek()
        if word is None:
            fail("the netlist ends without endmodule")
        if word == "endmodule":
            take()
            break
        if word == "module":
            fail("only flat netlists with one module are read")
        if word in DECLARATIONS:
            take()
            indices = span() if peek() == "[" else None
            while True:
                name = take(kind="name")
                if indices is not None:
                    vectors[name] = indices
                if word in ("output", "inout"):
                    netlist.outputs.update([f"{name}[{index}]" for index in indices] if indices else [name])
                if peek() != ",":
                    break
                take(",")
            take(";")
        elif word == "assign":
            take()
            target = bits()
            take("=")
            source = bits()
            take(";")
            if len(target) != len(source):
                fail("assign widths differ")
            for left, right in zip(target, source):
                if left and right:
                    netlist.aliases.setdefault(right, []).append(left)
        else:
            master = take(kind="name")
            if peek() == "#":
                fail(f"parameters on {master} are not read")
            name = take(kind="name")
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take(kind="name")
                take("(")
                pins[pin] = bits() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
                elif peek() != ")":
                    fail(f"expected , or ) in the connections of {name}")
            take(")")
            take(";")
            if name in netlist.instances:
                fail(f"instance {name} appears twice")
            netlist.instances[name] = (master, pins)
    if position != len(tokens):
        fail("text follows endmodule")
    if not netlist.instances:
        raise InputError(f"{path} holds no cells")
    return netlist


# CONNECTIVITY
def connect(netlist, cells):
    loads = {}
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            if any(pins.values()):
                raise InputError(f"no Liberty cell for {master} ({name})")
            continue
        for pin, nets in pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                raise InputError(f"{master} has no pin {pin} in Liberty ({name})")
            for net in nets:
                if net is None:
                    continue
                if direction == "output":
                    drivers.setdefault(name, []).append(net)
                else:
                    loads.setdefault(net, []).append((name, pin))
    return loads, drivers


def load_kind(netlist, cells, load):
    name, pin = load
    if name is None:
        return "output ports"
    cell = cells[netlist.instances[name][0]]
    if cell.kind == "macro":
        return "macro pins"
    if cell.kind == "icg":
        return "ICG pins"
    if cell.kind == "register":
        if pin == "SI" and "SE" in cell.directions:
            return "SI pins"
        return {"D": "D pins", "SE": "SE pins"}.get(pin, "other register pins")
    return "logic pins"


def classify(netlist, cells):
    loads, drivers = connect(netlist, cells)
    final_loads = {}
    active = set()

    # Final loads of a net, through plain buffers, inverters and assigns
    def trace(net):
        if net in final_loads:
            return final_loads[net]
        if net in active:
            return frozenset()
        active.add(net)
        found = set()
        if net in netlist.outputs:
            found.add((None, net))
        for alias in netlist.aliases.get(net, []):
            found |= trace(alias)
        for load in loads.get(net, []):
            if cells[netlist.instances[load[0]][0]].is_buffer():
                for output in drivers.get(load[0], []):
                    found |= trace(output)
            else:
                found.add(load)
        active.discard(net)
        final_loads[net] = frozenset(found)
        return final_loads[net]

    results = []
    holds = sorted((name for name in netlist.instances if HOLD_CELL.match(name)), key=lambda name: int(name[4:]))
    for name in holds:
        master = netlist.instances[name][0]
        if master not in cells or not cells[master].is_buffer():
            raise InputError(f"hold cell {name} is a {master}, not a buffer in Liberty")
        found = set()
        for output in drivers.get(name, []):
            found |= trace(output)
        kinds = {load_kind(netlist, cells, load) for load in found}
        if kinds == {"SI pins"}:
            group, kind = "scan", "SI pins"
        elif not kinds:
            group, kind = "functional", "no load"
        elif len(kinds) == 1:
            group, kind = "functional", kinds.pop()
        else:
            group, kind = "functional", "mixed with SI pins" if "SI pins" in kinds else "mixed"
        results.append((name, master, group, kind, len(found)))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--si-limit", type=int, required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        netlist = read_netlist(args.netlist)
        results = classify(netlist, cells)
    except InputError as error:
        print(f"hold cells: {error}")
        print("FAIL")
        return 2

    if args.out:
        with open(args.out, "w") as table:
            table.write("instance\tcell\tgroup\tload_kind\tfinal_loads\n")
            for row in results:
                table.write("\t".join(map(str, row)) + "\n")

    # SUMMARY
    masters = Counter(master for _, master, _, _, _ in results)
    area = {master: count * (cells[master].area or 0.0) for master, count in masters.items()}
    groups = Counter(group for _, _, group, _, _ in results)
    kinds = Counter(kind for _, _, group, kind, _ in results if group == "functional")
    print(f"hold cells          {len(results):6d}  {sum(area.values()):8.2f} um2")
    for master, count in sorted(masters.items()):
        print(f"  {master:18s}{count:6d}  {area[master]:8.2f} um2")
    print(f"scan only           {groups['scan']:6d}  limit {args.si_limit}")
    print(f"functional          {groups['functional']:6d}")
    for kind in LOAD_KINDS:
        if kinds[kind]:
            print(f"  {kind:18s}{kinds[kind]:6d}")
    if groups["scan"] > args.si_limit:
        print(f"{groups['scan']} hold cells serve only scan inputs, more than the limit of {args.si_limit}")
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
