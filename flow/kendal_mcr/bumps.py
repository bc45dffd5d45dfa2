#!/usr/bin/env python3
"""Bump feed points of kendal_mcr as sign-off's [power] sources, from the power grid settings and the die."""

import argparse
import os
import re
import subprocess
import sys

SETTINGS = ["bump_first_column", "bump_column_pitch", "bump_row_pitch", "bump_size", "m9_offsets", "core_margin_um"]
# Points along each M9 strap under a pad, from the pad's centre (um)
POINTS_ALONG = [-6.0, 0.0, 6.0]
KEYS = ("sources.VDD", "sources.VSS")


def flow_settings():
    script = "set ::env(LEVEL) kendal_mcr\nif {[catch {source flow/config.tcl} message]} { puts stderr $message; exit 1 }\n"
    script += "".join(f'puts "{name}\\t[set {name}]"\n' for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"tclsh could not read flow/config.tcl: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def die_size(outline):
    found = re.search(r"^die\s+([\d.]+) x ([\d.]+) um", open(outline).read(), re.M)
    if found is None:
        sys.exit(f"{outline} gives no die size")
    return float(found.group(1)), float(found.group(2))


def sources(width, height, settings):
    first = float(settings["bump_first_column"])
    pitch = float(settings["bump_column_pitch"])
    row_pitch = float(settings["bump_row_pitch"])
    half = float(settings["bump_size"]) / 2
    offsets = [float(value) for value in settings["m9_offsets"].split()]
    margin = float(settings["core_margin_um"])

    # Pad rows centred on the die; columns alternate VDD and VSS from the first, a VDD column
    rows = int((height - 2 * margin - 2 * half) // row_pitch) + 1
    first_row = (height - (rows - 1) * row_pitch) / 2
    points = {key: [] for key in KEYS}
    column = 0
    while first + column * pitch + half <= width - margin:
        x = first + column * pitch
        key = KEYS[column % 2]
        for row in range(rows):
            y = first_row + row * row_pitch
            for offset in offsets:
                for along in POINTS_ALONG:
                    points[key].append((x + offset, y + along))
        column += 1
    return points


def toml_lines(points):
    lines = ["# Bump feed points, written by flow/kendal_mcr/bumps.py from the power grid settings and the die:",
             "# on each of the four M9 straps under a 16 um pad, three points 6 um apart."]
    for key in KEYS:
        entries = [f'["M9", {x:.1f}, {y:.2f}]' for x, y in points[key]]
        lines.append(f"{key} = [")
        for start in range(0, len(entries), 6):
            lines.append("  " + ", ".join(entries[start:start + 6]) + ",")
        lines.append("]")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", default="build/kendal_mcr/reports/outline.txt", help="the floorplan's outline report")
    parser.add_argument("--update", metavar="TOML", help="replace the [power] sources in this configuration")
    args = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

    width, height = die_size(args.outline)
    lines = toml_lines(sources(width, height, flow_settings()))
    if not args.update:
        print("\n".join(lines))
        return 0

    text = open(args.update).read()
    block = re.compile(r"^# Bump feed points.*?\n(?:#.*\n)*sources\.VDD = \[\n.*?^\]\nsources\.VSS = \[\n.*?^\]\n", re.M | re.S)
    if len(block.findall(text)) != 1:
        sys.exit(f"{args.update} has no single generated sources block under [power]")
    open(args.update, "w").write(block.sub("\n".join(lines) + "\n", text))
    print(f"{args.update}: {sum(len(entry) for entry in sources(width, height, flow_settings()).values())} feed points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
