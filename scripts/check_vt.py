#!/usr/bin/env python3
"""SLVT cells are at most 25% of the standard cells at each level."""

import argparse
import collections
import os
import re
import sys

try:
    import odb
except ImportError:
    odb = None

LEVELS = ["mcr_slice", "kendal_mcr"]
MOST_SLVT_PCT = 25.0
CELL = re.compile(r"^\\?(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of_verilog(path):
    text = open(path, errors="replace").read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"(?m)^\s*(\w+_ASAP7_75t_\w+)\s+\\?[^\s(]+\s*\(", text)


def masters_of_def(path):
    text = open(path, errors="replace").read()
    section = re.search(r"(?ms)^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text)
    if section is None:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"-\s+\S+\s+(\S+)", section.group(1))


def masters_of_odb(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise ValueError("the database cannot be read")
    return [inst.getMaster().getName() for inst in database.getChip().getBlock().getInsts()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="*", help="LEVEL=FILE (.v, .def or .odb); default build/LEVEL/final.odb for each level")
    args = parser.parse_args()
    designs = dict(item.split("=", 1) for item in args.designs) if args.designs else {
        level: os.path.join("build", level, "final.odb") for level in LEVELS}
    if any(path.endswith(".odb") for path in designs.values()) and odb is None:
        try:
            os.execvp("openroad", ["openroad", "-no_splash", "-no_init", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])
        except OSError as error:
            print(f"FAIL vt: openroad cannot run ({error})")
            return 1

    failures = 0
    for level, path in designs.items():
        reader = {".v": masters_of_verilog, ".def": masters_of_def, ".odb": masters_of_odb}.get(os.path.splitext(path)[1])
        if not os.path.isfile(path) or reader is None:
            print(f"FAIL vt/{level}: {path} is no netlist or database that exists")
            failures += 1
            continue
        try:
            masters = reader(path)
        except (OSError, ValueError) as error:
            print(f"FAIL vt/{level}: {path}: {error}")
            failures += 1
            continue
        flavours = collections.Counter(match.group(2) for match in map(CELL.match, masters) if match and not PHYSICAL.match(match.group(1)))
        total = sum(flavours.values())
        share = 100.0 * flavours["SL"] / total if total else 0.0
        passed = total > 0 and share <= MOST_SLVT_PCT
        failures += not passed
        mix = ", ".join(f"{name} {count}" for name, count in sorted(flavours.items()))
        print(f"{'PASS' if passed else 'FAIL'} vt/{level}: SLVT {flavours['SL']} of {total} cells, {share:.1f}% "
              f"(at most {MOST_SLVT_PCT:g}%; {mix or 'no standard cells'})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
