#!/usr/bin/env python3
# =============================================================================
# spare_cells.py    spare-cell clusters placed in a routed layout's fill
# =============================================================================

"""Write the odb commands that place the spare-cell plan into a routed DEF.

Cluster sites lie on a square grid over the standard-cell area. A grid
square that holds logic gets one cluster at its centre, and a square that
holds many control registers (the plan's dense registers) gets two, at the
centres of its halves. A site is then moved to the nearest logic cell, so
that it never falls on a macro. Each spare takes a run of filler cells of
exactly its width, the nearest to its site, so only fillers are removed and
no other cell moves.
"""

import argparse
import json
import math
import re
import sys

from collections import defaultdict

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", re.M)
BUCKET = 2000
CORE_CELL = re.compile(r"^(FILLER|TAPCELL|fakeram|fakeregfile)")


# =============================================================================
# Inputs
# =============================================================================

def read_lef(paths):
    sizes = {}
    inputs = defaultdict(list)
    for path in paths:
        macro = pin = None
        direction = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
                direction = None
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                direction = "SUPPLY"
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                if direction == "INPUT":
                    inputs[macro].append(pin)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, inputs


def read_wires(text, units):
    """Signal wiring on M1 and M2, and via pads there, by cell row band."""
    start = text.index("\nNETS")
    end = text.index("END NETS", start)
    shapes = defaultdict(list)
    band = 270 * units // 1000
    statement = re.compile(r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+)(?: -?\d+)? \)(?: \( (\S+) (\S+)(?: -?\d+)? \))?(?: (\S+))?")
    for match in statement.finditer(text, start, end):
        layer, x1, y1, x2, y2, via = match.groups()
        x1, y1 = int(x1), int(y1)
        if x2 is not None:
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if layer in ("M1", "M2"):
                box = (min(x1, x2) - 12, min(y1, y2) - 12, max(x1, x2) + 12, max(y1, y2) + 12)
                for row in range(box[1] // band, box[3] // band + 1):
                    for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                        shapes[row, column].append(box)
        if via and via.startswith(("VIA12", "VIA23")):
            box = (x1 - 30, y1 - 30, x1 + 30, y1 + 30)
            for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                shapes[y1 // band, column].append(box)
    return shapes, band


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    core = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = {}
    for match in ROW.finditer(text):
        x, y, orient, count, step = match.groups()
        rows[int(y)] = (int(x), orient, int(count), int(step))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    cells = []
    for match in COMPONENT.finditer(text, start, end):
        name, master, status, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x), int(y), orient))
    wires, band = read_wires(text, units)
    return units, core, rows, cells, wires, band


# =============================================================================
# Sites
# =============================================================================

def cluster_sites(plan, units, core, logic, registers):
    pitch = plan["pitch_um"] * units
    dense = [re.compile(pattern) for pattern in plan["dense_registers"]]
    squares = defaultdict(list)
    control = defaultdict(int)
    for name, master, x, y, width in logic:
        key = (int((x - core[0]) // pitch), int((y - core[1]) // pitch))
        squares[key].append((x, y))
        if name in registers and any(pattern.search(name) for pattern in dense):
            control[key] += 1

    sites = []
    for key in sorted(squares):
        members = squares[key]
        if len(members) < plan["min_logic_cells"]:
            continue
        x0 = core[0] + key[0] * pitch
        y0 = core[1] + key[1] * pitch
        if control[key] >= plan["dense_min_flops"]:
            targets = [(x0 + pitch / 4, y0 + pitch / 2), (x0 + 3 * pitch / 4, y0 + pitch / 2)]
        else:
            targets = [(x0 + pitch / 2, y0 + pitch / 2)]
        for tx, ty in targets:
            nearest = min(members, key=lambda p: (p[0] - tx) ** 2 + (p[1] - ty) ** 2)
            sites.append({"square": list(key), "dense": control[key] >= plan["dense_min_flops"],
                          "target": [tx, ty], "x": nearest[0], "y": nearest[1]})

    # Logic left out of reach by the grid, such as port buffers on the edge
    # or repeaters in the channels between SRAMs, gets a cluster of its own.
    reach = plan["reach_um"] * units
    while True:
        far = max(logic, key=lambda cell: min((cell[2] - site["x"]) ** 2 + (cell[3] - site["y"]) ** 2
                                             for site in sites))
        distance = min(math.hypot(far[2] - site["x"], far[3] - site["y"]) for site in sites)
        if distance <= reach:
            break
        sites.append({"square": None, "dense": False, "target": [far[2], far[3]], "x": far[2], "y": far[3]})
    return sites


# =============================================================================
# Filler runs
# =============================================================================

class Fill:
    def __init__(self, fillers, widths, wires, band):
        self.wires = wires
        self.band = band
        self.rows = defaultdict(list)
        for name, master, x, y, orient in fillers:
            self.rows[y].append([x, widths[master], name, True])
        for y in self.rows:
            self.rows[y].sort()

    def take(self, width, cx, cy, reach):
        best = None
        for y, fillers in self.rows.items():
            if abs(y - cy) > reach:
                continue
            count = len(fillers)
            for first in range(count):
                x = fillers[first][0]
                if abs(x - cx) > reach or not fillers[first][3]:
                    continue
                total = 0
                last = first
                while last < count and fillers[last][3] and fillers[last][0] == x + total and total < width:
                    total += fillers[last][1]
                    last += 1
                if total != width or self.covered(x, y, width):
                    continue
                distance = math.hypot(x + width / 2 - cx, y - cy)
                if best is None or distance < best[0]:
                    best = (distance, y, first, last, x)
        if best is None:
            return None
        distance, y, first, last, x = best
        removed = []
        for index in range(first, last):
            self.rows[y][index][3] = False
            removed.append(self.rows[y][index][2])
        return x, y, removed


    def covered(self, x, y, width):
        """A spare's pins are on M1 and reached from M2, so a run under
        signal wires on M1 or M2, or their vias, is not taken."""
        top = y + self.band
        for column in range((x - 18) // BUCKET, (x + width + 18) // BUCKET + 1):
            for box in self.wires.get((y // self.band, column), []):
                if box[0] < x + width + 18 and box[2] > x - 18 and box[1] < top - 18 and box[3] > y + 18:
                    return True
        return False


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    sizes, inputs = read_lef(args.lef)
    units, core, rows, cells, wires, band = read_def(args.def_file)
    suffix = "_ASAP7_75t_" + plan["vt"]
    site_width = min(step for x, orient, count, step in rows.values())

    widths = {}
    for master, (width, height) in sizes.items():
        widths[master] = int(round(width * units))
    logic = []
    registers = set()
    fillers = []
    for name, master, x, y, orient in cells:
        if master.startswith("FILLER"):
            fillers.append((name, master, x, y, orient))
        elif not CORE_CELL.match(master):
            logic.append((name, master, x + widths[master] // 2, y, widths[master]))
            if re.match(r"^(S?DF|DHL|DLL)", master):
                registers.add(name)

    sites = cluster_sites(plan, units, core, logic, registers)
    fill = Fill(fillers, widths, wires, band)
    reach = int(plan["pitch_um"] * units)

    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]"]
    clusters = []
    for number, site in enumerate(sites):
        tag = f"{plan['prefix']}_{number:03d}"
        kinds = [(plan["tie"], 1)] + [tuple(kind) for kind in plan["cluster"]]
        if number % plan["flop_every"] == 0:
            kinds.append((plan["flop"], 1))
        members = []
        for kind, count in kinds:
            for copy in range(count):
                members.append((kind, copy))
        members.sort(key=lambda member: -widths[member[0] + suffix])

        net = f"{tag}_tie"
        placed = []
        for kind, copy in members:
            master = kind + suffix
            if widths[master] % site_width:
                sys.exit(f"spare_cells.py: {master} is not a whole number of sites")
            taken = fill.take(widths[master], site["x"], site["y"], reach)
            if taken is None:
                sys.exit(f"spare_cells.py: no fill run for {master} within {reach / units} um of site {number}")
            x, y, removed = taken
            name = f"{tag}_{kind.lower()}" + (f"_{copy}" if count_of(kinds, kind) > 1 else "")
            orient = "R0" if rows[y][1] == "N" else "MX"
            for filler in removed:
                lines.append(f"odb::dbInst_destroy [$block findInst {filler}]")
            lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {name}]")
            lines.append(f"$inst setOrient {orient}")
            lines.append(f"$inst setLocation {x} {y}")
            lines.append("$inst setPlacementStatus LOCKED")
            placed.append({"name": name, "master": master, "x": x, "y": y, "width": widths[master],
                           "fillers": removed, "inputs": [] if kind == plan["tie"] else inputs[master]})

        tie = [cell for cell in placed if cell["master"] == plan["tie"] + suffix][0]
        lines.append(f"set net [odb::dbNet_create $block {net}]")
        lines.append(f"[[$block findInst {tie['name']}] findITerm L] connect $net")
        for cell in placed:
            for pin in cell["inputs"]:
                lines.append(f"[[$block findInst {cell['name']}] findITerm {pin}] connect $net")
        lines.append("$net setDoNotTouch 1")
        names = " ".join(cell["name"] for cell in placed)
        lines.append(f"foreach name {{{names}}} {{ [$block findInst $name] setDoNotTouch 1 }}")
        centre_x = sum(cell["x"] + cell["width"] / 2 for cell in placed) / len(placed)
        centre_y = sum(cell["y"] for cell in placed) / len(placed)
        clusters.append({"name": tag, "net": net, "site": site, "x": centre_x / units, "y": centre_y / units,
                         "cells": placed})

    with open(args.tcl, "w") as out:
        out.write("# Written by scripts/spare_cells.py from " + args.plan + "\n")
        out.write("\n".join(lines) + "\n")
    json.dump({"units": units, "clusters": clusters}, open(args.json, "w"), indent=1)
    spares = sum(len(cluster["cells"]) for cluster in clusters)
    fillers_removed = sum(len(cell["fillers"]) for cluster in clusters for cell in cluster["cells"])
    print(f"spare: {len(clusters)} clusters, {spares} cells, {fillers_removed} fillers removed, "
          f"{len(logic)} logic cells")


def count_of(kinds, kind):
    return sum(count for name, count in kinds if name == kind)


if __name__ == "__main__":
    main()
