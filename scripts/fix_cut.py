#!/usr/bin/env python3
"""Cut the data input of listed registers to a free input port of its own, so that two netlists can be
proved equal everywhere else."""
import argparse
import re
import sys


def read_names(path):
    names = []
    for line in open(path):
        name = line.split("#", 1)[0].strip()
        if name:
            names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="files of register names, one a line")
    parser.add_argument("--pin", default="D")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    registers = [name for path in args.registers for name in read_names(path)]
    if not registers:
        sys.exit("fix_cut: no register listed")
    text = open(args.netlist).read()
    module = re.search(r"module\s+(\w+)\s*\(", text)
    if not module:
        sys.exit("fix_cut: no module header")

    # Instances by name, escaped or plain, with the suffix that synthesis gives registers
    starts = {}
    for match in re.finditer(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.M):
        starts.setdefault(match.group(1).lstrip("\\"), []).append(match.start(1))

    cut_ports = []
    for number, register in enumerate(registers, 1):
        found = starts.get(register) or [p for name, ps in starts.items() if name.startswith(register + "$") for p in ps]
        if len(found) != 1:
            sys.exit(f"fix_cut: register {register} is found {len(found)} times, not once")
        position = found[0]
        end = text.index(");", position)
        instance = text[position:end]
        pin = re.search(r"\.%s\(([^()]*)\)" % re.escape(args.pin), instance)
        if not pin:
            sys.exit(f"fix_cut: register {register} has no pin {args.pin}")
        port = f"fix_free_{number}"
        instance = instance[:pin.start()] + f".{args.pin}({port})" + instance[pin.end():]
        text = text[:position] + instance + text[end:]
        delta = len(instance) - (end - position)
        starts = {name: [p + delta if p > position else p for p in ps] for name, ps in starts.items()}
        cut_ports.append(port)

    header_end = text.index(")", module.end())
    text = text[:header_end] + "".join(f",\n    {port}" for port in cut_ports) + text[header_end:]
    body_start = text.index(";", module.end()) + 1
    text = text[:body_start] + "".join(f"\n input {port};" for port in cut_ports) + text[body_start:]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"fix_cut: {len(cut_ports)} registers cut: {' '.join(registers)}")


if __name__ == "__main__":
    main()
