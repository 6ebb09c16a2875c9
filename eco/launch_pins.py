#!/usr/bin/env python3
# =============================================================================
# launch_pins.py    launch port pins on the south edge, east half
# =============================================================================

import argparse
import re
import sys

M5_PITCH = 0.048
M5_OFFSET = 0.012
PORT_GROUP = re.compile(r"launch_")


def fail(message):
    print(f"launch_pins.py: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Base layout
# =============================================================================

def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path}: no units")
    units = int(units.group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not box:
        fail(f"{path}: no die area")
    die = [int(value) / units for value in box.groups()]

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not pins:
        fail(f"{path}: no pins")
    names = re.findall(r"^\s*- (\S+) \+ NET", pins.group(1), re.M)

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        fail(f"{path}: no special nets")
    straps = set()
    for width, x, y0, y1 in re.findall(
            r"M5 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (?:\d+|\*) (\d+) \)", special.group(1)):
        if int(y1) - int(y0) > (die[3] - die[1]) * units / 2:
            half = int(width) / 2
            straps.add(((int(x) - half) / units, (int(x) + half) / units))
    if not straps:
        fail(f"{path}: no M5 straps")
    return die, names, sorted(straps)


def bit_order(name):
    match = re.match(r"(\w+?)(?:\[(\d+)\])?$", name)
    rank = {"launch_valid": 0, "launch_ready": 1}.get(match.group(1), 2)
    return rank, int(match.group(2) or 0)


# =============================================================================
# Places
# =============================================================================

def tracks(start, end, straps, clearance):
    first = M5_OFFSET + round((start - M5_OFFSET) / M5_PITCH + 0.5) * M5_PITCH
    places = []
    x = first
    while x <= end:
        if all(x < left - clearance or x > right + clearance for left, right in straps):
            places.append(x)
        x += M5_PITCH
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base")
    parser.add_argument("--edge-gap", type=float, required=True)
    parser.add_argument("--centre-gap", type=float, required=True)
    parser.add_argument("--length", type=float, required=True)
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--die-width", type=float,
                        help="a narrower die on the same core origin and grid, whose straps are those of the DEF")
    args = parser.parse_args()

    die, names, straps = read_def(args.def_file)
    if args.die_width is not None:
        if args.die_width >= die[2] - die[0]:
            fail(f"die width {args.die_width} is not narrower than the DEF's {die[2] - die[0]}")
        die[2] = die[0] + args.die_width
        straps = [strap for strap in straps if strap[1] < die[2]]
    bits = sorted((name for name in names if PORT_GROUP.match(name)), key=bit_order)
    if len(bits) != 146:
        fail(f"{len(bits)} launch pins, expected 146")

    # A pin keeps two tracks from a strap, so its wire can leave northward
    # on M5 beside the strap.
    width = die[2] - die[0]
    start = die[0] + width / 2 + args.centre_gap
    end = die[2] - args.edge_gap
    free = tracks(start, end, straps, 2 * M5_PITCH)
    if len(free) < 2 * len(bits):
        fail(f"{len(free)} free M5 tracks for {len(bits)} pins")
    step = len(free) / len(bits)
    places = [free[int((index + 0.5) * step)] for index in range(len(bits))]
    if min(b - a for a, b in zip(places, places[1:])) < 2 * M5_PITCH - 1e-9:
        fail("pins closer than two tracks")

    lines = [
        "# Launch pins of the ECO, written by eco/launch_pins.py",
        "set eco_pins {}",
    ]
    y = die[1] + args.length / 2
    for bit, x in zip(bits, places):
        lines.append(f"dict set eco_pins {{{bit}}} {{M5 {x:.3f} {y:.3f} {args.width:.3f} {args.length:.3f}}}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")
    print(f"launch_pins.py: {len(bits)} pins from {places[0]:.3f} to {places[-1]:.3f} um, "
          f"{len(free)} free tracks, {len(straps)} M5 straps")


if __name__ == "__main__":
    main()
