#!/usr/bin/env python3
# =============================================================================
# arm_picture.py    picture of the queue read's logic over a layout
# =============================================================================

"""Draw a routed level with its macros, logic cells and spare clusters, and
mark the logic of the walker's queue read: every cell in the combinational
cone into or out of the queue read's stage registers, found on the level's
final netlist. Writes the count of marked cells to standard output."""

import argparse
import json
import re
import sys

from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)")
STAGE = re.compile(r"^u_chain_walker\.queue_stage_")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")


def fail(message):
    print(f"arm_picture.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(paths):
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] == "DIRECTION" and name and pin and words[1] == "OUTPUT":
                outputs[name].add(pin)
    return sizes, outputs


def queue_cone(netlist, outputs):
    cells, drivers, loads = {}, {}, defaultdict(list)
    for master, name, body in INSTANCE.findall(open(netlist).read()):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        cells[name] = master
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if not net:
                continue
            if pin in outputs.get(master, ()):
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    stage = [name for name in cells if STAGE.match(name)]
    if not stage:
        fail(f"no queue read stage register in {netlist}")
    pins = defaultdict(dict)
    for net, name in drivers.items():
        pins[name][net] = "out"
    marked = set()

    # Forward from the stage's outputs to the next registers
    front = [net for name in stage for net, kind in pins[name].items()]
    while front:
        net = front.pop()
        for name, _ in loads.get(net, ()):
            if name in marked or REGISTER.match(cells[name]):
                continue
            marked.add(name)
            front.extend(pins[name].keys())

    # Backward from the stage's data inputs to the last registers
    inputs = defaultdict(list)
    for net, members in loads.items():
        for name, pin in members:
            inputs[name].append((pin, net))
    front = [net for name in stage for pin, net in inputs[name] if pin == "D"]
    while front:
        net = front.pop()
        name = drivers.get(net)
        if name is None or name in marked or REGISTER.match(cells[name]):
            continue
        marked.add(name)
        front.extend(net for _, net in inputs[name])
    return marked | set(stage)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes, outputs = read_lef(args.lef)
    marked = queue_cone(args.netlist, outputs)

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    outline, macros, logic, spares, queue = (layout.layer(number, 0) for number in range(1, 6))
    top.shapes(outline).insert(db.Box(*die))

    drawn = 0
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    for name, master, status, x, y, orient in COMPONENT.findall(text[start:end]):
        name = name.replace("\\", "")
        if master.startswith(("FILLER", "TAPCELL")) or name.startswith("spare_"):
            continue
        width, height = sizes[master]
        x, y = int(x), int(y)
        box = db.Box(x, y, x + int(width * units), y + int(height * units))
        if master.startswith("fake"):
            if orient in ("E", "W", "FE", "FW"):
                box = db.Box(x, y, x + int(height * units), y + int(width * units))
            top.shapes(macros).insert(box)
        elif name in marked:
            top.shapes(queue).insert(box)
            drawn += 1
        else:
            top.shapes(logic).insert(box)
    if drawn != len(marked):
        fail(f"{len(marked)} cells of the queue read in the netlist, {drawn} found in the DEF")

    # Each spare cluster as a square of 3 um at its centre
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
    for layer, colour in ((outline, 0x000000), (macros, 0x9a9a9a), (logic, 0x7fb3e0), (queue, 0xf08c00),
                          (spares, 0xd62020)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if layer == outline else 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(args.png, 960, 600)
    print(f"arm_picture: {len(marked)} cells of the queue read marked, "
          f"{len(json.load(open(args.spares))['clusters'])} spare clusters")


if __name__ == "__main__":
    main()
