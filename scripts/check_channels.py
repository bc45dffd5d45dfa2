#!/usr/bin/env python3
"""The plain channels between neighbouring slices of the block are at most 12 um wide."""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    odb = None

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
SLICE = "mcr_slice"
SLICES = 8
WIDEST_UM = 12.0


def load(path, lefs):
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(database, path)
    else:
        for lef in lefs:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise ValueError(f"{path} holds no design")
    return database.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", nargs="?", default="build/kendal_mcr/final.odb", help="the block's .odb, or a .def with --lef")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a .def, after the kit's technology LEF")
    args = parser.parse_args()
    if odb is None:
        try:
            os.execvp("openroad", ["openroad", "-no_splash", "-no_init", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])
        except OSError as error:
            print(f"FAIL channels: openroad cannot run ({error})")
            return 1

    if not os.path.isfile(args.database):
        print(f"FAIL channels: {args.database} does not exist")
        return 1
    try:
        block = load(args.database, [os.path.join(PLATFORM_LEF, "asap7_tech_1x_201209.lef")] + args.lef)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL channels: {error}")
        return 1
    units = block.getDbUnitsPerMicron()
    slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == SLICE]
    if len(slices) != SLICES:
        print(f"FAIL channels: {len(slices)} instances of {SLICE} in {args.database} (want {SLICES})")
        return 1

    # Rows: the four lowest slices are the south row
    boxes = sorted(((inst.getBBox(), inst.getName()) for inst in slices), key=lambda item: (item[0].yMin(), item[0].xMin()))
    rows = {"south": sorted(boxes[:4], key=lambda item: item[0].xMin()), "north": sorted(boxes[4:], key=lambda item: item[0].xMin())}
    failures = 0
    for row, members in rows.items():
        for (left, left_name), (right, right_name) in zip(members, members[1:]):
            gap = (right.xMin() - left.xMax()) / units
            passed = 0 <= gap <= WIDEST_UM
            failures += not passed
            print(f"{'PASS' if passed else 'FAIL'} channels/{row}: {gap:.2f} um between {left_name} and {right_name} (0 to {WIDEST_UM:g})")
    spine = (min(box.yMin() for box, _ in rows["north"]) - max(box.yMax() for box, _ in rows["south"])) / units
    passed = spine > 0
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} channels/spine: {spine:.2f} um between the rows (the spine, not a plain channel)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
