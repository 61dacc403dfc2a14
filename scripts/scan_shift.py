#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

CHAIN_COUNT = 16
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def chain_domain(chain):
    if chain < 4:
        return f"clk_lane{chain}"
    return "clk_csr" if chain == 4 else "clk_core"


def read_netlist(path):
    masters = {}
    for line in Path(path).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            masters[match.group(2).lstrip("\\")] = match.group(1)
    return masters


def read_chains(path, masters):
    chains = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "instance", "domain"]:
        raise ValueError(f"{path} does not start with the chain, position, instance, domain header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        # The layout database escapes brackets in names, which the netlist writes plainly
        chain, position, domain = int(fields[0]), int(fields[1]), fields[3]
        instance = re.sub(r"\\(.)", r"\1", fields[2])
        members = chains.setdefault(chain, [])
        if position != len(members):
            raise ValueError(f"{path}:{number}: position {position} of chain {chain} is out of order")
        if domain != chain_domain(chain):
            raise ValueError(f"{path}:{number}: chain {chain} holds a {domain} register")
        master = masters.get(instance)
        if master is None:
            raise ValueError(f"{path}:{number}: {instance} is not in the netlist")
        if not master.startswith("SDFH"):
            raise ValueError(f"{path}:{number}: {instance} is a {master}, not a scan flop")
        members.append(instance)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise ValueError(f"{path} holds chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    return chains


def write_cell_models(liberty, masters, out_dir):
    # The clock gates have no function in Liberty, so their latch is written here
    script = f"read_liberty -ignore_miss_func {' '.join(liberty)}; write_verilog -noattr {out_dir}/cells.v"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"cell models were not written: {result.stderr.strip()[-400:]}")
    gates = sorted({master for master in masters.values() if master.startswith("ICG")})
    with open(f"{out_dir}/cells.v", "a") as models:
        for gate in gates:
            models.write(ICG_MODEL.format(name=gate))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains")
    parser.add_argument("--models-only", action="store_true")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--testbench")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    inputs = [args.netlist, *args.liberty, *args.macro_models]
    if not args.models_only:
        inputs += [args.chains, args.testbench]
    try:
        for path in inputs:
            if path is None or not Path(path).is_file():
                raise ValueError(f"{path or 'the chain file or testbench'} is missing")
        masters = read_netlist(args.netlist)
        chains = None if args.models_only else read_chains(args.chains, masters)
        Path(args.out).mkdir(parents=True, exist_ok=True)
        write_cell_models(args.liberty, masters, args.out)
    except ValueError as error:
        print(f"scan shift: {error}")
        return 1
    if args.models_only:
        return 0

    with open(f"{args.out}/run.f", "w") as run:
        for path in [args.netlist, f"{args.out}/cells.v", *args.macro_models, args.testbench]:
            run.write(str(Path(path).resolve()) + "\n")
        for chain in range(CHAIN_COUNT):
            run.write(f"+chain_length_{chain}={len(chains[chain])}\n")
    for chain in range(CHAIN_COUNT):
        members = chains[chain]
        print(f"chain {chain:2d}  {chain_domain(chain):9s}  {len(members):5d} flops  "
              f"{'inverting' if len(members) % 2 else 'non-inverting'}  {members[0]} .. {members[-1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
