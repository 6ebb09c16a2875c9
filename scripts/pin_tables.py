#!/usr/bin/env python3
# =============================================================================
# pin_tables.py    pin, strap and band tables of a final DEF
# =============================================================================

import argparse
import re
import sys
import textwrap

EDGES = ["west", "north", "east", "south"]
BAND_LAYER = "M7"


def fail(message):
    print(f"pin_tables.py: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# DEF
# =============================================================================

def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not box:
        fail(f"{path}: no units or die area")
    units = int(units.group(1))
    die = [int(value) / units for value in box.groups()]

    signals, supplies = {}, {}
    for block in re.split(r"\n\s*- ", section(text, "PINS"))[1:]:
        name = block.split()[0]
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", block)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        if not place or not shapes:
            fail(f"{path}: pin {name} is not placed")
        x, y = (int(value) for value in place.groups())
        rectangles = [(layer, (x + int(x0)) / units, (y + int(y0)) / units, (x + int(x1)) / units,
                       (y + int(y1)) / units) for layer, x0, y0, x1, y1 in shapes]
        if "+ SPECIAL" in block or re.search(r"\+ USE (POWER|GROUND)", block):
            supplies[name] = rectangles
        else:
            signals[name] = (shapes[0][0], x / units, y / units)

    bands = []
    for layer, x0, y0, x1, y1 in re.findall(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                            section(text, "BLOCKAGES")):
        if layer == BAND_LAYER:
            bands.append((int(x0) / units, int(x1) / units))
    return die, signals, supplies, sorted(bands)


# =============================================================================
# Signal pins
# =============================================================================

def edge_of(die, x, y):
    if x <= die[0] + 1:
        return "west", y - die[1]
    if x >= die[2] - 1:
        return "east", y - die[1]
    if y >= die[3] - 1:
        return "north", x - die[0]
    if y <= die[1] + 1:
        return "south", x - die[0]
    return "inside", 0.0


def buses(die, signals):
    groups = {}
    for name, (layer, x, y) in signals.items():
        match = re.match(r"(.+?)(?:\[(\d+)\])?$", name)
        edge, along = edge_of(die, x, y)
        index = None if match.group(2) is None else int(match.group(2))
        groups.setdefault((match.group(1), edge, layer), []).append((index, along))

    rows = []
    for (bus, edge, layer), bits in groups.items():
        bits.sort(key=lambda bit: -1 if bit[0] is None else bit[0])
        indices = [bit[0] for bit in bits if bit[0] is not None]
        label = bus if not indices else f"{bus}[{max(indices)}:{min(indices)}]" if len(indices) > 1 \
            else f"{bus}[{indices[0]}]"
        steps = [abs(second[1] - first[1]) for first, second in zip(bits, bits[1:])]
        if not steps:
            pitch = "-"
        elif max(steps) - min(steps) < 0.0005:
            pitch = f"{steps[0]:.3f}"
        else:
            pitch = f"{min(steps):.3f} to {max(steps):.3f}"
        rows.append((EDGES.index(edge) if edge in EDGES else len(EDGES), min(bit[1] for bit in bits),
                     [f"``{label}``", str(len(bits)), edge, layer, f"{bits[0][1]:.3f}", f"{bits[-1][1]:.3f}", pitch]))
    return [row for _, _, row in sorted(rows, key=lambda row: (row[0], row[1]))]


# =============================================================================
# Supplies and bands
# =============================================================================

def straps(supplies):
    found = []
    for net, rectangles in supplies.items():
        for layer, x0, y0, x1, y1 in rectangles:
            if layer == BAND_LAYER:
                found.append((x0, x1, y0, y1, net))
    return sorted(found)


def regions(straps_found, bands, die):
    rows = []
    edges = [die[0]] + [edge for band in bands for edge in band] + [die[2]]
    for index in range(len(bands) + 1):
        left, right = edges[2 * index], edges[2 * index + 1]
        run = [strap for strap in straps_found if strap[0] >= left and strap[1] <= right]
        if run:
            nets = ", ".join(f"{sum(strap[4] == net for strap in run)} {net}"
                             for net in sorted({strap[4] for strap in run}))
            rows.append(["straps", f"{run[0][0]:.3f} to {run[-1][1]:.3f}", nets])
        if index < len(bands):
            inside = [strap for strap in straps_found if strap[0] < bands[index][1] and strap[1] > bands[index][0]]
            rows.append(["reserved band", f"{bands[index][0]:.3f} to {bands[index][1]:.3f}",
                         f"{len(inside)} straps" if inside else "no strap"])
    return rows


def supply_rows(supplies):
    rows = []
    for net, rectangles in sorted(supplies.items()):
        for layer in sorted({rectangle[0] for rectangle in rectangles}):
            shapes = sorted(rectangle for rectangle in rectangles if rectangle[0] == layer)
            widths = {round(shape[3] - shape[1], 3) for shape in shapes}
            starts = [shape[1] for shape in shapes]
            steps = [second - first for first, second in zip(starts, starts[1:])]
            rows.append([f"``{net}``", layer, str(len(shapes)), ", ".join(f"{width:.3f}" for width in sorted(widths)),
                         f"{min(shape[2] for shape in shapes):.3f} to {max(shape[4] for shape in shapes):.3f}",
                         f"{min(steps):.3f}" if steps else "-"])
    return rows


# Space between neighbouring straps of different nets, the pairs' gap
def pair_gaps(straps_found):
    return sorted({round(second[0] - first[1], 3) for first, second in zip(straps_found, straps_found[1:])
                   if first[4] != second[4] and second[0] - first[1] < 1.0})


# =============================================================================
# reStructuredText
# =============================================================================

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", help="reStructuredText file, else standard output")
    args = parser.parse_args()

    die, signals, supplies, bands = read_def(args.def_file)
    lines = [f".. Written by scripts/pin_tables.py from {args.def_file}", ""]

    lines += paragraph(f"The die is {die[2] - die[0]:.3f} um wide and {die[3] - die[1]:.3f} um tall. The "
                       f"{len(signals)} signal pins are listed below by edge and bus. First and last are the "
                       "centres of the lowest and the highest bit along the edge, in um from the south-west "
                       "corner of the die.")
    lines += table(["Bus", "Bits", "Edge", "Layer", "First", "Last", "Pitch"], buses(die, signals)) + [""]

    found = straps(supplies)
    if supplies:
        gaps = pair_gaps(found)
        pairs = f" The straps stand in pairs, {' or '.join(f'{gap:.3f}' for gap in gaps)} um apart." if gaps else ""
        lines += paragraph("The supply pins are listed below, with the pitch of their straps within a run "
                           f"in um.{pairs}")
        lines += table(["Net", "Layer", "Straps", "Width", "Span in y", "Pitch"], supply_rows(supplies)) + [""]
    if found and bands:
        lines += paragraph(f"The {BAND_LAYER} straps and the reserved bands are listed below from west to east, "
                           "in um from the west edge of the die.")
        lines += table(["Region", "Span in x", "Content"], regions(found, bands, die)) + [""]

    text = "\n".join(lines)
    if args.output:
        open(args.output, "w").write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
