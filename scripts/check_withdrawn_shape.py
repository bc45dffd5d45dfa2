#!/usr/bin/env python3
"""No netlist or database at either level instantiates the withdrawn fakeram_256x128."""

import argparse
import glob
import os
import re
import sys

WITHDRAWN = "fakeram_256x128"
LEVELS = ["mcr_slice", "kendal_mcr"]

try:
    import odb
except ImportError:
    odb = None


def verilog_instances(path):
    text = open(path, errors="replace").read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = rf"(?m)^\s*\\?{WITHDRAWN}\s+(?:#\s*\(.*?\)\s*)?\\?([^\s(;]+)\s*\("
    return re.findall(pattern, text, flags=re.S)


def def_instances(path):
    text = open(path, errors="replace").read()
    section = re.search(r"(?ms)^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text)
    if section is None:
        raise ValueError("no COMPONENTS section")
    return re.findall(rf"-\s+(\S+)\s+{WITHDRAWN}\b", section.group(1))


def odb_instances(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise ValueError("the database cannot be read")
    block = database.getChip().getBlock()
    return [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == WITHDRAWN]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="folder with one folder a level")
    parser.add_argument("levels", nargs="*", default=LEVELS)
    args = parser.parse_args()

    patterns = ("*.v", "views/*.v", "*.def", "*.odb")
    files = {level: [path for pattern in patterns for path in sorted(glob.glob(os.path.join(args.build, level, pattern)))]
             for level in args.levels}
    if any(path.endswith(".odb") for paths in files.values() for path in paths) and odb is None:
        try:
            os.execvp("openroad", ["openroad", "-no_splash", "-no_init", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])
        except OSError as error:
            print(f"FAIL withdrawn_shape: openroad cannot run ({error})")
            return 1

    failures = 0
    for level in args.levels:
        if not files[level]:
            print(f"FAIL {level}: no netlist or database under {os.path.join(args.build, level)}")
            failures += 1
            continue
        for path in files[level]:
            reader = {".v": verilog_instances, ".def": def_instances, ".odb": odb_instances}[os.path.splitext(path)[1]]
            try:
                found = reader(path)
            except (OSError, ValueError) as error:
                print(f"FAIL {path}: {error}")
                failures += 1
                continue
            if found:
                shown = ", ".join(found[:3]) + (f" and {len(found) - 3} more" if len(found) > 3 else "")
                print(f"FAIL {path}: {len(found)} instance{'s' * (len(found) > 1)} of {WITHDRAWN} ({shown})")
                failures += 1
            else:
                print(f"PASS {path}: no instance of {WITHDRAWN}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
