#!/usr/bin/env python3
# =============================================================================
# metal_reach.py    put-field hold patch against the spares in reach
# =============================================================================

"""Derive the gate-level patch of the release 1.2 put-field hold on a spare
level's own netlist, and compare the gates that it needs with the spares in
reach of the logic that they join.

The 1.1 hold is found by its function (eco/put/hold.py). The patch keeps
that net as the source of the per-entry hold, takes its picker loads off it
(tied to the cluster's tie net or a spare tie-high), and gives each entry
held = hold & (descriptor[2:0] == command[2:0]), which masks the entry's
fired flag at the picker's loads of it. The round-robin pointer's enable
takes the hold too. The compare of each entry needs the
entry's descriptor bits against the command's, so the netlist is searched
for nets that already give a bit's compare or the entry's whole compare.
Exit status 1 means the patch does not fit the spares in reach.
"""

import argparse
import importlib.util
import json
import math
import re
import sys

from collections import Counter, defaultdict

sys.path.insert(0, "scripts")
from functional_patch import LEAF_CELL, MASK, Netlist, Simulator, read_directions, read_functions  # noqa: E402

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
ENTRY = re.compile(r"^u_trigger_table\.g_entry\[(\d+)\]\.u_entry\.")


def positions(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return {name.replace("\\", ""): (int(x) / units, int(y) / units)
            for name, master, status, x, y in COMPONENT.findall(text[start:end])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="spare.json of the spare stage")
    parser.add_argument("--hold", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--reach", type=float, default=25.0)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    netlist = Netlist(args.netlist, directions)
    words = Simulator(netlist, functions)

    def register(name):
        return ~words.leaf(f"leaf {name}/QN") & MASK

    spec = importlib.util.spec_from_file_location("hold", args.hold)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    hold = module.word(register, MASK)

    # Words of every driven net
    by_word = defaultdict(list)
    for net in sorted(netlist.drivers):
        inst = netlist.drivers[net][0]
        if inst == "PORT" or not netlist.loads.get(net):
            continue
        by_word[words.net(net)].append(net)

    # The hold's nets, and their last loads, which the patch ties off
    hold_nets = {net: 1 for net in by_word.get(hold, [])}
    hold_nets.update({net: 0 for net in by_word.get(~hold & MASK, [])})
    if not hold_nets:
        sys.exit("metal_reach.py: no net of the netlist has the function of the 1.1 hold")
    tie_loads = []
    for net in hold_nets:
        for inst, pin in netlist.loads[net]:
            master, pins = netlist.insts[inst]
            outputs = [value for key, value in pins.items() if directions[master].get(key) == "OUTPUT"]
            if not (outputs and outputs[0] in hold_nets):
                tie_loads.append((inst, pin))
    print(f"hold: {len(hold_nets)} nets of its buffer tree, {len(tie_loads)} last loads to tie off")

    # Registers of the picker, whose fan-in marks the picker's gates
    fanout_cache = {}

    def reaches_picker(inst):
        if inst in fanout_cache:
            return fanout_cache[inst]
        seen = set()
        stack = [inst]
        found = False
        while stack and not found:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            master, pins = netlist.insts[current]
            for pin, net in pins.items():
                if directions[master].get(pin) != "OUTPUT":
                    continue
                for load, load_pin in netlist.loads.get(net, []):
                    if load.startswith("u_fire_picker.priority_mask"):
                        found = True
                    elif not LEAF_CELL.match(netlist.insts[load][0]):
                        stack.append(load)
        fanout_cache[inst] = found
        return found

    command = [register(f"u_command_intake.main_data[{128 + bit}]$_DFFE_PP_") for bit in range(3)]
    place = positions(args.def_file)
    needs = []
    gates = Counter()
    for entry in range(32):
        prefix = f"u_trigger_table.g_entry[{entry}].u_entry."
        fired = prefix + "fired$_DFFE_PP_"
        fired_net = netlist.insts[fired][1]["QN"]
        loads = [(inst, pin) for inst, pin in netlist.loads[fired_net]
                 if not LEAF_CELL.match(netlist.insts[inst][0]) and reaches_picker(inst)]
        descriptor = [register(prefix + f"descriptor[{bit}]$_DFFE_PP_") for bit in range(3)]
        mismatch = [(descriptor[bit] ^ command[bit]) & MASK for bit in range(3)]
        whole = (mismatch[0] | mismatch[1] | mismatch[2]) & MASK
        bits_found = sum(1 for word in mismatch if word in by_word or (~word & MASK) in by_word)
        whole_found = whole in by_word or (~whole & MASK) in by_word
        compares = 0 if whole_found else 3 - bits_found
        combines = 0 if whole_found else 2
        # held = hold & equal, then the picker's fired = fired & ~held
        gates["compare (XOR2 or XNOR2)"] += compares
        gates["two-input and-or"] += combines + 1
        gates["final (AOI21 or OAI21 with an inverter)"] += 2
        sites = [place[inst] for inst, pin in loads if inst in place]
        if not sites:
            sys.exit(f"metal_reach.py: entry {entry} has no placed picker load of its fired flag")
        centre = (sum(x for x, y in sites) / len(sites), sum(y for x, y in sites) / len(sites))
        needs.append({"entry": entry, "picker_loads": len(loads), "compares": compares,
                      "bit_compares_found": bits_found, "whole_compare_found": whole_found,
                      "gates": compares + combines + 3, "centre": centre})
        print(f"entry {entry:2d}: {len(loads)} picker loads of its fired flag at "
              f"({centre[0]:.1f}, {centre[1]:.1f}) um, bit compares in the netlist {bits_found} of 3, "
              f"gates {compares + combines + 3}")

    # The round-robin pointer loads only without a forced put-field write,
    # one gate on the enable of its registers.
    gates["two-input and-or"] += 1
    total = sum(need["gates"] for need in needs) + 1
    rewires = sum(need["picker_loads"] for need in needs) + len(tie_loads) + 1
    print(f"patch: {total} gates, {rewires} load pins moved, by kind: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(gates.items())))

    # Spares in reach of the entries' picker loads
    clusters = json.load(open(args.spares))["clusters"]
    kinds = {"compare (XOR2 or XNOR2)": ("XOR2", "XNOR2"),
             "two-input and-or": ("NAND2", "NOR2", "AND2", "OR2"),
             "final (AOI21 or OAI21 with an inverter)": ("AOI21", "OAI21", "INVx1", "INVx4")}
    fits = True
    for reach in (args.reach, 2 * args.reach):
        near = set()
        for need in needs:
            for cluster in clusters:
                if math.hypot(cluster["x"] - need["centre"][0], cluster["y"] - need["centre"][1]) <= reach:
                    near.add(cluster["name"])
        supply = Counter()
        for cluster in clusters:
            if cluster["name"] in near:
                for cell in cluster["cells"]:
                    for kind, prefixes in kinds.items():
                        if cell["master"].startswith(prefixes):
                            supply[kind] += 1
        short = {kind: gates[kind] - supply[kind] for kind in gates if gates[kind] > supply[kind]}
        print(f"reach {reach:.0f} um of the picker loads: {len(near)} clusters, spares "
              + ", ".join(f"{kind} {supply[kind]}" for kind in sorted(gates))
              + (f"; short by {short}" if short else "; enough by kind"))
        if reach == args.reach and short:
            fits = False
    if not fits:
        print(f"metal: the patch does not fit the spares within {args.reach:.0f} um")
        sys.exit(1)
    print(f"metal: the patch fits the spares within {args.reach:.0f} um by kind")


if __name__ == "__main__":
    main()
