#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Cut the data input of listed registers to a free input port of its own, so that two netlists "
    "can be proved equal everywhere else")
parser.add_argument("--netlist", required=True)
parser.add_argument("--registers", required=True, help="table of changed registers with a header line")
parser.add_argument("--column", default="old_instance", help="the table's column of instance names")
parser.add_argument("--pin", default="D")
parser.add_argument("--out", required=True)
args = parser.parse_args()

registers = []
with open(args.registers) as table:
    header = table.readline().rstrip("\n").split("\t")
    if args.column not in header:
        sys.exit(f"eco_cut: the register table has no column {args.column}")
    column = header.index(args.column)
    for line in table:
        if line.strip():
            registers.append(line.rstrip("\n").split("\t")[column])
if not registers:
    sys.exit("eco_cut: the register table lists no register")

text = open(args.netlist).read()
module = re.search(r"module\s+(\w+)\s*\(", text)
if not module:
    sys.exit("eco_cut: no module header")
body_start = text.index(";", module.end()) + 1

cut_ports = []
for number, register in enumerate(registers, 1):
    escaped = "\\" + register + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", register) else register
    position = text.find(escaped + " (")
    if position < 0:
        position = text.find(escaped + "(")
    if position < 0 or text.find(escaped + " (", position + 1) >= 0:
        sys.exit(f"eco_cut: register {register} is not found exactly once")
    end = text.index(");", position)
    instance = text[position:end]
    pin = re.search(r"\.%s\(([^()]*)\)" % re.escape(args.pin), instance)
    if not pin:
        sys.exit(f"eco_cut: register {register} has no pin {args.pin}")
    port = f"eco_free_{number}"
    instance = instance[:pin.start()] + f".{args.pin}({port})" + instance[pin.end():]
    text = text[:position] + instance + text[end:]
    cut_ports.append(port)

header_end = text.index(")", module.end())
text = text[:header_end] + "".join(f",\n    {port}" for port in cut_ports) + text[header_end:]
body_start = text.index(";", module.end()) + 1
text = text[:body_start] + "".join(f"\n input {port};" for port in cut_ports) + text[body_start:]

with open(args.out, "w") as out:
    out.write(text)
print(f"eco_cut: {len(cut_ports)} registers cut: {' '.join(registers)}")
