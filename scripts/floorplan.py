#!/usr/bin/env python3
# =============================================================================
# floorplan.py    die, macro, band and pin geometry of the engine
# =============================================================================

import argparse
import json
import math
import re
import sys

from lefcells import read_lef_sizes

# =============================================================================
# Fixed figures
# =============================================================================

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
X_GRID = 0.432          # site width and M5 pitch
Y_GRID = 0.048          # M4 pitch, so that macro pins sit on track
M4_PITCH = 0.048
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012
M7_PITCH = 0.064

TRIGGER_MASTER = "fakeram_256x128"
COUNTER_MASTER = "fakeregfile_128x64"

# Plain flops are counted as the scan flops that replace them.
SCAN_TWIN = {
    "DFFHQNx1": "SDFHx1",
    "DFFHQNx2": "SDFHx2",
    "DFFHQNx3": "SDFHx3",
}


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def fail(message):
    print(f"floorplan.py: {message}", file=sys.stderr)
    sys.exit(1)


def box(text, name):
    values = [float(value) for value in text.split()]
    if len(values) != 4:
        fail(f"the {name} needs four figures, x0 y0 x1 y1, not '{text}'")
    return tuple(values)


# =============================================================================
# Netlist
# =============================================================================

def read_netlist(path, sizes):
    text = open(path).read()
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if msb:
            high, low = int(msb), int(lsb)
            step = 1 if high >= low else -1
            bits = [f"{name}[{index}]" for index in range(low, high + step, step)]
        else:
            bits = [name]
        ports.append((name, direction, bits))

    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    unknown = set()
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        base = master.split("_ASAP7")[0]
        if base in SCAN_TWIN:
            twin = master.replace(base, SCAN_TWIN[base], 1)
            width, height = sizes[twin]
        else:
            width, height = sizes[master]
        if master in (TRIGGER_MASTER, COUNTER_MASTER):
            macro_area += width * height
        else:
            cell_area += width * height
            cells += 1
    if unknown:
        fail(f"no LEF size for {sorted(unknown)[:5]}")
    return ports, cells, cell_area, macro_area


# =============================================================================
# Macros
# =============================================================================

def sram_column(left, bottom, top, channel, halo, width, height):
    # Two rows of two facing pairs. MY puts a macro's pins on its east side,
    # so each pair faces across its channel. Every place is rounded away from
    # the one before it, so no gap falls under the halos. The upper row stands
    # under the top of the core, so the height left over is a channel between
    # the rows at the height of the read muxes. The first pair's read data
    # crosses there on every layer, not over the second pair on M6 alone.
    slots = []
    for y in (snap_up(bottom, Y_GRID), snap_down(top - height, Y_GRID)):
        x = snap_up(left, X_GRID)
        for pair in range(2):
            slots.append((x, y, "MY"))
            x = snap_up(x + width + channel, X_GRID)
            slots.append((x, y, "R0"))
            x = snap_up(x + width + 2 * halo, X_GRID)
    return slots


def column_width(channel, halo, width):
    return 4 * width + 2 * channel + 2 * halo


def counter_rows(centre, top, channel, halo, width, height, pairs_per_row):
    slots = []
    pair_width = 2 * width + channel
    rows = 8 // (2 * pairs_per_row)
    for row in range(rows):
        y = snap_down(top - height - row * (height + 2 * halo), Y_GRID)
        if row:
            y = min(y, snap_down(slots[-1][1] - height - 2 * halo, Y_GRID))
        span = pairs_per_row * pair_width + (pairs_per_row - 1) * 2 * halo
        x = snap_up(centre - span / 2, X_GRID)
        for pair in range(pairs_per_row):
            slots.append((x, y, "MY"))
            # The register file's M4 obstruction stops 0.1 um inside its pin
            # edge. A pin on an M5 track is reached by a via whose M4 landing
            # shorts to the supply bars beside it, so an R0 bank is moved half
            # an M5 pitch to put its pins between tracks, as the MY banks are.
            x = snap_up(x + width + channel, X_GRID) + M5_PITCH / 2
            slots.append((x, y, "R0"))
            x = snap_up(x + width + 2 * halo, X_GRID)
    return slots


# =============================================================================
# Reserved M7 bands and the straps beside them
# =============================================================================

def m7_bands(die_width, core_left, centres, strap_width, strap_spacing, target_pitch, gap):
    band_width = die_width / 6
    pair = 2 * strap_width + strap_spacing
    count = max(1, round((band_width + pair + 2 * gap) / target_pitch))
    pitch = snap_up((band_width + pair + 2 * gap) / count, M7_PITCH)
    # A band spans count pitches less one strap pair, so the pair before it
    # and the pair after it stand just outside its two edges.
    side = (count * pitch - pair - band_width) / 2
    first_strap = centres[0] - band_width / 2 - side - pair
    offset = snap_down((first_strap - core_left) % pitch, M7_PITCH)
    bands = []
    for centre in centres:
        steps = round((centre - band_width / 2 - side - pair - core_left - offset) / pitch)
        left = core_left + offset + steps * pitch + pair + side
        bands.append((left, left + band_width))
    return bands, pitch, offset


def m7_sets(core_left, core_right, bands, pitch, offset, pair):
    # Strap pairs that stay clear of the bands, as runs of (offset, count).
    sets = []
    position = core_left + offset
    while position + pair <= core_right:
        clear = all(position + pair <= left or position >= right for left, right in bands)
        if clear:
            if sets and abs(sets[-1][0] + sets[-1][1] * pitch - (position - core_left)) < 1e-6:
                sets[-1][1] += 1
            else:
                sets.append([position - core_left, 1])
        position += pitch
    return sets


# =============================================================================
# Pins
# =============================================================================

def spread(bits, start, end, pitch, track_offset):
    if len(bits) < 1:
        return []
    step = (end - start) / len(bits)
    if step < 2 * pitch:
        fail(f"{len(bits)} pins do not fit between {start:.2f} and {end:.2f}")
    places = []
    for index, bit in enumerate(bits):
        centre = start + (index + 0.5) * step
        centre = track_offset + round((centre - track_offset) / pitch) * pitch
        places.append((bit, centre))
    return places


def pin_plan(ports, die_width, die_height, settings):
    by_name = {name: bits for name, _, bits in ports}

    def group(names):
        bits = []
        for name in names:
            if name not in by_name:
                fail(f"port {name} is not in the netlist")
            bits += by_name.pop(name)
        return bits

    edge_gap = settings["pin_edge_gap"]
    middle = die_height / 2
    length = settings["pin_length"]
    width = settings["pin_width"]
    pins = {}

    # West edge, upper half: command port
    west = spread(group(["cmd_valid", "cmd_ready", "cmd_data"]),
                  middle + settings["clock_gap"], die_height - edge_gap, M4_PITCH, M4_OFFSET)
    # West edge, middle: clock and reset
    west += spread(group(["clk", "rst_n"]),
                   middle - settings["clock_gap"] / 2, middle + settings["clock_gap"] / 2, M4_PITCH, M4_OFFSET)
    # West edge, lower half: register ring, then scan
    west += spread(group(["ring_clk", "ring_rst_n", "ring_in_valid", "ring_in_data", "ring_out_valid",
                          "ring_out_data", "scan_en", "scan_in", "scan_out"]),
                   edge_gap, middle - settings["clock_gap"], M4_PITCH, M4_OFFSET)
    for bit, y in west:
        pins[bit] = ("M4", "west", length / 2, y, length, width)

    # East edge, lower half: launch port
    east = spread(group(["launch_valid", "launch_ready", "launch_data"]),
                  edge_gap, middle - settings["clock_gap"], M4_PITCH, M4_OFFSET)
    for bit, y in east:
        pins[bit] = ("M4", "east", die_width - length / 2, y, length, width)

    # North edge: transmit events west of the centre, receive events east
    centre = die_width / 2
    span = settings["event_pin_span"]
    north = spread(group(["tx_event_valid", "tx_event_ready", "tx_event_data"]),
                   centre - settings["event_gap"] / 2 - span, centre - settings["event_gap"] / 2,
                   M5_PITCH, M5_OFFSET)
    north += spread(group(["rx_event_valid", "rx_event_ready", "rx_event_data"]),
                    centre + settings["event_gap"] / 2, centre + settings["event_gap"] / 2 + span,
                    M5_PITCH, M5_OFFSET)
    for bit, x in north:
        pins[bit] = ("M5", "north", x, die_height - length / 2, width, length)

    if by_name:
        fail(f"ports without an edge: {sorted(by_name)}")
    return pins


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True, help="JSON of the floorplan settings")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = json.loads(args.settings)
    sizes = read_lef_sizes(args.lef)
    ports, cells, cell_area, macro_area = read_netlist(args.netlist, sizes)

    halo = settings["halo"]
    strip = settings["south_strip"]

    # Outline and core
    die = box(settings["die"], "die")
    core = box(settings["core"], "core")
    if die[:2] != (0.0, 0.0):
        fail(f"the die must start at 0 0, not {die[0]:g} {die[1]:g}")
    if not (die[0] < core[0] < core[2] < die[2] and die[1] < core[1] < core[3] < die[3]):
        fail(f"core {settings['core']} is not inside die {settings['die']}")
    die_width, die_height = die[2], die[3]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    utilization = (cell_area + macro_area) / core_area
    if utilization > settings["max_utilization"]:
        fail(f"{cells} cells of {cell_area:.0f} um2 and macros of {macro_area:.0f} um2 fill {utilization:.3f} "
             f"of the {core_area:.0f} um2 core, over the bound of {settings['max_utilization']}")

    # Macro columns and rows
    sram_width, sram_height = sizes[TRIGGER_MASTER]
    bank_width, bank_height = sizes[COUNTER_MASTER]
    channel = settings["sram_channel"]
    bottom = snap_up(core[1] + strip + halo, Y_GRID)
    column_top = core[3] - halo
    if bottom + 2 * sram_height + 2 * halo > column_top:
        fail(f"two SRAM rows from {bottom:.2f} um do not fit under the core top {core[3]:.2f} um")

    west_left = snap_up(core[0] + settings["west_intake"] + halo, X_GRID)
    trigger = sram_column(west_left, bottom, column_top, channel, halo, sram_width, sram_height)
    west_right = max(x for x, _, _ in trigger) + sram_width
    east_limit = core[2] - settings["east_output"] - halo
    east_left = snap_down(east_limit - column_width(channel, halo, sram_width), X_GRID)
    put = sram_column(east_left, bottom, column_top, channel, halo, sram_width, sram_height)
    overshoot = snap_up(max(x for x, _, _ in put) + sram_width - east_limit, X_GRID)
    if overshoot > 0:
        put = [(x - overshoot, y, orient) for x, y, orient in put]
        east_left -= overshoot
    east_right = max(x for x, _, _ in put) + sram_width

    centre_left = west_right + halo
    centre_right = east_left - halo
    bank_channel = settings["bank_channel"]
    pairs_per_row = 4
    need = pairs_per_row * (2 * bank_width + bank_channel) + (pairs_per_row + 1) * 2 * halo
    if need > centre_right - centre_left:
        pairs_per_row = 2
        need = pairs_per_row * (2 * bank_width + bank_channel) + (pairs_per_row + 1) * 2 * halo
        if need > centre_right - centre_left:
            fail(f"counter banks need {need:.1f} um, the centre is {centre_right - centre_left:.1f} um")
    top = core[3] - settings["north_intake"] - halo
    counter = counter_rows((centre_left + centre_right) / 2, top, bank_channel, halo,
                          bank_width, bank_height, pairs_per_row)

    # Reserved M7 bands
    west_centre = (west_left + west_right) / 2
    east_centre = (east_left + east_right) / 2
    bands, m7_pitch, m7_offset = m7_bands(
        die_width, core[0], [west_centre, east_centre], settings["m7_width"], settings["m7_spacing"],
        settings["m7_pitch"], settings["m7_gap"])

    pair = 2 * settings["m7_width"] + settings["m7_spacing"]
    straps = m7_sets(core[0], core[2], bands, m7_pitch, m7_offset, pair)

    pins = pin_plan(ports, die_width, die_height, settings)

    # Tcl for the floorplan stage
    lines = [
        "# " + "=" * 77,
        "# geometry.tcl    floorplan geometry written by scripts/floorplan.py",
        "# " + "=" * 77,
        "",
        f"set fp_die       {{0 0 {die_width:.3f} {die_height:.3f}}}",
        f"set fp_core      {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}",
        f"set fp_halo      {halo:.3f}",
        f"set fp_m7_pitch  {m7_pitch:.3f}",
        "set fp_m7_sets   {" + " ".join(f"{{{start:.3f} {count}}}" for start, count in straps) + "}",
        "set fp_m7_bands  {" + " ".join(f"{{{left:.3f} {right:.3f}}}" for left, right in bands) + "}",
        "",
    ]
    for role, slots in (("trigger", trigger), ("put", put), ("counter", counter)):
        lines.append(f"dict set fp_slots {role} {{" +
                     " ".join(f"{{{x:.3f} {y:.3f} {orient}}}" for x, y, orient in slots) + "}")
    lines.append("")
    for bit in sorted(pins):
        layer, edge, x, y, width, height = pins[bit]
        lines.append(f"dict set fp_pins {{{bit}}} {{{layer} {x:.3f} {y:.3f} {width:.3f} {height:.3f}}}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    figures = {
        "cells": cells,
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "die_um": [round(die_width, 3), round(die_height, 3)],
        "core_um": [round(value, 3) for value in core],
        "core_area_um2": round(core_area, 1),
        "utilization": round(utilization, 4),
        "aspect": round(die_width / die_height, 4),
        "halo_um": halo,
        "south_strip_um": strip,
        "row_channel_um": round(trigger[4][1] - trigger[0][1] - sram_height, 3),
        "m7_bands_um": [[round(left, 3), round(right, 3)] for left, right in bands],
        "m7_pitch_um": m7_pitch,
        "m7_offset_um": m7_offset,
        "m7_sets": straps,
        "counter_pairs_per_row": pairs_per_row,
        "slots": {"trigger": trigger, "put": put, "counter": counter},
        "pins": {bit: place[:2] for bit, place in pins.items()},
    }
    json.dump(figures, open(args.json, "w"), indent=1)
    print(f"floorplan: {cells} cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"die {die_width:.2f} x {die_height:.2f} um, utilization {figures['utilization']:.3f}, "
          f"aspect {figures['aspect']:.3f}")


if __name__ == "__main__":
    main()
