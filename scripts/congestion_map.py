#!/usr/bin/env python3
# =============================================================================
# congestion_map.py    picture of a global route's use of the tracks
# =============================================================================

"""Draw a placed level with its macros, cells and M7 bands, and each gcell
whose horizontal or vertical tracks the global route's guides fill to 80%
or more. A guide that runs along its layer's direction over several gcells
takes a track in each. Capacity counts the signal tracks of each layer,
less the macros' obstructions on M1 to M4, the M7 bands and the router's
reserve; the supply straps are taken out at their share of each layer."""

import argparse
import re
import sys

from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
OBSTRUCTED = ("M2", "M3", "M4")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
LEVELS = ((0.8, 0xf0c000), (0.9, 0xf08c00), (1.0, 0xd62020))


def fail(message):
    print(f"congestion_map.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_guides(path, gcell, units):
    # Tracks taken in each gcell, by layer
    demand = defaultdict(lambda: defaultdict(int))
    layer_of = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M\d)$")
    count = 0
    for line in open(path):
        match = layer_of.match(line.strip())
        if not match:
            continue
        x0, y0, x1, y1 = (int(value) for value in match.groups()[:4])
        layer = match.group(5)
        if layer not in PITCH:
            continue
        columns = range(x0 // gcell, (x1 - 1) // gcell + 1)
        rows = range(y0 // gcell, (y1 - 1) // gcell + 1)
        along = len(columns) if layer in HORIZONTAL else len(rows)
        if along < 2:
            continue
        for column in columns:
            for row in rows:
                demand[(column, row)][layer] += 1
        count += 1
    if not count:
        fail(f"{path} holds no guide that runs over two gcells")
    return demand


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the global route's stage")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reserve", type=float, required=True, help="share of each layer that the router keeps")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in microns")
    parser.add_argument("--strap-share", default="M5=0.06,M6=0.12,M7=0.15",
                        help="share of each layer that the supply straps take")
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    gcell = round(args.gcell * units)
    straps = {layer: float(share) for layer, share in (item.split("=") for item in args.strap_share.split(","))}

    macros, cells = [], []
    start = text.index("\nCOMPONENTS")
    for name, master, status, x, y, orient in COMPONENT.findall(text[start:text.index("END COMPONENTS", start)]):
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        box = (int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        (macros if master.startswith("fake") else cells).append(box)
    bands = [tuple(int(v) for v in match) for match in
             re.findall(r"- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]

    # Share of each gcell under a macro or a band, by layer
    covered = defaultdict(lambda: defaultdict(float))
    for boxes, layers in ((macros, OBSTRUCTED), (bands, ("M7",))):
        for x0, y0, x1, y1 in boxes:
            for column in range(x0 // gcell, (x1 - 1) // gcell + 1):
                for row in range(y0 // gcell, (y1 - 1) // gcell + 1):
                    width = min(x1, (column + 1) * gcell) - max(x0, column * gcell)
                    height = min(y1, (row + 1) * gcell) - max(y0, row * gcell)
                    for layer in layers:
                        covered[(column, row)][layer] += width * height / gcell ** 2

    demand = read_guides(args.guides, gcell, units)
    tracks = {layer: args.gcell / pitch * (1 - args.reserve) * (1 - straps.get(layer, 0.0))
              for layer, pitch in PITCH.items()}
    ratios = {}
    for key, used in demand.items():
        best = 0.0
        for layers in (HORIZONTAL, VERTICAL):
            capacity = sum(tracks[layer] * max(0.0, 1 - covered[key][layer]) for layer in layers)
            load = sum(used.get(layer, 0) for layer in layers)
            if capacity > 1:
                best = max(best, load / capacity)
        ratios[key] = best

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("congestion")
    outline, macro_layer, cell_layer, band_layer = (layout.layer(number, 0) for number in range(1, 5))
    level_layers = [layout.layer(10 + index, 0) for index in range(len(LEVELS))]
    top.shapes(outline).insert(db.Box(*die))
    for box in macros:
        top.shapes(macro_layer).insert(db.Box(*box))
    for box in cells:
        top.shapes(cell_layer).insert(db.Box(*box))
    for box in bands:
        top.shapes(band_layer).insert(db.Box(*box))
    counts = [0] * len(LEVELS)
    for (column, row), ratio in ratios.items():
        level = max((index for index, (bound, _) in enumerate(LEVELS) if ratio >= bound), default=None)
        if level is None:
            continue
        counts[level] += 1
        top.shapes(level_layers[level]).insert(
            db.Box(column * gcell, row * gcell, (column + 1) * gcell, (row + 1) * gcell))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(outline, 0x000000, 1), (macro_layer, 0x9a9a9a, 0), (cell_layer, 0x7fb3e0, 0),
              (band_layer, 0x40a040, 5)] + [(layer, colour, 0) for layer, (_, colour) in zip(level_layers, LEVELS)]
    for layer, colour, pattern in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    width = 960
    view.save_image(args.png, width, round(width * (die[3] - die[1]) / (die[2] - die[0])))

    worst = sorted(ratios.items(), key=lambda item: -item[1])[:5]
    print(f"congestion_map: {args.title or args.def_file}: {len(ratios)} gcells with wires; "
          + ", ".join(f"{count} at {bound:.0%} or more" for count, (bound, _) in zip(counts, LEVELS)))
    for (column, row), ratio in worst:
        print(f"  gcell ({column * args.gcell:.1f}, {row * args.gcell:.1f}) um: {ratio:.0%}")


if __name__ == "__main__":
    main()
