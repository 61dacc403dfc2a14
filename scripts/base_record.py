#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import sys
import time

SHOWN = 20


class InputError(Exception):
    pass


# DEF

def read_placement(path):
    units = die = declared = None
    components = {}
    statement = []
    section = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            text = line.strip()
            if section:
                if text.startswith("END COMPONENTS"):
                    break
                if not text:
                    continue
                statement.append(text)
                if text.endswith(";"):
                    name, entry = component(" ".join(statement), path)
                    if name in components:
                        raise InputError(f"{path} places {name} twice")
                    components[name] = entry
                    statement = []
                continue
            words = text.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = words[3]
            elif words[:1] == ["DIEAREA"]:
                die = " ".join(word for word in words[1:] if word not in ("(", ")", ";"))
            elif words[:1] == ["COMPONENTS"] and len(words) >= 2:
                declared = int(words[1])
                section = True
        else:
            raise InputError(f"{path} has no complete COMPONENTS section")
    if units is None or die is None:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    if statement or declared != len(components):
        raise InputError(f"{path} declares {declared} components and holds {len(components)}")
    return units, die, components


def component(text, path):
    words = text.rstrip(";").split()
    if len(words) < 3 or words[0] != "-":
        raise InputError(f"unparsed component in {path}: {text}")
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            if words[at + 1] != "(" or words[at + 4] != ")":
                raise InputError(f"unparsed placement in {path}: {text}")
            return words[1], (words[2], words[at + 2], words[at + 3], words[at + 5])
    return words[1], (words[2], "-", "-", "-")


def listing(components):
    lines = [f"{name} {' '.join(components[name])}" for name in sorted(components)]
    return "\n".join(lines) + "\n"


# RECORD

def header(units, die, count, body, versions):
    return (f"units {units}\ndiearea {die}\ninstances {count}\nversions {versions}\n"
            f"sha256 {hashlib.sha256(body.encode()).hexdigest()}\n\n")


def write(args):
    if not args.versions.strip():
        raise InputError("the tool-versions string is empty")
    units, die, components = read_placement(args.def_path)
    body = listing(components)
    text = header(units, die, len(components), body, args.versions.strip()) + body
    temporary = args.record + ".tmp"
    with open(temporary, "wb") as raw:
        # No file name and a zero time in the gzip header, so equal listings give equal files
        with gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0, compresslevel=9) as packed:
            packed.write(text.encode())
    os.replace(temporary, args.record)
    print(f"base record: {len(components)} instances from {args.def_path} written to {args.record}")
    return True


def read_record(path):
    try:
        with gzip.open(path, "rt") as handle:
            text = handle.read()
    except (OSError, EOFError) as error:
        raise InputError(f"cannot read {path}: {error}")
    head, separator, body = text.partition("\n\n")
    fields = dict(line.split(" ", 1) if " " in line else (line, "") for line in head.splitlines())
    if not separator or any(key not in fields for key in ("units", "diearea", "instances", "versions", "sha256")):
        raise InputError(f"{path} has no complete header")
    if hashlib.sha256(body.encode()).hexdigest() != fields["sha256"]:
        raise InputError(f"{path} body does not match its sha256")
    components = {}
    for line in body.splitlines():
        words = line.split()
        if len(words) != 5:
            raise InputError(f"unparsed line in {path}: {line}")
        components[words[0]] = tuple(words[1:])
    if len(components) != int(fields["instances"]):
        raise InputError(f"{path} holds {len(components)} instances, its header says {fields['instances']}")
    return fields, components


def compare(args):
    fields, recorded = read_record(args.record)
    units, die, components = read_placement(args.def_path)
    differences = []
    if units != fields["units"]:
        differences.append(("units", "-", f"{fields['units']} -> {units}"))
    if die != fields["diearea"]:
        differences.append(("diearea", "-", f"{fields['diearea']} -> {die}"))
    for name in sorted(recorded.keys() | components.keys()):
        old, new = recorded.get(name), components.get(name)
        if old == new:
            continue
        if new is None:
            differences.append(("missing", name, f"{old[0]} at {old[1]} {old[2]}"))
        elif old is None:
            differences.append(("extra", name, f"{new[0]} at {new[1]} {new[2]}"))
        else:
            if old[0] != new[0]:
                differences.append(("master", name, f"{old[0]} -> {new[0]}"))
            if old[1:3] != new[1:3]:
                differences.append(("moved", name, f"({old[1]} {old[2]}) -> ({new[1]} {new[2]})"))
            if old[3] != new[3]:
                differences.append(("orientation", name, f"{old[3]} -> {new[3]}"))

    print(f"base record {args.record}: {len(recorded)} instances, layout {args.def_path}: {len(components)} instances")
    if args.versions is not None and args.versions.strip() != fields["versions"]:
        print(f"note: tool versions differ\n  record  {fields['versions']}\n  current {args.versions.strip()}")
    counts = {}
    for kind, _, _ in differences:
        counts[kind] = counts.get(kind, 0) + 1
    for kind in ("missing", "extra", "moved", "master", "orientation", "units", "diearea"):
        print(f"{kind:12s} {counts.get(kind, 0)}")
    for kind, name, text in differences[:SHOWN]:
        print(f"  {kind:12s} {name}  {text}")
    if len(differences) > SHOWN:
        print(f"  and {len(differences) - SHOWN} more")
    return not differences


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("write", "compare"):
        command = commands.add_parser(name)
        command.add_argument("--def", dest="def_path", required=True)
        command.add_argument("--record", required=True)
        command.add_argument("--versions", required=name == "write")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        passed = write(args) if args.command == "write" else compare(args)
    except InputError as error:
        print(f"base record: {error}")
        passed = False
    print(f"{'PASS' if passed else 'FAIL'} in {time.monotonic() - start:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
