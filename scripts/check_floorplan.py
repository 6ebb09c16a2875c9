#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py    floorplan, pin, band and scan targets of the layout
# =============================================================================

import argparse
import re
import sys

# =============================================================================
# Targets
# =============================================================================

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
HALO_UM = 2.0
SOUTH_STRIP_UM = 10.0
SOUTH_EAST_UM = 15.0                        # free of macros beside the launch pins
TOP_LAYER = "M7"
BOTTOM_SIGNAL_LAYER = "M2"
MACRO_ORIENTATIONS = {"N", "FN"}            # R0 and MY
MACRO_MASTERS = {"fakeram_256x128", "fakeregfile_128x64"}
M4_PITCH_UM = 0.048
SCAN_CHAINS = 16
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Edge and half of each port group: (pattern, edge, low, high) where low and
# high bound the pin's place along the edge as shares of its length. The ECO
# moves the launch port to the east half of the south edge and keeps every
# other pin where the base floorplan put it.
BASE_PIN_SIDES = [
    (r"cmd_", "west", 0.5, 1.0),
    (r"(clk|rst_n)$", "west", 0.45, 0.55),
    (r"(ring_|scan_)", "west", 0.0, 0.5),
    (r"tx_event_", "north", 0.0, 0.5),
    (r"rx_event_", "north", 0.5, 1.0),
    (r"launch_", "east", 0.0, 0.5),
]
ECO_PIN_SIDES = BASE_PIN_SIDES[:-1] + [(r"launch_", "south", 0.5, 1.0)]

# The levels with the release 1.7 RTL fill the same outline to 0.55
# (specification section 13.3), and keep every other target of it.
# The compact derivative has its own slot, with the utilization of that
# slot's outline. Its launch pins are placed in its floorplan, and it has no
# east strip: the launch stage stands beside the south pins. Its south strip
# is 6 um, which widens the channel between the SRAM rows.
LEVELS = {
    "base":    {"sides": BASE_PIN_SIDES, "moved": None, "utilization": UTILIZATION, "aspect": ASPECT,
                "south_east": SOUTH_EAST_UM, "south_strip": SOUTH_STRIP_UM, "derived_outline": True},
    "eco":     {"sides": ECO_PIN_SIDES, "moved": r"launch_", "utilization": UTILIZATION, "aspect": ASPECT,
                "south_east": SOUTH_EAST_UM, "south_strip": SOUTH_STRIP_UM, "derived_outline": True},
    "arm":     {"sides": BASE_PIN_SIDES, "moved": None, "utilization": 0.55, "aspect": ASPECT,
                "south_east": SOUTH_EAST_UM, "south_strip": SOUTH_STRIP_UM, "derived_outline": True},
    "arm_eco": {"sides": ECO_PIN_SIDES, "moved": r"launch_", "utilization": 0.55, "aspect": ASPECT,
                "south_east": SOUTH_EAST_UM, "south_strip": SOUTH_STRIP_UM, "derived_outline": True},
    "compact": {"sides": ECO_PIN_SIDES, "moved": None, "utilization": 0.64, "aspect": 272.16 / 198.0,
                "south_east": 0.0, "south_strip": 6.0, "derived_outline": False},
}
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}


# =============================================================================
# DEF reader
# =============================================================================

class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in box.groups()]

        self.rows = []
        for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            self.rows.append((int(x) / self.units, int(y) / self.units,
                              (int(x) + int(count) * int(step)) / self.units))
        if not self.rows:
            raise ValueError(f"{path}: no rows")
        self.core = [min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                     max(row[2] for row in self.rows), max(row[1] for row in self.rows) + 0.27]

        self.components = {}
        section = self.section(text, "COMPONENTS")
        for name, master, status, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                section, re.M):
            self.components[name] = (master, status, int(x) / self.units, int(y) / self.units, orient)
        self.masters = dict(re.findall(r"^\s*- (\S+) (\S+)", section, re.M))
        self.unplaced = [name for name in self.masters if name not in self.components]

        self.pins = {}
        for block in re.split(r"\n\s*- ", self.section(text, "PINS"))[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            if "+ SPECIAL" in block:
                continue
            if not layer or not place:
                self.pins[name] = None
                continue
            self.pins[name] = (layer.group(1), int(place.group(1)) / self.units, int(place.group(2)) / self.units)

        self.blockages = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.section(text, "BLOCKAGES")):
            self.blockages.append((layer, int(x0) / self.units, int(y0) / self.units,
                                   int(x1) / self.units, int(y1) / self.units))

        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", self.section(text, "SPECIALNETS")))
        self.m7_straps = []
        for width, x, y0, y1 in re.findall(
                r"(?:ROUTED|NEW) M7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( \S+ (-?\d+) \)",
                self.section(text, "SPECIALNETS")):
            half = int(width) / 2
            self.m7_straps.append(((int(x) - half) / self.units, (int(x) + half) / self.units))

        self.nets = {}
        self.routed_layers = set()
        for block in re.split(r"\n\s*- ", self.section(text, "NETS"))[1:]:
            name = block.split()[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
            self.routed_layers |= set(re.findall(r"(?:ROUTED|NEW) (\w+)", block))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""


# =============================================================================
# Checks
# =============================================================================

def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, status, x, y, orient) in design.components.items():
        if master in MACRO_MASTERS:
            width, height = sizes[master]
            boxes[name] = (master, x, y, x + width, y + height, orient, status)
    return boxes


def check_outline(design, sizes, cell_sizes, target_aspect):
    failures = []
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    aspect = die_width / die_height
    if abs(aspect - target_aspect) > ASPECT_TOLERANCE * target_aspect:
        failures.append(f"die aspect {aspect:.3f}, target {target_aspect:.3f}")
    core_area = (design.core[2] - design.core[0]) * (design.core[3] - design.core[1])
    # The outline was derived from the netlist's cells and macros, so the
    # floorplan's tap and end cap cells are left out, as they are there.
    used = 0.0
    for master in design.masters.values():
        if master.startswith("TAPCELL"):
            continue
        if master not in cell_sizes:
            failures.append(f"no LEF size for {master}")
            break
        width, height = cell_sizes[master]
        used += width * height
    utilization = used / core_area
    return failures, aspect, utilization


def check_macros(design, sizes, south_east, south_strip):
    failures = []
    boxes = macro_boxes(design, sizes)
    if len(boxes) != 24:
        failures.append(f"{len(boxes)} macros, expected 24")
    core = design.core
    for name, (master, x0, y0, x1, y1, orient, status) in boxes.items():
        if orient not in MACRO_ORIENTATIONS:
            failures.append(f"{name} is placed {orient}, only R0 (N) and MY (FN) are allowed")
        if status not in ("FIXED", "FIRM"):
            failures.append(f"{name} is {status}, not fixed")
        if x0 < core[0] or y0 < core[1] or x1 > core[2] or y1 > core[3]:
            failures.append(f"{name} lies outside the core")
        if abs(x0 * 1000 - round(x0 * 1000)) > 1e-6 or abs(y0 * 1000 - round(y0 * 1000)) > 1e-6:
            failures.append(f"{name} is off the manufacturing grid")
        if abs(y0 / M4_PITCH_UM - round(y0 / M4_PITCH_UM)) > 1e-6:
            failures.append(f"{name} at y {y0:.3f} puts its M4 pins off track")
        if y0 - core[1] < south_strip + HALO_UM - 1e-6:
            failures.append(f"{name} reaches into the south strip ({y0 - core[1]:.2f} um from the core edge)")
        if x1 > core[2] - south_east and y0 < (core[1] + core[3]) / 2:
            failures.append(f"{name} stands in the south-east corner kept for the launch stage")
    names = sorted(boxes)
    for index, first in enumerate(names):
        a = boxes[first]
        for second in names[index + 1:]:
            b = boxes[second]
            gap_x = max(b[1] - a[3], a[1] - b[3])
            gap_y = max(b[2] - a[4], a[2] - b[4])
            if max(gap_x, gap_y) < 2 * HALO_UM - 1e-6:
                failures.append(f"{first} and {second} are {max(gap_x, gap_y):.2f} um apart, under two halos")

    # Halos: no row, so no standard cell, within the halo of a macro.
    for x0, y0, x1 in design.rows:
        y1 = y0 + 0.27
        for name, (master, mx0, my0, mx1, my1, orient, status) in boxes.items():
            if x0 < mx1 + HALO_UM - 1e-6 and x1 > mx0 - HALO_UM + 1e-6 and \
               y0 < my1 + HALO_UM - 1e-6 and y1 > my0 - HALO_UM + 1e-6:
                failures.append(f"a row at ({x0:.2f}, {y0:.2f}) enters the halo of {name}")
                break
    return failures, boxes


def check_pins(design, floorplan, level):
    failures = []
    sides = LEVELS[level]["sides"]
    moved = LEVELS[level]["moved"]
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    for name, place in design.pins.items():
        if place is None:
            failures.append(f"pin {name} is not placed")
            continue
        layer, x, y = place
        if x <= design.die[0] + 1:
            edge, along = "west", y / height
        elif x >= design.die[2] - 1:
            edge, along = "east", y / height
        elif y >= design.die[3] - 1:
            edge, along = "north", x / width
        elif y <= design.die[1] + 1:
            edge, along = "south", x / width
        else:
            failures.append(f"pin {name} is not on an edge")
            continue
        for pattern, side, low, high in sides:
            if re.match(pattern, name):
                if edge != side or not low <= along <= high:
                    failures.append(f"pin {name} is on the {edge} edge at {along:.2f}, "
                                    f"expected {side} {low}..{high}")
                break
        else:
            failures.append(f"pin {name} belongs to no port group")
        if layer != EDGE_LAYERS[edge]:
            failures.append(f"pin {name} is on {layer}, the {edge} edge takes {EDGE_LAYERS[edge]}")

        # Pins outside the moved group keep their floorplan place
        if moved and re.match(moved, name):
            continue
        before = floorplan.pins.get(name)
        if before != place:
            where = f"{before[0]} ({before[1]:.3f}, {before[2]:.3f})" if before else "nowhere"
            failures.append(f"pin {name} moved from its floorplan place {where} "
                            f"to {layer} ({x:.3f}, {y:.3f})")
    return failures


def check_bands(design, boxes):
    failures = []
    width = design.die[2] - design.die[0]
    bands = [blockage for blockage in design.blockages if blockage[0] == TOP_LAYER]
    if len(bands) != 2:
        return [f"{len(bands)} {TOP_LAYER} routing blockages, expected 2"]
    for layer, x0, y0, x1, y1 in bands:
        if abs((x1 - x0) - width / 6) > 0.01 * width / 6:
            failures.append(f"band {x0:.2f}..{x1:.2f} is {x1 - x0:.2f} um wide, a sixth of the die is {width / 6:.2f}")
        if y0 > design.die[1] + 1e-6 or y1 < design.die[3] - 1e-6:
            failures.append(f"band {x0:.2f}..{x1:.2f} does not span the die")
        # The band must lie over one column of eight descriptor SRAMs.
        centre = (x0 + x1) / 2
        column = [box for box in boxes.values() if box[0] == "fakeram_256x128"
                  and abs((box[1] + box[3]) / 2 - centre) < 60]
        if len(column) != 8 or x0 < min(box[1] for box in column) or x1 > max(box[3] for box in column):
            failures.append(f"band {x0:.2f}..{x1:.2f} does not lie over a column of 8 descriptor SRAMs")
        inside = [strap for strap in design.m7_straps if strap[0] < x1 and strap[1] > x0]
        if inside:
            failures.append(f"{len(inside)} M7 straps inside band {x0:.2f}..{x1:.2f}")
        west = [strap for strap in design.m7_straps if x0 - 3.0 <= strap[1] <= x0]
        east = [strap for strap in design.m7_straps if x1 <= strap[0] <= x1 + 3.0]
        if len(west) < 2 or len(east) < 2:
            failures.append(f"band {x0:.2f}..{x1:.2f} lacks a strap pair on each side")
    return failures


def check_layers(design, settings, limits):
    failures = []
    signal = settings.get("SIGNAL_LAYERS", "")
    clock = settings.get("CLOCK_LAYERS", "")
    if signal != f"{BOTTOM_SIGNAL_LAYER}-{TOP_LAYER}":
        failures.append(f"SIGNAL_LAYERS is {signal!r}, expected {BOTTOM_SIGNAL_LAYER}-{TOP_LAYER}")
    if not clock or LAYERS.index(clock.split("-")[1]) > LAYERS.index(TOP_LAYER):
        failures.append(f"CLOCK_LAYERS is {clock!r}, above {TOP_LAYER}")
    for key in ("top_layer", "top_supply_layer"):
        if limits.get(key) != TOP_LAYER:
            failures.append(f"limits give {key} {limits.get(key)!r}, expected {TOP_LAYER}")
    high = [layer for layer in design.supply_layers | design.routed_layers
            if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(TOP_LAYER)]
    if high:
        failures.append(f"wires on {sorted(high)}, above {TOP_LAYER}")
    pins_high = [name for name, place in design.pins.items()
                 if place and LAYERS.index(place[0]) > LAYERS.index(TOP_LAYER)]
    if pins_high:
        failures.append(f"pins above {TOP_LAYER}: {pins_high[:3]}")
    return failures


def check_chains(design):
    failures = []
    scan_flops = {name for name, item in design.components.items() if item[0].startswith("SDFH")}
    plain = [name for name, item in design.components.items() if item[0].startswith(("DFFHQN", "DFFHQx", "DFFL"))]
    if plain:
        failures.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if not scan_flops:
        return failures + ["no scan flops"], 0, 0

    pin_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            instance = instance.replace("\\", "")
            pin_of[(instance, pin)] = net
    loads = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            loads.setdefault(net, []).append((instance.replace("\\", ""), pin))
    flops = {name.replace("\\", "") for name in scan_flops}

    # A spare flop has its clock tied low and drives nothing, and stands on
    # no chain by the spare plan.
    tied = {instance.replace("\\", "") for instance, master in design.masters.items()
            if master.startswith("TIELO")}
    spares = set()
    for flop in flops:
        clock = pin_of.get((flop, "CLK"))
        output = pin_of.get((flop, "QN"))
        clock_tied = any(instance in tied for instance, pin in loads.get(clock, []))
        drives = [item for item in loads.get(output, []) if item != (flop, "QN")]
        if clock_tied and not drives:
            spares.add(flop)
    flops -= spares

    # The bound on buffers in a row only stops a loop: hold repair put eight
    # buffers on a scan input of the 1 GHz grade.
    buffers = {name.replace("\\", "") for name, master in design.masters.items()
               if master.startswith(("BUF", "INV", "HB", "CKINV"))}

    def scan_loads(net, depth=0):
        found = []
        for instance, pin in loads.get(net, []):
            if pin == "SI" and instance in flops:
                found.append(instance)
            elif instance in buffers and pin == "A" and depth < 32:
                found += scan_loads(pin_of.get((instance, "Y")), depth + 1)
        return found

    def port_loads(net, depth=0):
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                found.append(pin)
            elif instance in buffers and pin == "A" and depth < 32:
                found += port_loads(pin_of.get((instance, "Y")), depth + 1)
        return found

    seen = set()
    for chain in range(SCAN_CHAINS):
        net = pin_of.get(("PIN", f"scan_in[{chain}]"))
        if net is None:
            failures.append(f"scan_in[{chain}] is not connected")
            continue
        current = None
        while True:
            followers = scan_loads(net)
            if current is not None:
                match = re.match(r"^(.*)\.stage\[(\d+)\]", current)
                if match:
                    following = f"{match.group(1)}.stage[{int(match.group(2)) + 1}]"
                    nexts = [flop for flop in flops if flop.startswith(following)]
                    if nexts and pin_of.get((nexts[0], "SI")) == pin_of.get((nexts[0], "D")):
                        followers = nexts
            if not followers:
                break
            if len(followers) > 1:
                failures.append(f"chain {chain} forks after {current}")
                break
            current = followers[0]
            if current in seen:
                failures.append(f"chain {chain} runs into {current} a second time")
                break
            seen.add(current)
            net = pin_of.get((current, "QN"))
        if current is None:
            failures.append(f"chain {chain} holds no flop")
            continue
        ends = port_loads(net)
        if f"scan_out[{chain}]" not in ends:
            failures.append(f"chain {chain} ends at {current}, not at scan_out[{chain}]")
        if re.search(r"\.stage\[0\]", current):
            failures.append(f"chain {chain} ends on a synchronizer's first stage {current}")
    missing = flops - seen
    if missing:
        failures.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    if spares & seen:
        failures.append(f"spare flops with a tied clock stand in a chain, such as {sorted(spares & seen)[0]}")
    return failures, len(seen), len(spares)


# =============================================================================
# Main
# =============================================================================

def read_make_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_limits_routing(path):
    text = open(path).read()
    section = re.search(r"^\[routing\](.*?)(^\[|\Z)", text, re.M | re.S)
    routing = {}
    if section:
        for key, value in re.findall(r'^(\w+)\s*=\s*"([^"]*)"', section.group(1), re.M):
            routing[key] = value
    return routing


def main():
    sys.path.insert(0, sys.path[0])
    from lefcells import read_lef_sizes

    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the last placed stage")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--limits", required=True, help="the sign-off limits")
    parser.add_argument("--chains", action="store_true", help="the chains are stitched in the placed DEF")
    parser.add_argument("--level", choices=sorted(LEVELS), default="base", help="the pin sides of this level")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    settings = read_make_settings(args.config)
    limits = read_limits_routing(args.limits)
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)

    results = []

    def record(name, failures, figure=""):
        results.append((name, failures, figure))

    level = LEVELS[args.level]
    outline_failures, aspect, utilization = check_outline(floorplan, sizes, sizes, level["aspect"])
    if abs(utilization - level["utilization"]) > UTILIZATION_TOLERANCE:
        outline_failures.append(f"floorplan utilization {100 * utilization:.1f} %, "
                                f"target {100 * level['utilization']:.0f} %")
    keys = [("FP_HALO", HALO_UM)]
    if level["derived_outline"]:
        keys = [("FP_UTILIZATION", UTILIZATION), ("FP_ASPECT", ASPECT), ("FP_SOUTH_STRIP", SOUTH_STRIP_UM)] + keys
    for key, target in keys:
        value = float(settings.get(key, "nan"))
        if key == "FP_SOUTH_STRIP" and value >= target:
            continue
        if value != target:
            outline_failures.append(f"{key} is {value}, target {target}")
    record("outline", outline_failures, f"aspect {aspect:.3f}, utilization {100 * utilization:.1f} %")

    for label, design in (("floorplan", floorplan), ("placed", placed)):
        macro_failures, boxes = check_macros(design, sizes, level["south_east"], level["south_strip"])
        record(f"macros ({label})", macro_failures, f"{len(boxes)} macros")
    record("pins", check_pins(placed, floorplan, args.level), f"{len(placed.pins)} pins, {args.level} sides")
    record("M7 bands", check_bands(placed, macro_boxes(placed, sizes)), f"{len(placed.m7_straps)} M7 straps")
    record("layers", check_layers(placed, settings, limits))
    if placed.unplaced:
        record("placement", [f"{len(placed.unplaced)} components unplaced, such as {placed.unplaced[0]}"])
    else:
        record("placement", [], f"{len(placed.components)} components")
    if args.chains:
        chain_failures, count, spare_count = check_chains(placed)
        record("scan chains", chain_failures, f"{count} flops in {SCAN_CHAINS} chains"
               + (f", {spare_count} spare flops on none" if spare_count else ""))

    passed = 0
    for name, failures, figure in results:
        verdict = "FAIL" if failures else "PASS"
        passed += not failures
        print(f"{verdict}  {name:20} {figure}")
        for failure in failures[:10]:
            print(f"        {failure}")
        if len(failures) > 10:
            print(f"        and {len(failures) - 10} more")
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
