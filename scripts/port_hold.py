#!/usr/bin/env python3
import argparse
import fnmatch
import sys
from pathlib import Path

# PORT GROUPS
# Inputs are matched on the path's startpoint, outputs on its endpoint
GROUPS = [
    ("req_valid, req_data", "in", ["req_valid", "req_data[*"]),
    ("rsp_credit", "in", ["rsp_credit"]),
    ("laneN_valid, laneN_data", "in", ["lane?_valid", "lane?_data[*"]),
    ("ring_in_valid, ring_in_data", "in", ["ring_in_valid", "ring_in_data[*"]),
    ("register port inputs", "in", ["csr_req", "csr_write", "csr_addr[*", "csr_wdata[*"]),
    ("scan_in", "in", ["scan_in[*"]),
    ("scan_en", "in", ["scan_en"]),
    ("reset pins", "in", ["rst_*"]),
    ("req_credit, rsp_valid, rsp_data", "out", ["req_credit", "rsp_valid", "rsp_data[*"]),
    ("phy0_*, phy1_*", "out", ["phy0_*", "phy1_*"]),
    ("ring_out_valid, ring_out_data", "out", ["ring_out_valid", "ring_out_data[*"]),
    ("csr_ack, csr_rdata", "out", ["csr_ack", "csr_rdata[*"]),
    ("scan_out", "out", ["scan_out[*"]),
]
HOLD_KINDS = ("hold", "output hold")


def worst_hold(path):
    worst = {}
    slacks = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 2 or fields[1] != "min":
            continue
        if len(fields) < 7 or fields[2] not in HOLD_KINDS:
            raise ValueError(f"{path}:{number}: unexpected hold slack line")
        slacks += 1
        slack_ps = float(fields[4]) * 1000
        for name, direction, patterns in GROUPS:
            point = fields[6] if direction == "in" else fields[5]
            if "/" not in point and any(fnmatch.fnmatchcase(point, pattern) for pattern in patterns):
                worst[name] = min(worst.get(name, slack_ps), slack_ps)
    if slacks == 0:
        raise ValueError(f"{path} holds no hold slack")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Worst hold slack of each port group from the sign-off's timing tables")
    parser.add_argument("--timing", required=True, help="the sign-off's timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["FF", "SS"])
    args = parser.parse_args()

    table = {}
    try:
        for mode in args.modes:
            for corner in args.corners:
                path = Path(args.timing) / mode / corner / "sta.tsv"
                if not path.is_file():
                    raise ValueError(f"{path} is missing")
                table[mode, corner] = worst_hold(path)
    except ValueError as error:
        print(f"port hold: {error}")
        print("FAIL")
        return 2

    header = "".join(f"{mode + ' ' + corner:>12}" for mode in args.modes for corner in args.corners)
    print(f"{'ports':34}{header}")
    for name, _direction, _patterns in GROUPS:
        row = ""
        for mode in args.modes:
            for corner in args.corners:
                slack = table[mode, corner].get(name)
                row += f"{'no path':>12}" if slack is None else f"{slack:12.1f}"
        print(f"{name:34}{row}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
