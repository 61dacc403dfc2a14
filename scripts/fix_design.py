#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--copied", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

folders = tuple(folder.rstrip("/") + "/" for folder in args.copied)


def moved(path):
    return f"{args.prefix}/{path}" if path.startswith(folders) else path


design = json.load(open(args.design))
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
unmoved = [path for path in design["files"] + design["bench"]["files"] if not path.startswith(args.prefix)]
if unmoved:
    raise SystemExit(f"sources outside the copied folders: {unmoved}")
with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
