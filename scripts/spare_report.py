#!/usr/bin/env python3
# =============================================================================
# spare_report.py    spare cells, changes and cluster reach of a layout
# =============================================================================

"""Compare a layout with its start DEF, and report the spare cells by type,
the cells added, removed and moved, the nets whose wiring changed, and a
histogram of the distance from each logic cell to its nearest spare
cluster. With --used, a spare whose inputs are no longer all on its
cluster's tie net counts as used, and its distance to the logic that it
joins is listed.
"""

import argparse
import math
import re
import sys

from collections import Counter, defaultdict

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
NET_START = re.compile(r"^    - (\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")
OTHER = re.compile(r"^(FILLER|TAPCELL|fakeram|fakeregfile)")
BINS = [5, 10, 15, 20, 25, 30]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words and words[0] == "MACRO":
                name = words[1]
            elif words and words[0] == "SIZE" and name:
                sizes[name] = float(words[1])
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    cells = {}
    for match in COMPONENT.finditer(text, start, end):
        name, master, status, x, y, orient = match.groups()
        cells[name] = (master, int(x), int(y), orient)
    start = text.index("\nNETS")
    end = text.index("END NETS", start)
    nets = {}
    lines = text[start:end].split("\n")
    index = 0
    while index < len(lines):
        match = NET_START.match(lines[index])
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        nets[match.group(1)] = "\n".join(lines[first:index + 1])
        index += 1
    return units, cells, nets


def connections(entry):
    head = entry.split("+ ROUTED")[0].split("+ USE")[0]
    return [(instance, pin) for instance, pin in PIN.findall(head)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--used", action="store_true")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, start_cells, start_nets = read_def(args.start)
    units_new, cells, nets = read_def(args.def_file)
    if units != units_new:
        sys.exit("spare_report.py: the two DEF files have different units")
    spare = re.compile(rf"^{re.escape(args.prefix)}_(\d+)_")

    # Changes against the start
    added = [name for name in cells if name not in start_cells]
    removed = [name for name in start_cells if name not in cells]
    moved = [name for name in cells if name in start_cells and start_cells[name][1:] != cells[name][1:]]
    resized = [name for name in cells if name in start_cells and start_cells[name][0] != cells[name][0]]
    rerouted = [name for name in nets if start_nets.get(name) != nets[name]]
    print(f"cells added {len(added)}, removed {len(removed)} "
          f"({sum(1 for name in removed if start_cells[name][0].startswith('FILLER'))} fillers), "
          f"moved {len(moved)}, resized {len(resized)}")
    print(f"nets rerouted or new {len(rerouted)}, of which spare tie nets "
          f"{sum(1 for name in rerouted if spare.match(name) and name.endswith('_tie'))}")
    print(f"nets removed {sum(1 for name in start_nets if name not in nets)}")

    # Spares by type
    clusters = defaultdict(list)
    types = Counter()
    for name, (master, x, y, orient) in cells.items():
        match = spare.match(name)
        if match:
            width = sizes[master] * units
            clusters[match.group(1)].append((x + width / 2, y))
            types[master] += 1
    print(f"spare cells {sum(types.values())} in {len(clusters)} clusters")
    for master, count in sorted(types.items()):
        print(f"  {master:28s} {count:5d}")
    centres = [(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for points in clusters.values()]

    # Reach of the clusters
    logic = [(name, master, x + sizes[master] * units / 2, y) for name, (master, x, y, orient) in cells.items()
             if not OTHER.match(master) and not spare.match(name)]
    grid = defaultdict(list)
    cell_size = 20 * units
    for cx, cy in centres:
        grid[int(cx // cell_size), int(cy // cell_size)].append((cx, cy))
    distances = []
    for name, master, x, y in logic:
        key = (int(x // cell_size), int(y // cell_size))
        best = None
        ring = 1
        while best is None or ring <= 2:
            for i in range(key[0] - ring, key[0] + ring + 1):
                for j in range(key[1] - ring, key[1] + ring + 1):
                    for cx, cy in grid.get((i, j), []):
                        distance = math.hypot(cx - x, cy - y) / units
                        if best is None or distance < best:
                            best = distance
            ring += 1
            if ring > 20:
                break
        distances.append(best)
    distances.sort()
    print(f"logic cells {len(logic)}: distance to the nearest cluster centre, um")
    low = 0
    for high in BINS + [None]:
        count = sum(1 for d in distances if d >= low and (high is None or d < high))
        label = f"{low:3d} to {high:3d}" if high is not None else f"{low:3d} and more"
        print(f"  {label:12s} {count:6d}  {100.0 * count / len(distances):6.2f}%")
        low = high if high is not None else low
    print(f"  median {distances[len(distances) // 2]:.1f}, 99th percentile "
          f"{distances[int(0.99 * len(distances))]:.1f}, worst {distances[-1]:.1f}")

    # Clusters within reach of each logic cell
    for reach in (10, 20, 30, 40):
        counts = []
        span = int(reach * units // cell_size) + 1
        for name, master, x, y in logic[::10]:
            key = (int(x // cell_size), int(y // cell_size))
            count = 0
            for i in range(key[0] - span, key[0] + span + 1):
                for j in range(key[1] - span, key[1] + span + 1):
                    count += sum(1 for cx, cy in grid.get((i, j), []) if math.hypot(cx - x, cy - y) <= reach * units)
            counts.append(count)
        counts.sort()
        print(f"clusters within {reach} um of a logic cell (every tenth): fewest {counts[0]}, "
              f"median {counts[len(counts) // 2]}, most {counts[-1]}")

    # Spares in use
    if args.used:
        pins = defaultdict(list)
        for net, entry in nets.items():
            for instance, pin in connections(entry):
                pins[instance.replace("\\", "")].append((net, pin))
        used = Counter()
        for name, (master, x, y, orient) in sorted(cells.items()):
            match = spare.match(name)
            if not match:
                continue
            tie = f"{args.prefix}_{match.group(1)}_tie"
            nets_here = [net for net, pin in pins.get(name, []) if net != tie]
            if not nets_here:
                continue
            used[master] += 1
            others = set()
            for net in nets_here:
                for instance, pin in connections(nets[net]):
                    instance = instance.replace("\\", "")
                    if instance != name and instance in cells and instance != "PIN":
                        others.add(instance)
            width = sizes[master] * units
            far = max((math.hypot(cells[o][1] + sizes[cells[o][0]] * units / 2 - x - width / 2,
                                  cells[o][2] - y) / units for o in others), default=0.0)
            print(f"used {name} {master} nets {' '.join(sorted(set(nets_here)))} farthest pin {far:.1f} um")
        print(f"spares used {sum(used.values())}: " + ", ".join(f"{m} {c}" for m, c in sorted(used.items())))


if __name__ == "__main__":
    main()
