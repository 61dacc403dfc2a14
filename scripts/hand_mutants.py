#!/usr/bin/env python3
"""Build the fix's bench on each hand mutant of the fix's RTL and run it until one run fails."""
import argparse
import concurrent.futures
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path


def read_mutants(path):
    mutants = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: unparsed line")
        name, file, text, replacement = fields
        mutants.append((name, file, text.replace("\\n", "\n"), replacement.replace("\\n", "\n")))
    if not mutants:
        raise ValueError(f"{path} lists no mutant")
    return mutants


def run_mutant(mutant, args, runs):
    name, file, text, replacement = mutant
    work = Path(args.out) / name
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(Path(args.source) / "rtl", work / "rtl")
    target = work / file
    source = target.read_text()
    if source.count(text) != 1:
        return name, "not applied", f"the text is found {source.count(text)} times in {file}", 0
    target.write_text(source.replace(text, replacement))
    rtl = [str(work / "rtl" / Path(line.strip()).name) for line in (Path(args.source) / "rtl" / "files.f").read_text().splitlines()
           if line.strip() and not line.lstrip().startswith(("#", "//"))]
    start = time.time()
    build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(args.threads),
                            "--top-module", args.top, "-Mdir", str(work / "obj")] + rtl + args.models + args.bench,
                           capture_output=True, text=True)
    if build.returncode != 0:
        (work / "build.log").write_text(build.stdout + build.stderr)
        return name, "not built", "see build.log", time.time() - start
    for run in runs:
        result = subprocess.run([str(work / "obj" / f"V{args.top}")] + run.split() + [f"+period_ns={args.period}"],
                                capture_output=True, text=True, timeout=600)
        lines = result.stdout.splitlines()
        if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
            errors = [line for line in lines if " ERROR " in line]
            return name, "caught", f"{run}: {errors[0].strip() if errors else 'no BENCH PASS'}", time.time() - start
    return name, "survived", f"{len(runs)} runs passed", time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--source", required=True, help="the fix's patched copy, with rtl/ and rtl/files.f")
    parser.add_argument("--design", required=True, help="design description whose plusargs are run")
    parser.add_argument("--extra-runs", nargs="*", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--parallel", type=int, default=2)
    args = parser.parse_args()

    mutants = read_mutants(args.mutants)
    runs = json.loads(Path(args.design).read_text())["bench"]["plusargs"] + args.extra_runs
    Path(args.out).mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(args.parallel) as pool:
        results = list(pool.map(lambda mutant: run_mutant(mutant, args, runs), mutants))
    for name, verdict, detail, seconds in results:
        print(f"{name:22s} {verdict:12s} {seconds:6.0f} s  {detail}")
    caught = sum(1 for result in results if result[1] == "caught")
    print(f"{caught} of {len(results)} hand mutants caught")
    return 0 if caught == len(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, subprocess.TimeoutExpired) as error:
        sys.exit(f"hand_mutants: {error}")
