"""Picture of a placed level: cells coloured by unit, macros, supply straps and pins."""
import sys

import klayout.db as db
import klayout.lay as lay

PALETTE = [0x1F77B4, 0xFF7F0E, 0x2CA02C, 0xD62728, 0x9467BD, 0x8C564B, 0xE377C2,
           0x17BECF, 0xBCBD22, 0x7F7F7F, 0x393B79, 0xAD494A, 0x637939, 0x843C39]
FIXED = {
    "die": (0xFFFFFF, 0x000000, 1),
    "macro": (0xB0B0B0, 0x404040, 0),
    "tap": (0xE0E0E0, 0xE0E0E0, 0),
    "strap": (0xE0C080, 0xE0C080, 0),
    "pin": (0x000000, 0x000000, 0),
    "other": (0x505050, 0x505050, 0),
}


def main(shapes_file, png_file, width_px="1600"):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {}
    order = []
    with open(shapes_file) as shapes:
        for line in shapes:
            kind, x1, y1, x2, y2 = line.split()
            if kind not in layers:
                layers[kind] = layout.layer(len(layers) + 1, 0, kind)
                order.append(kind)
            top.shapes(layers[kind]).insert(db.Box(int(x1), int(y1), int(x2), int(y2)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    units = [kind for kind in order if kind not in FIXED]
    for kind in ["die", "strap", "tap"] + units + ["macro", "other", "pin"]:
        if kind not in layers:
            continue
        if kind in FIXED:
            fill, frame, dither = FIXED[kind]
        else:
            colour = PALETTE[units.index(kind) % len(PALETTE)]
            fill, frame, dither = colour, colour, 0
        node = lay.LayerPropertiesNode()
        node.source = f"{order.index(kind) + 1}/0@{index + 1}"
        node.name = kind
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    width = int(width_px)
    view.save_image(png_file, width, int(width * box.height() / box.width()))
    with open(png_file + ".legend.txt", "w") as legend:
        for kind in units:
            legend.write(f"{kind} #{PALETTE[units.index(kind) % len(PALETTE)]:06X}\n")


if __name__ == "__main__":
    main(*sys.argv[1:])
