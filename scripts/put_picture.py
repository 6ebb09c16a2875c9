#!/usr/bin/env python3
# =============================================================================
# put_picture.py    picture of the release 1.3 ECO's cells over a layout
# =============================================================================

"""Draw a put level's placement with the ECO's cells marked: the cells that
the start (spare) level does not have in orange, the spares that the ECO
used in red, and everything else in light blue, macros grey."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)


def components(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    return text, COMPONENT.findall(text[start:end])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the spare level")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the put level")
    parser.add_argument("--spares-used", required=True, help="put_spares.txt of the put level")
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

    _, start_cells = components(args.start)
    before = {name for name, *_ in start_cells}
    used = set()
    for line in open(args.spares_used):
        words = line.split()
        if words and not words[0].startswith("#"):
            used.add(words[2])

    text, cells = components(args.def_file)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    logic = layout.layer(3, 0)
    added = layout.layer(4, 0)
    spares = layout.layer(5, 0)
    top.shapes(outline).insert(db.Box(*die))

    counts = {"added": 0, "used": 0}
    for name, master, status, x, y, orient in cells:
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        width, height = sizes[master]
        x, y = int(x), int(y)
        box = db.Box(x, y, x + int(width * units), y + int(height * units))
        if master.startswith("fake"):
            if orient in ("E", "W", "FE", "FW"):
                box = db.Box(x, y, x + int(height * units), y + int(width * units))
            top.shapes(macros).insert(box)
        elif name in used:
            # A used spare is small: drawn 2 um wide so that it shows
            top.shapes(spares).insert(box.enlarged(int(0.75 * units)))
            counts["used"] += 1
        elif name not in before:
            top.shapes(added).insert(box)
            counts["added"] += 1
        elif not name.startswith("spare_"):
            top.shapes(logic).insert(box)
    if counts["used"] != len(used):
        raise SystemExit(f"put_picture.py: {len(used)} spares listed as used, {counts['used']} found in the DEF")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer, colour in ((outline, 0x000000), (macros, 0x9a9a9a), (logic, 0xc6dcef), (added, 0xf08a00),
                          (spares, 0xd62020)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if layer == outline else 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(args.png, 960, 600)
    print(f"put_picture: {counts['added']} new cells, {counts['used']} used spares marked")


if __name__ == "__main__":
    main()
