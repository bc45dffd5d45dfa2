#!/usr/bin/env python3
"""Static IR drop of both levels summed: at most 3% of the supply on each rail."""

import argparse
import csv
import os
import re
import sys

RAILS = {"VDD": "power", "VSS": "ground"}
MOST_PCT = 3.0


def read_voltages(path):
    """Rows of a sign-off voltage report: (instance, voltage)."""
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        wanted = {"Instance", "Voltage"}
        if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
            raise ValueError(f"{path}: no Instance and Voltage columns")
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row["Instance"], float(row["Voltage"])))
            except (TypeError, ValueError):
                raise ValueError(f"{path} line {number}: cannot read {row}")
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def drop(voltage, rail, supply):
    return supply - voltage if RAILS[rail] == "power" else voltage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/signoff/kendal_mcr/ir", help="the top's sign-off ir folder")
    parser.add_argument("--block", default="build/signoff/mcr_slice/ir", help="the slice's sign-off ir folder")
    parser.add_argument("--instances", default=r"^g_slice\\?\[\d+\\?\]\.u_slice$", help="the block's instances at the top")
    parser.add_argument("--supply", type=float, default=0.7, help="the supply of the analysed corner (V)")
    args = parser.parse_args()
    instances = re.compile(args.instances)

    failures = 0
    for rail in RAILS:
        try:
            top = read_voltages(os.path.join(args.top, f"{rail}.voltage.csv"))
            block = read_voltages(os.path.join(args.block, f"{rail}.voltage.csv"))
        except (OSError, ValueError) as error:
            print(f"FAIL ir/{rail}: {error}")
            failures += 1
            continue

        block_drop = max(drop(voltage, rail, args.supply) for _, voltage in block)
        at_blocks = {}
        own = 0.0
        for instance, voltage in top:
            value = drop(voltage, rail, args.supply)
            if instances.search(instance):
                at_blocks[instance] = max(at_blocks.get(instance, 0.0), value)
            else:
                own = max(own, value)
        if not at_blocks:
            print(f"FAIL ir/{rail}: no pin of a block instance in the top's report")
            failures += 1
            continue

        worst_instance = max(at_blocks, key=at_blocks.get)
        summed = at_blocks[worst_instance] + block_drop
        worst = max(summed, own)
        percent = 100.0 * worst / args.supply
        where = f"{worst_instance}: {1e3 * at_blocks[worst_instance]:.2f} mV at its pins and " \
                f"{1e3 * block_drop:.2f} mV inside" if summed >= own else "a cell of the top"
        text = f"{percent:.3f} % (at most {MOST_PCT}), {1e3 * worst:.2f} mV, {where}; " \
               f"{len(at_blocks)} block instances, top cells {1e3 * own:.2f} mV"
        if percent > MOST_PCT:
            print(f"FAIL ir/{rail}: {text}")
            failures += 1
        else:
            print(f"PASS ir/{rail}: {text}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
