"""GDS of a finished level: its DEF with the kit's cell layouts, cells kept as instances."""
import os
import re
import sys

import klayout.db as db


def main(tech_file, def_file, gds_file, top_name, empty_pattern, *lef_and_gds):
    lefs = [path for path in lef_and_gds if path.endswith(".lef")]
    cell_gds = [path for path in lef_and_gds if path.endswith(".gds")]

    # The technology's own layer map; LEF paths are given whole, so the DEF may lie anywhere.
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)

    # Cell bodies come from the kit's GDS, not from the LEF's abstracts.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    out = db.Layout()
    out.dbu = layout.dbu
    out.create_cell(top_name).copy_tree(top)

    errors = 0
    allowed = re.compile(empty_pattern)
    for cell in out.each_cell():
        if cell.is_empty():
            if allowed.match(cell.name):
                print(f"black box {cell.name}: no layout")
            else:
                print(f"ERROR cell {cell.name} has no layout")
                errors += 1
        elif cell.name != top_name and cell.parent_cells() == 0:
            print(f"ERROR orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"{errors} stream errors")
    out.write(gds_file)
    print(f"wrote {gds_file}: {sum(1 for _ in out.each_cell())} cells")


if __name__ == "__main__":
    main(*sys.argv[1:])
