#!/usr/bin/env python3
"""Four-state Icarus run of kendal_mcr: no control output may be X or Z after reset."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

BENCH = "tb/four_state_tb.sv"
MODELS = ["sim/fakeram_256x64.v", "sim/asap7_cells.v"]
TIME_LIMIT_S = 120


def run(command, log, **options):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, **options).returncode


def tail(log, count=8):
    return "".join(open(log).readlines()[-count:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", action="append", default=[], help="patch applied to a copy of the RTL (repeatable)")
    parser.add_argument("--out", help="scratch folder (default build/dft/four_state)")
    args = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

    try:
        files = json.load(open("design.json"))["files"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL four_state: design.json has no file list ({error})")
        return 1
    missing = [path for path in files + MODELS + [BENCH] + args.patch if not os.path.isfile(path)]
    if missing:
        print(f"FAIL four_state: missing {', '.join(missing)}")
        return 1
    for tool in ("iverilog", "vvp", "git"):
        if shutil.which(tool) is None:
            print(f"FAIL four_state: {tool} is not installed")
            return 1

    name = os.path.splitext(os.path.basename(args.patch[-1]))[0] if args.patch else "four_state"
    out = args.out or os.path.join("build", "dft", name)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    # patched copy of the RTL
    if args.patch:
        source = os.path.join(out, "source")
        for path in files:
            os.makedirs(os.path.join(source, os.path.dirname(path)), exist_ok=True)
            shutil.copy(path, os.path.join(source, path))
        log = os.path.join(out, "patch.log")
        for patch in args.patch:
            if run(["git", "apply", os.path.abspath(patch)], log, cwd=source) != 0:
                print(f"FAIL four_state: {patch} does not apply\n{tail(log)}")
                return 1
        files = [os.path.join(source, path) for path in files]

    # compile
    image = os.path.join(out, "four_state.vvp")
    log = os.path.join(out, "compile.log")
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "four_state_tb", "-o", image, *files, *MODELS, BENCH]
    if run(command, log) != 0:
        print(f"FAIL four_state: compile error, the end of {log}:\n{tail(log)}")
        return 1

    # run
    log = os.path.join(out, "run.log")
    try:
        status = run(["vvp", "-n", image], log, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        print(f"FAIL four_state: no result within {TIME_LIMIT_S} s")
        return 1
    lines = open(log).read().splitlines()
    results = [line for line in lines if line.startswith("FOUR_STATE ")]
    if status != 0 or len(results) != 1:
        print(f"FAIL four_state: the run ended without a result (status {status}), the end of {log}:\n{tail(log)}")
        return 1

    # unknown bits by signal, then other errors
    unknown = {}
    for line in lines:
        found = re.match(r"unknown (\w+)\[(\d+)\] = \S+ at (\d+) ps", line)
        if found:
            bits, first = unknown.setdefault(found.group(1), (set(), int(found.group(3))))
            bits.add(int(found.group(2)))
    for signal, (bits, first) in unknown.items():
        shown = ", ".join(str(bit) for bit in sorted(bits)[:8]) + (" ..." if len(bits) > 8 else "")
        print(f"FAIL four_state: {signal} unknown from {first} ps, {len(bits)} bit{'s' * (len(bits) > 1)} ({shown})")
    for line in lines:
        if line.startswith("error: "):
            print(f"FAIL four_state: {line[7:]}")
    result = results[0][len("FOUR_STATE "):]
    print(result.replace(":", " four_state:", 1) + f" (log {log})")
    return 0 if result.startswith("PASS") and not unknown else 1


if __name__ == "__main__":
    sys.exit(main())
