#!/usr/bin/env python3
# =============================================================================
# compare_floorplan.py    floorplan of a layout against a reference layout
# =============================================================================

import argparse
import re
import sys

MACRO_MASTERS = ("fakeram_256x128", "fakeregfile_128x64")
SUPPLY_NETS = ("VDD", "VSS")


def fail(message):
    print(f"compare_floorplan.py: {message}", file=sys.stderr)
    sys.exit(2)


# =============================================================================
# DEF sections
# =============================================================================

def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if match is None:
        fail(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA (.*) ;$", text, re.M)
    if die is None:
        fail(f"{path} has no DIEAREA")
    layout = {"die": die.group(1), "path": path}

    macros = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ \w+ \S+)* \+ (FIXED|PLACED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+) ;",
            section(text, "COMPONENTS", path), re.M):
        if master in MACRO_MASTERS:
            macros[name] = (master, int(x), int(y), orient)
    if not macros:
        fail(f"{path} has no SRAM macro")
    layout["macros"] = macros

    pins = {}
    for block in re.findall(r"^\s*- .*?;\s*$", section(text, "PINS", path), re.M | re.S):
        name = block.split()[1]
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not shapes or not places:
            fail(f"{path}: pin {name} has no shape or place")
        pins[name] = (tuple(shapes), tuple(places))
    layout["pins"] = pins

    layout["blockages"] = sorted(re.findall(r"^\s*- LAYER (\S+) RECT (.*?) ;", section(text, "BLOCKAGES", path), re.M))
    if not layout["blockages"]:
        fail(f"{path} has no routing blockage")

    stripes = {}
    special = section(text, "SPECIALNETS", path)
    for net_block in re.split(r"^\s*- ", special, flags=re.M)[1:]:
        net = net_block.split()[0]
        if net not in SUPPLY_NETS:
            continue
        shapes = re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) (\([^;]*?)(?=\n|$)", net_block)
        stripes[net] = sorted(shapes)
    for net in SUPPLY_NETS:
        if not stripes.get(net):
            fail(f"{path} has no special wiring of {net}")
    layout["stripes"] = stripes
    return layout


# =============================================================================
# Pin order
# =============================================================================

# The order of the signal pins along each edge of the die, by centre.
def pin_order(layout):
    x_max, y_max = [int(value) for value in re.findall(r"-?\d+", layout["die"])[2:4]]
    edges = {"north": [], "south": [], "east": [], "west": []}
    for name, (shapes, places) in layout["pins"].items():
        if name in SUPPLY_NETS:
            continue
        x, y = int(places[0][0]), int(places[0][1])
        distances = {"west": x, "east": x_max - x, "south": y, "north": y_max - y}
        edge = min(distances, key=distances.get)
        edges[edge].append((y if edge in ("east", "west") else x, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


# =============================================================================
# Comparison
# =============================================================================

def compare(layout, reference, except_pins, new_outline=False, fixed_edges=()):
    misses = []

    # A level in a new slot keeps only its pins: the places on the fixed
    # edges, and the edge and order of every other pin.
    if not new_outline and layout["die"] != reference["die"]:
        misses.append(f"outline {layout['die']} against {reference['die']}")

    if not new_outline:
        for name in sorted(set(layout["macros"]) | set(reference["macros"])):
            ours, theirs = layout["macros"].get(name), reference["macros"].get(name)
            if ours != theirs:
                misses.append(f"macro {name}: {ours} against {theirs}")

    ours_edges = {name: edge for edge, names in pin_order(layout).items() for name in names}
    for name in sorted(set(layout["pins"]) | set(reference["pins"])):
        if any(re.fullmatch(pattern, name) for pattern in except_pins):
            continue
        # A new slot has a new power grid, whose straps are the supply pins.
        if new_outline and name in SUPPLY_NETS:
            continue
        ours, theirs = layout["pins"].get(name), reference["pins"].get(name)
        if ours is None or theirs is None:
            misses.append(f"pin {name} is only in {'the reference' if ours is None else 'the layout'}")
        elif ours[0] != theirs[0]:
            misses.append(f"pin {name}: layer or shape {ours[0][0]} against {theirs[0][0]}")
        elif ours[1] != theirs[1] and (not new_outline or ours_edges.get(name) in fixed_edges):
            misses.append(f"pin {name}: place {ours[1][0]} against {theirs[1][0]}")

    ours_order, theirs_order = pin_order(layout), pin_order(reference)
    for edge in ours_order:
        if ours_order[edge] != theirs_order[edge]:
            first = next((index for index, (a, b) in enumerate(zip(ours_order[edge], theirs_order[edge])) if a != b),
                         min(len(ours_order[edge]), len(theirs_order[edge])))
            misses.append(f"pin order on the {edge} edge differs from pin {first}: "
                          f"{len(ours_order[edge])} pins against {len(theirs_order[edge])}")

    if new_outline:
        return misses

    if layout["blockages"] != reference["blockages"]:
        misses.append(f"reserved bands {layout['blockages']} against {reference['blockages']}")

    for net in SUPPLY_NETS:
        ours, theirs = set(layout["stripes"][net]), set(reference["stripes"][net])
        if ours != theirs:
            layers = sorted({shape[0] for shape in ours ^ theirs})
            misses.append(f"power grid of {net}: {len(ours - theirs)} shapes only in the layout and "
                          f"{len(theirs - ours)} only in the reference, on {', '.join(layers)}")
    return misses


def main():
    parser = argparse.ArgumentParser(description="compare the floorplan of a layout with a reference layout")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--except-pins", default="", help="pins left out, as regular expressions joined by commas")
    parser.add_argument("--new-outline", action="store_true",
                        help="a new slot: compare pin shapes, edges and order only, and places on --fixed-edges")
    parser.add_argument("--fixed-edges", default="", help="edges whose pins keep their places, joined by commas")
    args = parser.parse_args()

    except_pins = [pattern for pattern in args.except_pins.split(",") if pattern]
    fixed_edges = [edge for edge in args.fixed_edges.split(",") if edge]
    if any(edge not in ("north", "south", "east", "west") for edge in fixed_edges):
        fail(f"unknown edge in --fixed-edges {args.fixed_edges}")
    layout, reference = read_def(args.layout), read_def(args.reference)
    misses = compare(layout, reference, except_pins, args.new_outline, fixed_edges)

    stripes = sum(len(shapes) for shapes in layout["stripes"].values())
    order = pin_order(layout)
    print(f"layout:    {args.layout}")
    print(f"reference: {args.reference}")
    print(f"outline {layout['die']}, {len(layout['macros'])} macros, {len(layout['pins'])} pins "
          f"({', '.join(f'{edge} {len(names)}' for edge, names in order.items())}), "
          f"{len(layout['blockages'])} reserved bands, {stripes} power-grid shapes"
          + (f", pins left out: {args.except_pins}" if except_pins else ""))
    for miss in misses[:40]:
        print(f"  {miss}")
    if len(misses) > 40:
        print(f"  and {len(misses) - 40} more")
    if misses:
        print(f"FLOORPLAN COMPARE FAIL: {len(misses)} differences")
        sys.exit(1)
    if args.new_outline:
        print(f"FLOORPLAN COMPARE PASS: pin shapes, edges and order equal, places equal on "
              f"{', '.join(fixed_edges) or 'no edge'}")
    else:
        print("FLOORPLAN COMPARE PASS: outline, macros, pins, pin order, reserved bands and power grid equal")


if __name__ == "__main__":
    main()
