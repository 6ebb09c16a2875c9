#!/usr/bin/env python3
# =============================================================================
# spare_picture.py    picture of the spare clusters over a layout
# =============================================================================

import argparse
import json
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        name = None
        for line in open(path):
            words = line.split()
            if words and words[0] == "MACRO":
                name = words[1]
            elif words and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    logic = layout.layer(3, 0)
    spares = layout.layer(4, 0)
    top.shapes(outline).insert(db.Box(*die))

    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    for name, master, status, x, y, orient in COMPONENT.findall(text[start:end]):
        if master.startswith(("FILLER", "TAPCELL")) or name.startswith("spare_"):
            continue
        width, height = sizes[master]
        x, y = int(x), int(y)
        box = db.Box(x, y, x + int(width * units), y + int(height * units))
        if master.startswith("fake"):
            if orient in ("E", "W", "FE", "FW"):
                box = db.Box(x, y, x + int(height * units), y + int(width * units))
            top.shapes(macros).insert(box)
        else:
            top.shapes(logic).insert(box)

    # Each cluster as a square of 3 um at its centre
    for cluster in json.load(open(args.spares))["clusters"]:
        cx, cy = int(cluster["x"] * units), int(cluster["y"] * units)
        half = int(1.5 * units)
        top.shapes(spares).insert(db.Box(cx - half, cy - half, cx + half, cy + half))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer, colour, pattern in ((outline, 0x000000, 1), (macros, 0x9a9a9a, 0), (logic, 0x7fb3e0, 0),
                                   (spares, 0xd62020, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(args.png, 960, 600)


if __name__ == "__main__":
    main()
