#!/usr/bin/env python3
"""Setup and hold of kendal_mcr across the hierarchy are met in every mode at SS and FF, and no cell
pin is over its slew or capacitance limit."""

import argparse
import os
import re
import sys

RUNS = [("flat", "func", "SS"), ("flat", "func", "FF"), ("flat", "shift", "SS"), ("flat", "shift", "FF"),
        ("top", "func", "SS"), ("top", "func", "FF")]
FIRST = re.compile(r"^(\w+) timing in (\w+) at (\w+): worst setup (-?[\d.]+|INF|-INF) ps, "
                   r"worst hold (-?[\d.]+|INF|-INF) ps$")
SECOND = re.compile(r"^(\w+) electrical in (\w+) at (\w+): (\d+) pins over their slew limit \(worst by ([\d.]+) ps\), "
                    r"(\d+) over their capacitance limit \(worst by ([\d.]+) fF\)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default="build/kendal_mcr/reports", help="folder of the timing_VIEW.MODE.CORNER.txt reports")
    args = parser.parse_args()

    failures = 0
    for view, mode, corner in RUNS:
        name = f"{view}/{mode}/{corner}"
        path = os.path.join(args.reports, f"timing_{view}.{mode}.{corner}.txt")
        try:
            with open(path) as handle:
                line = handle.readline().strip()
                second = handle.readline().strip()
        except OSError as error:
            print(f"FAIL {name}: {error}")
            failures += 2
            continue
        match = FIRST.match(line)
        if match is None or match.group(1, 2, 3) != (view, mode, corner):
            print(f"FAIL {name}: cannot read the first line of {path}: {line!r}")
            failures += 1
        else:
            setup, hold = (float(value) for value in match.group(4, 5))
            text = f"setup {setup:.1f} ps, hold {hold:.1f} ps (at least 0 each)"
            if setup < 0 or hold < 0:
                print(f"FAIL {name}: {text}")
                failures += 1
            else:
                print(f"PASS {name}: {text}")
        match = SECOND.match(second)
        if match is None or match.group(1, 2, 3) != (view, mode, corner):
            print(f"FAIL {name} electrical: cannot read the second line of {path}: {second!r}")
            failures += 1
            continue
        slew, capacitance = int(match.group(4)), int(match.group(6))
        text = (f"{slew} pins over their slew limit (worst by {float(match.group(5)):.1f} ps), {capacitance} over "
                f"their capacitance limit (worst by {float(match.group(7)):.1f} fF) (none of either)")
        if slew or capacitance:
            print(f"FAIL {name} electrical: {text}")
            failures += 1
        else:
            print(f"PASS {name} electrical: {text}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
