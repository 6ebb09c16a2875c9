#!/usr/bin/env python3
# =============================================================================
# hold_patch.py    put-field hold patch on a spare level's netlist
# =============================================================================

"""Derive the gate-level patch of the release 1.2 put-field hold on a routed
netlist, by function, and prove it against the resynthesized 1.2 RTL.

Each entry's fired flag is masked where the fire picker reads it, so that
the picker sees fired & ~(hold & descriptor[2:0] == command[2:0]), and the
1.1 hold net, found by its function (eco/put/hold.py), is tied where the
picker reads it. Parts of each entry's compare that the netlist already has
(the DISARM compare) are found by function and reused, and a one-bit
compare is added only for a bit that no net gives.

Synthesis shared the hold and the fired flags between the picker and the
logic around it, so each net gets two words: the old one, and the picker's,
with every fired load masked and every hold load tied. Going back from the
new netlist's endpoints, a gate that only the picker needs is rewired in
place, a gate needed both ways is cloned for the picker, and an endpoint
that takes neither word is followed gate by gate, up to four deep, for
inputs whose versions give its word. The round-robin pointer's enable then
takes the hold through one gate. Every register, macro and output endpoint
of the patched netlist is compared with the new netlist by random words and
proved by SAT; the script fails on any difference.
"""

import argparse
import importlib.util
import itertools
import json
import math
import re
import sys

from collections import Counter, defaultdict

sys.path.insert(0, "scripts")
from functional_patch import (LEAF_CELL, MASK, Netlist, Prover, Simulator, endpoints,  # noqa: E402
                              read_directions, read_functions)

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
ENTRIES = 32
PREFIX = "eco_put"
COMPARE = {"XNOR2": "XNOR2x1_ASAP7_75t_L", "XOR2": "XOR2x1_ASAP7_75t_L"}
FINAL = {2: "AO21x2_ASAP7_75t_SL", 3: "AO31x2_ASAP7_75t_SL"}
POINTER_GATE = {"and": "AND2x2_ASAP7_75t_SL", "or": "OR2x2_ASAP7_75t_SL"}


def positions(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return {name.replace("\\", ""): (int(x) / units, int(y) / units)
            for name, master, status, x, y in COMPONENT.findall(text[start:end])}


# =============================================================================
# Patched netlist
# =============================================================================

class Patched:
    """The database's netlist with the patch's cells and pin moves applied."""

    def __init__(self, netlist, directions):
        self.base = netlist
        self.directions = directions
        self.path = netlist.path + "#patched"
        self.inputs = netlist.inputs
        self.outputs = netlist.outputs
        self.insts = {name: (master, dict(pins)) for name, (master, pins) in netlist.insts.items()}
        self.rebuild()

    def rebuild(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if self.directions[master].get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.drivers.setdefault(port, ("PORT", port))

    def add(self, name, master, pins):
        self.insts[name] = (master, dict(pins))

    def move(self, inst, pin, net):
        self.insts[inst][1][pin] = net


class Incremental(Simulator):
    """Words of a patched netlist, recomputed only downstream of a change."""

    def __init__(self, netlist, functions, directions):
        super().__init__(netlist, functions)
        self.directions = directions

    def forget(self, inst):
        stack = [inst]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            master, pins = self.netlist.insts[current]
            if LEAF_CELL.match(master) and current != inst:
                continue
            for pin, net in pins.items():
                if self.directions[master].get(pin) == "OUTPUT":
                    if net in self.words:
                        del self.words[net]
                        stack.extend(load for load, _ in self.netlist.loads.get(net, []))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist written from the spare level")
    parser.add_argument("--new", required=True, help="netlist of the resynthesized 1.2 RTL")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    netlist = Netlist(args.netlist, directions)
    new = Netlist(args.new, directions)
    words = Simulator(netlist, functions)
    place = positions(args.def_file)

    def register(name):
        return ~words.leaf(f"leaf {name}/QN") & MASK

    def outputs_of(inst):
        master, pins = netlist.insts[inst]
        return [net for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT"]

    # -------------------------------------------------------------------------
    # The 1.1 hold and its picker loads
    # -------------------------------------------------------------------------

    spec = importlib.util.spec_from_file_location("hold", args.hold)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    hold = module.word(register, MASK)

    by_word = defaultdict(list)
    for net in sorted(netlist.drivers):
        inst = netlist.drivers[net][0]
        if inst == "PORT" or not netlist.loads.get(net):
            continue
        by_word[words.net(net)].append(net)

    hold_nets = {net: 1 for net in by_word.get(hold, [])}
    hold_nets.update({net: 0 for net in by_word.get(~hold & MASK, [])})
    if not hold_nets:
        sys.exit("hold_patch.py: no net has the function of the 1.1 hold")
    tie_loads = []
    for net, polarity in hold_nets.items():
        for inst, pin in netlist.loads[net]:
            outputs = outputs_of(inst)
            if not (outputs and outputs[0] in hold_nets):
                tie_loads.append((inst, pin, polarity))
    true_hold = sorted(net for net, polarity in hold_nets.items() if polarity == 1)
    false_hold = sorted(net for net, polarity in hold_nets.items() if polarity == 0)
    print(f"hold: {len(hold_nets)} nets of its buffer tree, {len(tie_loads)} loads to tie off")

    # -------------------------------------------------------------------------
    # Picker loads of each fired flag
    # -------------------------------------------------------------------------

    command = [register(f"u_command_intake.main_data[{128 + bit}]$_DFFE_PP_") for bit in range(3)]
    command_nets = []
    for bit in range(3):
        found = {True: by_word.get(command[bit], []), False: by_word.get(~command[bit] & MASK, [])}
        command_nets.append(found)

    patched = Patched(netlist, directions)
    masked = {}
    gates = []
    moves = []
    entries = []
    kinds = Counter()

    def nearest(nets, point):
        def distance(net):
            inst = netlist.drivers[net][0]
            x, y = place.get(inst, (1e9, 1e9))
            return math.hypot(x - point[0], y - point[1])
        return min(nets, key=distance)

    for entry in range(ENTRIES):
        prefix = f"u_trigger_table.g_entry[{entry}].u_entry."
        fired = prefix + "fired$_DFFE_PP_"
        fired_net = netlist.insts[fired][1]["QN"]
        loads = [(inst, pin) for inst, pin in netlist.loads[fired_net]
                 if not LEAF_CELL.match(netlist.insts[inst][0])]
        if not loads:
            sys.exit(f"hold_patch.py: entry {entry} has no picker load of its fired flag")
        sites = [place[inst] for inst, pin in loads if inst in place]
        centre = (sum(x for x, y in sites) / len(sites), sum(y for x, y in sites) / len(sites))

        # Compares that the netlist has, by function, in the fan-out of the
        # entry's descriptor bits 2:0
        descriptor = [register(prefix + f"descriptor[{bit}]$_DFF_P_") for bit in range(3)]
        equal = [~(descriptor[bit] ^ command[bit]) & MASK for bit in range(3)]
        targets = {}
        for size in (3, 2, 1):
            for bits in itertools.combinations(range(3), size):
                word = MASK
                for bit in bits:
                    word &= equal[bit]
                targets[word] = bits
        found = {}
        seen = set()
        frontier = [netlist.insts[prefix + f"descriptor[{bit}]$_DFF_P_"][1]["QN"] for bit in range(3)]
        descriptor_nets = {bit: {False: [frontier[bit]], True: []} for bit in range(3)}
        for depth in range(3):
            following = []
            for net in frontier:
                for inst, pin in netlist.loads.get(net, []):
                    if LEAF_CELL.match(netlist.insts[inst][0]) or inst in seen:
                        continue
                    seen.add(inst)
                    for out in outputs_of(inst):
                        word = words.net(out)
                        if word in targets and targets[word] not in found:
                            found[targets[word]] = out
                        for bit in range(3):
                            if word == descriptor[bit]:
                                descriptor_nets[bit][True].append(out)
                        following.append(out)
            frontier = following

        # The largest found compares that cover bits 2:0 without overlap
        cover = []
        covered = set()
        for bits in sorted(found, key=len, reverse=True):
            if not covered & set(bits):
                cover.append((bits, found[bits]))
                covered |= set(bits)
        parts = [net for bits, net in cover]
        added = []
        for bit in range(3):
            if bit in covered:
                continue
            # equal = XNOR(d, c) = XOR(~d, c); the flop gives ~d
            command_true = command_nets[bit][True]
            if not command_true:
                sys.exit(f"hold_patch.py: no net gives command descriptor bit {bit}")
            name = f"{PREFIX}_{entry}_compare{bit}"
            out = f"{name}_Y"
            if descriptor_nets[bit][True]:
                master = COMPARE["XNOR2"]
                inputs = {"A": nearest(descriptor_nets[bit][True], centre), "B": nearest(command_true, centre)}
            else:
                master = COMPARE["XOR2"]
                inputs = {"A": descriptor_nets[bit][False][0], "B": nearest(command_true, centre)}
            gates.append({"name": name, "master": master, "kind": "compare", "entry": entry,
                          "inputs": inputs, "outputs": {"Y": out}, "centre": centre})
            patched.add(name, master, {**inputs, "Y": out})
            added.append(out)
            kinds["one-bit compare"] += 1
        parts += added

        # Masked fired flag, ~fired | hold & equal, as the picker reads it
        hold_net = nearest(true_hold, centre)
        name = f"{PREFIX}_{entry}_mask"
        out = f"{name}_Y"
        terms = [hold_net] + parts
        if len(terms) in FINAL:
            master = FINAL[len(terms)]
            inputs = {f"A{index + 1}": net for index, net in enumerate(terms)}
            inputs["B"] = fired_net
        else:
            sys.exit(f"hold_patch.py: entry {entry} needs a mask of {len(terms)} terms")
        gates.append({"name": name, "master": master, "kind": "mask", "entry": entry,
                      "inputs": inputs, "outputs": {"Y": out}, "centre": centre})
        patched.add(name, master, {**inputs, "Y": out})
        kinds["mask (and-or)"] += 1
        masked[fired_net] = out
        for inst, pin in loads:
            patched.move(inst, pin, out)
        entries.append({"entry": entry, "picker_loads": len(loads), "found": [list(bits) for bits, net in cover],
                        "found_nets": [net for bits, net in cover], "compares_added": len(added),
                        "centre": [round(centre[0], 2), round(centre[1], 2)]})
        print(f"entry {entry:2d}: {len(loads)} picker loads, compares found for bits "
              f"{[list(bits) for bits, net in cover]}, added {len(added)}")

    # Every picker load tied or masked, for the picker's words
    tie_value = {}
    for inst, pin, polarity in tie_loads:
        tie_value[(inst, pin)] = 0 if polarity == 1 else 1
        patched.move(inst, pin, f"{PREFIX}_tie{tie_value[(inst, pin)]}")
    patched.add(f"{PREFIX}_tielo", "TIELOx1_ASAP7_75t_L", {"L": f"{PREFIX}_tie0"})
    patched.add(f"{PREFIX}_tiehi", "TIEHIx1_ASAP7_75t_L", {"H": f"{PREFIX}_tie1"})
    patched.rebuild()

    new_words = Simulator(new, functions)
    new_points = endpoints(new, directions)

    # -------------------------------------------------------------------------
    # Which logic is the picker's
    # -------------------------------------------------------------------------

    # Each net has an old word, and a picker word with every fired flag
    # masked and the 1.1 hold at zero. An endpoint of the new netlist takes
    # one of the two. Going back from the endpoints, a gate whose output
    # only the picker needs is rewired in place, and a gate needed both
    # ways is cloned for the picker, so the fired flags and the 1.1 hold
    # keep their old meaning everywhere else.
    picker_words = Simulator(patched, functions)
    old_points = endpoints(netlist, directions)
    pointer = sorted(point for point in new_points if point[0].startswith("u_fire_picker.priority_mask"))
    need = defaultdict(set)
    neither = []
    for point, net in sorted(old_points.items()):
        if point not in new_points:
            continue
        target = new_words.net(new_points[point])
        old, picked = words.net(net), picker_words.net(net)
        if old == picked:
            if target != old and point not in pointer:
                neither.append(point)
            continue
        if point in pointer or target == picked:
            need[net].add(2)
        elif target == old:
            need[net].add(1)
        else:
            neither.append(point)
    def differs(net):
        if net.startswith(PREFIX):
            return False
        return words.net(net) != picker_words.net(net)

    # An endpoint that takes neither word reads the picker and the old logic
    # through the same gates, such as an entry's fired flag, cleared by its
    # pick. Going back from it, each gate is cloned with its inputs in the
    # versions that give the new word on the bits that matter there, and an
    # input that takes neither is followed the same way, a few gates deep.
    def resolve(net, target, care, depth):
        if not (words.net(net) ^ target) & care:
            return ("old", net)
        if not (picker_words.net(net) ^ target) & care:
            return ("picker", net)
        inst, out_pin = netlist.drivers[net]
        if depth == 0 or inst == "PORT" or LEAF_CELL.match(netlist.insts[inst][0]):
            return None
        master, pins = netlist.insts[inst]
        if (master, out_pin) not in functions:
            return None
        names, function, _ = functions[(master, out_pin)]
        chosen = patched.insts[inst][1]
        options = []
        for name in names:
            first, second = words.net(pins[name]), picker_words.net(chosen[name])
            options.append([("old", pins[name], first)] if first == second
                           else [("old", pins[name], first), ("picker", chosen[name], second)])
        for combination in itertools.product(*options):
            value = function({name: word for name, (kind, bit, word) in zip(names, combination)})
            if not (value ^ target) & care:
                return ("mix", inst, out_pin, {name: (kind, bit) for name, (kind, bit, word) in zip(names, combination)})
        for index, name in enumerate(names):
            others = options[:index] + options[index + 1:]
            for combination in itertools.product(*others):
                inputs = {other: word for other, (kind, bit, word) in zip(names[:index] + names[index + 1:], combination)}
                low = function({**inputs, name: 0})
                high = function({**inputs, name: MASK})
                if (low & high & ~target & care) or (~low & ~high & target & MASK & care):
                    continue
                sub_care = care & (low ^ high)
                required = (high & ~low & target) | (low & ~high & ~target & MASK)
                sub = resolve(pins[name], required & sub_care, sub_care, depth - 1)
                if sub is None:
                    continue
                plan = {other: (kind, bit) for other, (kind, bit, word)
                        in zip(names[:index] + names[index + 1:], combination)}
                plan[name] = sub
                return ("mix", inst, out_pin, plan)
        return None

    mixed = {}
    unresolved = []
    for point in neither:
        plan = resolve(old_points[point], new_words.net(new_points[point]), MASK, 4)
        if plan is None or plan[0] != "mix":
            unresolved.append(point)
        else:
            mixed[point] = plan

    def mark_plan(plan):
        for value in plan[3].values():
            if value[0] == "mix":
                mark_plan(value)
            elif differs(value[1]):
                need[value[1]].add(1 if value[0] == "old" else 2)

    for plan in mixed.values():
        mark_plan(plan)
    print(f"versions: {len(mixed)} endpoints take a gate that mixes the two, {len(unresolved)} are not resolved")
    for point in unresolved[:10]:
        print(f"  unresolved: {point[0]}/{point[1]}")
    print(f"versions: {sum(1 for net in need if 2 in need[net])} endpoint nets take the picker's words, "
          f"{len(neither)} endpoints take neither")
    for point in neither[:10]:
        print(f"  neither: {point[0]}/{point[1]}")

    stack = [(net, version) for net, versions in need.items() for version in versions]
    while stack:
        net, version = stack.pop()
        inst, pin = netlist.drivers[net]
        if inst == "PORT" or LEAF_CELL.match(netlist.insts[inst][0]):
            continue
        master, pins = netlist.insts[inst]
        chosen = patched.insts[inst][1]
        for name, bit in pins.items():
            if directions[master].get(name) == "OUTPUT" or (version == 2 and chosen[name] != bit):
                continue
            if not differs(bit):
                continue
            if version not in need[bit]:
                need[bit].add(version)
                stack.append((bit, version))

    # The picker's version of each gate
    cloned = {net: f"{PREFIX}_clone_{index}" for index, net in
              enumerate(sorted(net for net, versions in need.items() if versions == {1, 2}))}
    in_place = sorted(net for net, versions in need.items() if versions == {2})

    def picker_net(inst, pin, net):
        chosen = patched.insts[inst][1][pin]
        if chosen in cloned:
            return f"{cloned[chosen]}_Y"
        return chosen

    final = Patched(netlist, directions)
    for gate in gates:
        final.add(gate["name"], gate["master"], {**gate["inputs"], **gate["outputs"]})
    final.add(f"{PREFIX}_tielo", "TIELOx1_ASAP7_75t_L", {"L": f"{PREFIX}_tie0"})
    final.add(f"{PREFIX}_tiehi", "TIEHIx1_ASAP7_75t_L", {"H": f"{PREFIX}_tie1"})
    clones = []
    for net in in_place + sorted(cloned):
        inst, out_pin = netlist.drivers[net]
        master, pins = netlist.insts[inst]
        inputs = {name: picker_net(inst, name, bit) for name, bit in pins.items()
                  if directions[master].get(name) != "OUTPUT"}
        if net in cloned:
            name = cloned[net]
            outputs = {out_pin: f"{name}_Y"}
            final.add(name, master, {**inputs, **outputs})
            clones.append({"name": name, "master": master, "source": inst, "kind": "clone",
                           "inputs": inputs, "outputs": outputs})
            kinds["picker clone"] += 1
        else:
            for name, bit in inputs.items():
                if bit != pins[name]:
                    moves.append({"inst": inst, "pin": name, "from": pins[name], "to": bit})
                    final.move(inst, name, bit)
    def build(plan):
        kind, inst, out_pin, inputs = plan
        master, pins = netlist.insts[inst]
        wiring = {pin: bit for pin, bit in pins.items() if directions[master].get(pin) != "OUTPUT"}
        for pin, value in inputs.items():
            if value[0] == "mix":
                wiring[pin] = build(value)
            elif value[0] == "picker":
                wiring[pin] = f"{cloned[value[1]]}_Y" if value[1] in cloned else value[1]
            else:
                wiring[pin] = value[1]
        name = f"{PREFIX}_mix_{sum(1 for clone in clones if clone['kind'] == 'mix')}"
        final.add(name, master, {**wiring, out_pin: f"{name}_Y"})
        clones.append({"name": name, "master": master, "source": inst, "kind": "mix",
                       "inputs": wiring, "outputs": {out_pin: f"{name}_Y"}})
        kinds["mixing clone"] += 1
        return f"{name}_Y"

    for point, plan in sorted(mixed.items()):
        out = build(plan)
        moves.append({"inst": point[0], "pin": point[1], "from": old_points[point], "to": out})
        final.move(point[0], point[1], out)
    for point, net in old_points.items():
        if point in mixed:
            continue
        if point in new_points and net in cloned and (point in pointer or new_words.net(new_points[point]) == picker_words.net(net)):
            inst, pin = point
            if inst == "PORT":
                sys.exit(f"hold_patch.py: output port {pin} takes the picker's version")
            moves.append({"inst": inst, "pin": pin, "from": net, "to": f"{cloned[net]}_Y"})
            final.move(inst, pin, f"{cloned[net]}_Y")
    # Fired loads that the picker's gates read through masks, and 1.1 hold
    # loads that they tie, as pin moves of in-place gates above
    ties = [{"inst": move["inst"], "pin": move["pin"], "value": int(move["to"][-1]), "from": move["from"]}
            for move in moves if move["to"].startswith(f"{PREFIX}_tie")]
    gates += clones
    final.rebuild()
    patched = final
    words_now = Incremental(patched, functions, directions)
    points_now = endpoints(patched, directions)
    target = {point: new_words.net(net) for point, net in new_points.items()}

    def wrong_points():
        return {point for point, net in points_now.items() if point in target and words_now.net(net) != target[point]}

    def change(inst, pin, net):
        old = patched.insts[inst][1][pin]
        patched.loads[old] = [load for load in patched.loads[old] if load != (inst, pin)]
        patched.insts[inst][1][pin] = net
        patched.loads[net].append((inst, pin))
        words_now.forget(inst)

    wrong = wrong_points()
    groups = Counter(re.sub(r"\[\d+\]", "[*]", f"{point[0]}/{point[1]}") for point in wrong)
    print(f"versions: {len(in_place)} gates rewired in place, {len(cloned)} cloned, "
          f"{sum(1 for move in moves if move['from'] in masked)} fired loads masked, {len(ties)} hold loads tied; "
          f"{len(wrong)} endpoints differ")
    for name, count in groups.most_common(12):
        print(f"  still differs: {name} x{count}")

    # -------------------------------------------------------------------------
    # Round-robin pointer
    # -------------------------------------------------------------------------

    pointer = sorted(point for point in new_points if point[0].startswith("u_fire_picker.priority_mask"))
    wrong_pointer = [point for point in pointer if point in wrong]
    print(f"pointer: {len(wrong_pointer)} of {len(pointer)} register inputs differ before its gate; "
          f"{len(wrong) - len(wrong_pointer)} other endpoints differ")
    # The pointer's enable is looked for only once every other endpoint
    # agrees, since its cone is the picker's.
    pointer_gate = None
    if wrong_pointer and len(wrong) == len(wrong_pointer):
        cone = set()
        stack = [(points_now[point], 0) for point in pointer]
        while stack:
            net, level = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            inst, pin = patched.drivers.get(net, ("PORT", None))
            if inst == "PORT" or LEAF_CELL.match(patched.insts[inst][0]) or level >= 5:
                continue
            master, pins = patched.insts[inst]
            for name, bit in pins.items():
                if directions[master].get(name) != "OUTPUT":
                    stack.append((bit, level + 1))
        gate = f"{PREFIX}_pointer"
        out = f"{gate}_Y"
        candidates = [net for net in cone if patched.drivers.get(net, ("PORT",))[0] != "PORT"
                      and not net.startswith(PREFIX) and net not in hold_nets]
        for net in sorted(candidates, key=lambda net: (-len(patched.loads.get(net, [])), net)):
            loads = [load for load in patched.loads[net]]
            for kind, master in POINTER_GATE.items():
                other = false_hold[0] if kind == "and" else true_hold[0]
                patched.add(gate, master, {"A": net, "B": other, "Y": out})
                patched.drivers[out] = (gate, "Y")
                patched.loads[net].append((gate, "A"))
                patched.loads[other].append((gate, "B"))
                for inst, pin in loads:
                    change(inst, pin, out)
                trial = wrong_points()
                if len(trial) < len(wrong) and not any(point in trial for point in pointer):
                    pointer_gate = {"name": gate, "master": master, "kind": "pointer", "net": net,
                                    "inputs": {"A": net, "B": other}, "outputs": {"Y": out},
                                    "loads": [list(load) for load in loads]}
                    wrong = trial
                    break
                for inst, pin in loads:
                    change(inst, pin, net)
                del patched.insts[gate]
                del patched.drivers[out]
                patched.loads[net] = [load for load in patched.loads[net] if load != (gate, "A")]
                patched.loads[other] = [load for load in patched.loads[other] if load != (gate, "B")]
            if pointer_gate:
                break
        if not pointer_gate:
            print("pointer: no single gate on the pointer's cone gives the 1.2 pointer")
    if pointer_gate:
        sites = [place[inst] for inst, pin in pointer_gate["loads"] if inst in place]
        pointer_gate["centre"] = (sum(x for x, y in sites) / len(sites), sum(y for x, y in sites) / len(sites))
        hold_net = nearest(false_hold if pointer_gate["master"] == POINTER_GATE["and"] else true_hold,
                           pointer_gate["centre"])
        pointer_gate["inputs"]["B"] = hold_net
        patched.insts[pointer_gate["name"]][1]["B"] = hold_net
        patched.rebuild()
        for inst, pin in pointer_gate["loads"]:
            moves.append({"inst": inst, "pin": pin, "from": pointer_gate["net"], "to": pointer_gate["outputs"]["Y"]})
        gates.append({key: value for key, value in pointer_gate.items() if key not in ("loads", "net")})
        kinds["pointer enable"] += 1
        print(f"pointer: enable {pointer_gate['net']} gated by {pointer_gate['master']}, "
              f"{len(pointer_gate['loads'])} loads; {len(wrong)} endpoints differ")

    # -------------------------------------------------------------------------
    # Proof against the new netlist
    # -------------------------------------------------------------------------

    patched.path = args.netlist + "#patched"
    patched_words = Simulator(patched, functions)
    patched_points = endpoints(patched, directions)
    missing = sorted(set(new_points) - set(patched_points))
    if missing:
        sys.exit(f"hold_patch.py: the patched netlist lacks endpoints {missing[:5]}")
    prover = Prover(functions)
    differ = []
    for point in sorted(new_points):
        if new_words.net(new_points[point]) != patched_words.net(patched_points[point]):
            differ.append(point)
        elif not prover.equal(prover.net(new, new_points[point]), prover.net(patched, patched_points[point])):
            differ.append(point)
    print(f"proof: {len(new_points)} endpoints compared with the new netlist, {len(differ)} differ, "
          f"{prover.queries} SAT queries")
    for point in differ[:20]:
        print(f"  differs: {point[0]}/{point[1]}")

    roots = []
    drivers = sorted("/".join(netlist.drivers[net]) for net in hold_nets)
    for net in hold_nets:
        inst, pin = netlist.drivers[net]
        master, pins = netlist.insts[inst]
        if not any(bit in hold_nets for name, bit in pins.items() if directions[master].get(name) != "OUTPUT"):
            roots.append(f"{inst}/{pin}")
    summary = {
        "hold_root_pins": roots, "hold_driver_pins": drivers, "gates": gates, "moves": moves, "ties": ties, "entries": entries,
        "hold_nets": {net: polarity for net, polarity in sorted(hold_nets.items())},
        "by_kind": dict(sorted(kinds.items())), "gate_count": len(gates),
        "endpoints": len(new_points), "differing": [f"{inst}/{pin}" for inst, pin in differ],
    }
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"patch: {len(gates)} gates ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}), "
          f"{len(moves)} load pins moved, {len(ties)} hold loads tied")
    if differ:
        sys.exit(1)


if __name__ == "__main__":
    main()
