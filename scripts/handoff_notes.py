#!/usr/bin/env python3
# =============================================================================
# handoff_notes.py    notes of a hand-off folder, with its port budgets
# =============================================================================

import argparse
import hashlib
import json
import os
import re
import sys
import textwrap

# Budgets that a level may be held to, by the variable that sets them in the
# functional constraints
BUDGET_PORTS = {
    "COMMAND_PS": [("input", re.compile(r"cmd_(valid|data)")), ("output", re.compile(r"cmd_ready"))],
    "EVENT_INPUT_PS": [("input", re.compile(r"(tx|rx)_event_(valid|data)"))],
    "EVENT_READY_PS": [("output", re.compile(r"(tx|rx)_event_ready"))],
    "LAUNCH_OUTPUT_PS": [("output", re.compile(r"launch_(valid|data)"))],
    "LAUNCH_READY_PS": [("input", re.compile(r"launch_ready"))],
    "PORT_INPUT_PS": [("input", re.compile(r"scan_en|scan_in\[(\d|1[0-4])\]$"))],
    "PORT_OUTPUT_PS": [("output", re.compile(r"scan_out\[(\d|1[0-4])\]$"))],
}

LEVELS = {
    "base": ("base", "the base layout"),
    "eco": ("ECO", "the ECO layout, which moves the launch port to the east half of the south edge"),
    "walker-base": ("release 1.1 base", "the base layout with the walker hold ECO of release 1.1"),
    "walker-eco": ("release 1.1 ECO", "the ECO layout with the walker hold ECO of release 1.1, which keeps the "
                   "revised top's launch pins on the east half of the south edge"),
    "spare-base": ("release 1.2 base", "the release 1.1 base layout with the spare cells of release 1.2"),
    "spare-eco": ("release 1.2 ECO", "the release 1.1 ECO layout with the spare cells of release 1.2, which keeps "
                  "the revised top's launch pins on the east half of the south edge"),
    "put-base": ("release 1.3 base", "a new layout of the 1.2 RTL on the 1.2 floorplan, with the spare cells of "
                 "release 1.2; outline, pins and pin order are those of release 1.2, and placement, clock tree "
                 "and wiring are new"),
    "put-eco": ("release 1.3 ECO", "the release 1.3 base with the launch port ECO, which moves the launch pins "
                "to the east half of the south edge"),
    "arm-base": ("release 1.4 base", "a new layout of the 1.4 RTL, with its second walker read, on the 1.2 "
                 "floorplan, with the spare cells of release 1.2; outline, pins and pin order are those of "
                 "release 1.3, and placement, clock tree and wiring are new"),
    "arm-eco": ("release 1.4 ECO", "the release 1.4 base with the launch port ECO, which moves the launch pins "
                "to the east half of the south edge"),
    "fast": ("release 1.5 1 GHz grade", "a new layout of the 1.4 RTL at a core clock of 1.000 ns, in the slot of "
             "the release 1.4 ECO level: outline, pins, pin order, M7 reserved bands and power grid are those of "
             "that level, and placement, clock tree and wiring are new"),
    "compact": ("release 1.6 compact derivative", "a new layout of the 1.4 RTL at the revised top's budgets, in the "
                "NIC's slot of 272.160 x 198.000 um: the west pins are where the release 1.4 ECO level has them, the "
                "event and launch pins on the same edges in the same order, and floorplan, placement, clock tree and "
                "wiring are new"),
}


def fail(message):
    print(f"handoff_notes.py: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Constraints
# =============================================================================

def late_budgets(path):
    budgets = {}
    pattern = re.compile(r"^set_(input|output)_delay (-?[\d.]+) (.*)\[get_ports \{([^}]*)\}\]\s*$")
    for line in open(path):
        match = pattern.match(line)
        if not match or "-min" in match.group(3):
            continue
        for port in match.group(4).split():
            budgets[port] = (match.group(1), float(match.group(2)))
    if not budgets:
        fail(f"{path}: no port delays")
    return budgets


def bus_of(port):
    match = re.match(r"(\w+?)(?:\[(\d+)\])?$", port)
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def budget_rows(budgets):
    groups = {}
    for port, (direction, value) in budgets.items():
        bus, index = bus_of(port)
        groups.setdefault((bus.split("_")[0], direction, value), {}).setdefault(bus, []).append(index)
    rows = []
    for (family, direction, value), buses in sorted(groups.items()):
        names = []
        for bus, indices in sorted(buses.items()):
            if indices == [None]:
                names.append(bus)
            elif max(indices) - min(indices) + 1 == len(indices):
                names.append(f"{bus}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"{bus}[{indices[0]}]")
            else:
                names.append(f"{bus} ({len(indices)} bits)")
        rows.append((", ".join(names), direction, value))
    return rows


def paragraph(text):
    return textwrap.wrap(text, 76) + [""]


# =============================================================================
# RTL and testbench
# =============================================================================

def design_sources(folder, design_path):
    design = json.load(open(design_path))
    groups = [("rtl", design["files"]), ("tb", design["bench"]["files"])]
    sources = []
    for subfolder, paths in groups:
        if not paths:
            fail(f"{design_path} names no {subfolder} files")
        names = [os.path.basename(path) for path in paths]
        if len(set(names)) != len(names):
            fail(f"{design_path} names two {subfolder} files of the same name")
        for path, name in zip(paths, names):
            if not os.path.isfile(path):
                fail(f"{path}, named in {design_path}, is missing")
            copy = os.path.join(folder, subfolder, name)
            if not os.path.isfile(copy):
                fail(f"{copy} is missing")
            content = open(copy, "rb").read()
            if content != open(path, "rb").read():
                fail(f"{copy} differs from {path}")
            sources.append((f"{subfolder}/{name}", hashlib.sha256(content).hexdigest()))
    patched = any(path.startswith("build/") for _, paths in groups for path in paths)
    return sources, patched


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--expect", action="append", default=[], help="NAME=PS, a budget the level must carry")
    parser.add_argument("--design", required=True, help="the level's design file, naming its RTL and testbench")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    views = [(f"{args.top}.lef", "abstract: outline, pins as placed, supply straps, obstructions"),
             (f"{args.top}.v", "final netlist, without taps and fillers"),
             (f"{args.top}.gds", "final layout, the SRAMs as empty cells")]
    for corner in args.corners:
        views.append((f"{args.top}_{corner}.lib", f"timing model at {corner}"))
    for corner in args.corners:
        views.append((f"{args.top}_{corner}.spef", f"parasitics of the routed block for {corner}"))
    for mode in args.modes:
        views.append((f"{args.top}_{mode}.sdc", f"{mode} mode constraints as read on the block"))
    for name, _ in views:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")

    # Every timing model must carry the SRAM note in its header.
    macros = set()
    for corner in args.corners:
        head = open(os.path.join(args.folder, f"{args.top}_{corner}.lib")).read(2000)
        note = re.search(r"/\* Arcs through (.*?) rest on their typical-only views", head)
        if not note:
            fail(f"{args.top}_{corner}.lib does not state the SRAMs' typical-only views")
        macros.update(note.group(1).split(", "))

    budgets = late_budgets(os.path.join(args.folder, f"{args.top}_func.sdc"))
    for expectation in args.expect:
        name, value = expectation.split("=")
        if name == "CLOCK_PERIOD_PS":
            found = set(float(period) for period in re.findall(
                r"^create_clock -name clk -period ([\d.]+)", open(os.path.join(args.folder, f"{args.top}_func.sdc")).read(),
                re.M))
            if found != {float(value)}:
                fail(f"{args.top}_func.sdc gives a core clock period of {sorted(found)} ps where {name} is {value}")
            print(f"handoff_notes.py: core clock period {value} ps in {args.top}_func.sdc")
            continue
        for direction, ports in BUDGET_PORTS[name]:
            found = {budgets[port][1] for port in budgets if ports.match(port) and budgets[port][0] == direction}
            if found != {float(value)}:
                fail(f"{args.top}_func.sdc gives {sorted(found)} ps where {name} is {value}")
        print(f"handoff_notes.py: {name} {value} ps on every matching port of {args.top}_func.sdc")

    sources, patched = design_sources(args.folder, args.design)

    # Notes
    name, description = LEVELS[args.level]
    title = f"{args.top} hand-off views, {name} level"
    lines = [title, "=" * len(title), ""]
    lines += paragraph(f"The views below were written from the final DEF, netlist and GDS of {description}.")
    width = max(len(name) for name, _ in views)
    for name, content in views:
        lines.append(f"  {name:{width}}  {content}")
    lines.append("")

    lines += ["SRAM timing", "-----------", ""]
    lines += paragraph(f"The kit has a typical view only for {' and '.join(sorted(macros))}. Every timing "
                       "model takes that view with a derate of 10%, so its figures through an SRAM are estimates "
                       "at SS and FF. Each model says so in its header.")

    lines += ["Timing models", "-------------", ""]
    lines += paragraph("Each model was written in a session with its corner alone loaded, from the functional "
                       "constraints without their set_driving_cell line, so no arc holds the port driver. The "
                       "constraint files keep the driver as the block's assumption. ASAP7 has one set of "
                       "extraction rules, so the parasitic files hold the same values.")

    lines += ["Port budgets", "------------", ""]
    lines += paragraph("The late budgets of the functional constraints are listed below, counted from the mean "
                       "clock arrival at the registers.")
    rows = budget_rows(budgets)
    width = max(len(row[0]) for row in rows)
    for ports, direction, value in rows:
        lines.append(f"  {ports:{width}}  {direction:6}  {value:7.1f} ps")
    lines.append("")

    lines += ["RTL and testbench", "-----------------", ""]
    note = ("The folders rtl and tb hold the RTL that the level was synthesized from and the testbench that "
            "its sign-off ran. They are listed below with their SHA-256, the RTL in compile order.")
    if patched:
        note += (" The repository holds this level's RTL and testbench as patches, applied at build time, so "
                 "these are the patched files as built.")
    lines += paragraph(note)
    width = max(len(name) for name, _ in sources)
    for name, digest in sources:
        lines.append(f"  {name:{width}}  {digest}")
    lines.append("")

    open(args.output, "w").write("\n".join(lines))
    print(f"handoff_notes.py: {args.output}")


if __name__ == "__main__":
    main()
