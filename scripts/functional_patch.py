#!/usr/bin/env python3
# =============================================================================
# functional_patch.py    functional ECO patch from two synthesized netlists
# =============================================================================

"""Write the odb commands that turn a routed database into the new RTL.

The new netlist comes from the same synthesis script as the database, so a
register keeps its name in both. Every register, macro and output port input
of the new netlist is compared with the database's, by random words and then
by SAT, and each one that differs is a changed endpoint. Its new cone is
built from the nets that the database already drives with a proved equal or
complementary function, and from copies of the new netlist's gates where
none exists. The old cone's gates that then drive nothing are swept by the
layout step.
"""

import argparse
import json
import re
import sys

from collections import defaultdict

LEAF_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
BUF_CELL = re.compile(r"^BUFx")
CLASS = re.compile(r"^(.*?)x(\d+p\d+|p\d+|\d+)f?_ASAP7_75t_[A-Z]+$")


# =============================================================================
# Netlists
# =============================================================================

def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [split_bits(part)[0] for part in text[1:-1].split(",")]
    return [text.lstrip("\\").strip()]


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.insts = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for kind, rng, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if rng:
                    high, low = (int(value) for value in rng[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        cell = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in cell.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)", body):
                if expression == "":
                    continue
                bits = split_bits(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = bit
            if master not in directions:
                sys.exit(f"functional_patch.py: no LEF view of {master} ({path})")
            self.insts[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"functional_patch.py: {master} has no pin {pin} ({path})")
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.drivers.setdefault(port, ("PORT", port))


def cell_class(master):
    match = CLASS.match(master)
    return match.group(1) if match else master


# =============================================================================
# Signatures
# =============================================================================

# Each leaf (register output, macro output, input port) gets random words
# drawn from its name, at densities of ones of 1/2, 1/8 and 7/8 so that rare
# conditions are also exercised. Nets with equal words in both netlists are taken as
# equal, and the equivalence check of the patched layout proves the result.
WIDTH = 65536
MASK = (1 << (WIDTH * 3)) - 1
SCAN_PINS = {"SE", "SI"}
INVERTER = "INVx1_ASAP7_75t_L"


def read_functions(paths):
    functions = {}
    cell = pin = None
    for path in paths:
        for line in open(path):
            words = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", words)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", words)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'function\s*:\s*"([^"]*)"', words)
            if match and cell and pin and not TIE_CELL.match(cell):
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
                body = re.sub(r"[A-Za-z_]\w*", lambda found: f"v['{found.group(0)}']", text)
                functions[(cell, pin)] = (names, eval(f"lambda v: ({body}) & MASK"), parse_function(text))
    return functions


def leaf_word(name):
    import random
    generator = random.Random(name)
    draw = lambda: generator.getrandbits(WIDTH)
    half = draw()
    sparse = draw() & draw() & draw()
    dense = draw() | draw() | draw()
    return half | (sparse << WIDTH) | (dense << (2 * WIDTH))


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[~&|()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek() == "|":
            take()
            node = ("or", node, both())
        return node

    def both():
        node = unary()
        while peek() == "&":
            take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "~":
            take()
            return ("not", unary())
        if peek() == "(":
            take()
            node = either()
            if take() != ")":
                raise ValueError(text)
            return node
        return ("pin", take())

    tree = either()
    if position != len(tokens):
        raise ValueError(text)
    return tree


# =============================================================================
# Exact checks
# =============================================================================

# A word match is only a candidate. Both netlists' logic is encoded once
# into one solver, with the leaves shared by name, and each candidate pair is
# proved equal under an assumption.
class Prover:
    def __init__(self, functions):
        from pysat.solvers import Solver
        self.solver = Solver(name="cd15")
        self.functions = functions
        self.count = 1
        self.true = self.fresh()
        self.solver.add_clause([self.true])
        self.leaves = {}
        self.nets = {}
        self.queries = 0

    def fresh(self):
        self.count += 1
        return self.count

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.fresh()
        return self.leaves[key]

    def node(self, tree, pins):
        kind = tree[0]
        if kind == "pin":
            return pins[tree[1]]
        if kind == "not":
            return -self.node(tree[1], pins)
        left = self.node(tree[1], pins)
        right = self.node(tree[2], pins)
        out = self.fresh()
        if kind == "and":
            self.solver.add_clause([-out, left])
            self.solver.add_clause([-out, right])
            self.solver.add_clause([out, -left, -right])
        else:
            self.solver.add_clause([out, -left])
            self.solver.add_clause([out, -right])
            self.solver.add_clause([-out, left, right])
        return out

    def net(self, netlist, start):
        memo = self.nets.setdefault(netlist.path, {})
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            inst, pin = netlist.drivers[net]
            if inst == "PORT":
                memo[net] = self.leaf(f"port {pin}")
                stack.pop()
                continue
            master, pins = netlist.insts[inst]
            if TIE_CELL.match(master):
                memo[net] = self.true if master.startswith("TIEHI") else -self.true
                stack.pop()
                continue
            if LEAF_CELL.match(master):
                memo[net] = self.leaf(f"leaf {inst}/{pin}")
                stack.pop()
                continue
            names, _, tree = self.functions[(master, pin)]
            waiting = [pins[name] for name in names if pins[name] not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[net] = self.node(tree, {name: memo[pins[name]] for name in names})
            stack.pop()
        return memo[start]

    def equal(self, first, second):
        self.queries += 1
        if first == second:
            return True
        differ = self.fresh()
        self.solver.add_clause([-differ, first, second])
        self.solver.add_clause([-differ, -first, -second])
        return not self.solver.solve(assumptions=[differ])


class Simulator:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.words = {}
        self.leaves = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = leaf_word(key)
        return self.leaves[key]

    def net(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.words:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(net)
            if driver is None:
                sys.exit(f"functional_patch.py: {net} has no driver ({self.netlist.path})")
            inst, pin = driver
            if inst == "PORT":
                self.words[net] = self.leaf(f"port {pin}")
                stack.pop()
                continue
            master, pins = self.netlist.insts[inst]
            if TIE_CELL.match(master):
                self.words[net] = MASK if master.startswith("TIEHI") else 0
                stack.pop()
                continue
            if LEAF_CELL.match(master) or (master, pin) not in self.functions:
                if not LEAF_CELL.match(master):
                    sys.exit(f"functional_patch.py: no function for {master}/{pin}")
                self.words[net] = self.leaf(f"leaf {inst}/{pin}")
                stack.pop()
                continue
            names, function, _ = self.functions[(master, pin)]
            waiting = [pins[name] for name in names if pins[name] not in self.words]
            if waiting:
                stack.extend(waiting)
                continue
            self.words[net] = function({name: self.words[pins[name]] for name in names})
            stack.pop()
        return self.words[start]


def endpoints(netlist, directions):
    points = {}
    for name, (master, pins) in netlist.insts.items():
        if not LEAF_CELL.match(master):
            continue
        for pin, net in pins.items():
            if directions[master].get(pin) != "OUTPUT" and pin != "CLK" and pin not in SCAN_PINS:
                points[(name, pin)] = net
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            points[("PORT", port)] = port
    return points


# =============================================================================
# Patch
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--database", required=True, help="netlist written from the database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--tie", help="Python file whose word(q, ones) gives a function of registers that the "
                        "database's net of that function is tied off to")
    parser.add_argument("--prefix", default="eco_walker")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    new = Netlist(args.new, directions)
    database = Netlist(args.database, directions)
    new_words = Simulator(new, functions)
    database_words = Simulator(database, functions)

    # A tied net is taken as its constant from here on, in the words and in
    # the proofs, so the rest of the patch builds on the database without it.
    ties = {}
    if args.tie:
        import importlib.util
        spec = importlib.util.spec_from_file_location("tie", args.tie)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        tie_word = module.word(lambda name: ~database_words.leaf(f"leaf {name}/QN") & MASK, MASK)
        for net in sorted(database.drivers):
            inst = database.drivers[net][0]
            if inst == "PORT" or LEAF_CELL.match(database.insts[inst][0]) or not database.loads.get(net):
                continue
            word = database_words.net(net)
            if word == tie_word:
                ties[net] = 0
            elif word == ~tie_word & MASK:
                ties[net] = 1
        if not ties:
            sys.exit(f"functional_patch.py: no net of the database has the function of {args.tie}")
        database_words = Simulator(database, functions)
        for net, value in ties.items():
            database_words.words[net] = MASK if value else 0

    new_points = endpoints(new, directions)
    database_points = endpoints(database, directions)
    missing = sorted(set(new_points) - set(database_points))
    if missing:
        sys.exit(f"functional_patch.py: the database lacks {len(missing)} endpoints, first {missing[:5]}; "
                 "a register or macro pin that only the new netlist has needs its own step")
    prover = Prover(functions)
    database_memo = prover.nets.setdefault(database.path, {})
    for net, value in ties.items():
        database_memo[net] = prover.true if value else -prover.true
    differing = set()
    for point in sorted(new_points):
        if new_words.net(new_points[point]) != database_words.net(database_points[point]):
            differing.add(point)
        elif not prover.equal(prover.net(new, new_points[point]), prover.net(database, database_points[point])):
            differing.add(point)

    # Groups of registers that differ only in their indices, for the report
    def group(point):
        return tuple(re.sub(r"\[\d+\]", "[*]", part) for part in point)

    groups = {group(point) for point in differing}
    changed = sorted(differing)
    for point in changed:
        if point[0] == "PORT":
            sys.exit(f"functional_patch.py: output port {point[1]} changes, which this step does not patch")

    # Database nets by word. Only words with enough ones and zeros are
    # matched, because a nearly constant word says little about its function.
    def telling(word):
        ones = bin(word).count("1")
        return 64 <= ones <= WIDTH * 3 - 64

    by_word = defaultdict(list)
    for net in sorted(database.drivers):
        if database.drivers[net][0] == "PORT" and database.loads.get(net):
            loads = database.loads[net]
            if len(loads) == 1 and BUF_CELL.match(database.insts[loads[0][0]][0]):
                continue
        try:
            word = database_words.net(net)
        except SystemExit:
            continue
        if telling(word):
            by_word[word].append(net)

    # New gates, built from the endpoints back to nets the database has
    gates = []
    made = {}

    def resolve(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in made:
                stack.pop()
                continue
            word = new_words.net(net)
            target = prover.net(new, net)
            match = next((found for found in by_word.get(word, [])
                          if prover.equal(target, prover.net(database, found))), None)
            if match is not None:
                made[net] = ("database", match)
                stack.pop()
                continue
            match = next((found for found in by_word.get(~word & MASK, [])
                          if prover.equal(-target, prover.net(database, found))), None)
            if match is not None:
                gate = f"{args.prefix}_{len(gates)}"
                gates.append({"name": gate, "master": INVERTER, "source": "complement",
                              "inputs": {"A": ("database", match)}, "outputs": {"Y": f"{gate}_Y"}})
                made[net] = ("new", f"{gate}_Y")
                stack.pop()
                continue
            inst, pin = new.drivers[net]
            if inst == "PORT" or LEAF_CELL.match(new.insts[inst][0]):
                sys.exit(f"functional_patch.py: {net} of the new netlist has no net in the database")
            master, pins = new.insts[inst]
            inputs = [(name, bit) for name, bit in sorted(pins.items()) if directions[master][name] != "OUTPUT"]
            waiting = [bit for _, bit in inputs if bit not in made]
            if waiting:
                stack.extend(waiting)
                continue
            if BUF_CELL.match(master):
                made[net] = made[inputs[0][1]]
                stack.pop()
                continue
            gate = f"{args.prefix}_{len(gates)}"
            outputs = {}
            for name, bit in pins.items():
                if directions[master][name] == "OUTPUT":
                    outputs[name] = f"{gate}_{name}"
                    made[bit] = ("new", outputs[name])
            gates.append({"name": gate, "master": master, "source": inst,
                          "inputs": {name: made[bit] for name, bit in inputs}, "outputs": outputs})
            stack.pop()
        return made[start]

    rewired = []
    for point in changed:
        source = resolve(new_points[point])
        rewired.append({"inst": point[0], "pin": point[1], "net": source})

    # odb commands
    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by scripts/functional_patch.py from\n")
        tcl.write(f"#   new {args.new}\n#   database {args.database}\n")
        tcl.write("set patch_block [ord::get_db_block]\nset patch_db [ord::get_db]\n")
        tcl.write("proc patch_net {name} {\n  set net [[ord::get_db_block] findNet $name]\n"
                  "  if {$net eq \"NULL\"} {\n    error \"patch: no net $name\"\n  }\n  return $net\n}\n")
        tcl.write("proc patch_iterm {inst pin} {\n  set found [[ord::get_db_block] findInst $inst]\n"
                  "  if {$found eq \"NULL\"} {\n    error \"patch: no instance $inst\"\n  }\n"
                  "  set iterm [$found findITerm $pin]\n  if {$iterm eq \"NULL\"} {\n"
                  "    error \"patch: no pin $inst/$pin\"\n  }\n  return $iterm\n}\n")
        tcl.write("set patch_new_insts {}\nset patch_old_nets {}\nset patch_touched_nets {}\n")
        for value, cell in ((0, "TIELOx1_ASAP7_75t_L"), (1, "TIEHIx1_ASAP7_75t_L")):
            nets = [net for net, tied in sorted(ties.items()) if tied == value]
            if not nets:
                continue
            name = f"{args.prefix}_tie{value}"
            tcl.write(f"set inst [odb::dbInst_create $patch_block [$patch_db findMaster {cell}] {name}]\n")
            tcl.write("lappend patch_new_insts $inst\n")
            tcl.write(f"set tie [odb::dbNet_create $patch_block {name}_net]\n$tie setSigType SIGNAL\n")
            tcl.write(f"[$inst findITerm {'L' if value == 0 else 'H'}] connect $tie\nlappend patch_touched_nets $tie\n")
            for net in nets:
                tcl.write(f"set old [patch_net {{{net}}}]\nlappend patch_old_nets $old\n")
                tcl.write("foreach iterm [$old getITerms] {\n  if {[$iterm isInputSignal]} {\n"
                          "    $iterm disconnect\n    $iterm connect $tie\n  }\n}\n")
        for gate in gates:
            tcl.write(f"set master [$patch_db findMaster {gate['master']}]\n")
            tcl.write(f"set inst [odb::dbInst_create $patch_block $master {gate['name']}]\n")
            tcl.write("lappend patch_new_insts $inst\n")
            for pin, net in gate["outputs"].items():
                tcl.write(f"set net [odb::dbNet_create $patch_block {net}]\n$net setSigType SIGNAL\n")
                tcl.write(f"[$inst findITerm {pin}] connect $net\nlappend patch_touched_nets $net\n")
        for gate in gates:
            for pin, (kind, net) in gate["inputs"].items():
                tcl.write(f"set net [patch_net {{{net}}}]\n")
                tcl.write(f"[[$patch_block findInst {gate['name']}] findITerm {pin}] connect $net\n")
                tcl.write("lappend patch_touched_nets $net\n")
        for wire in rewired:
            kind, net = wire["net"]
            tcl.write(f"set iterm [patch_iterm {{{wire['inst']}}} {{{wire['pin']}}}]\n")
            tcl.write("set old [$iterm getNet]\nif {$old ne \"NULL\"} {\n  lappend patch_old_nets $old\n"
                      "  lappend patch_touched_nets $old\n  $iterm disconnect\n}\n")
            tcl.write(f"set net [patch_net {{{net}}}]\n$iterm connect $net\nlappend patch_touched_nets $net\n")
        tcl.write(f"puts \"patch: {len(gates)} cells added, {len(rewired)} endpoint pins rewired\"\n")

    classes = defaultdict(int)
    for gate in gates:
        classes[cell_class(gate["master"])] += 1
    summary = {
        "new_cells": len(new.insts), "database_cells": len(database.insts),
        "tied_nets": {net: value for net, value in sorted(ties.items())},
        "differing_endpoints": len(differing), "changed_endpoints": len(changed), "cells_added": len(gates),
        "groups": sorted("/".join(key) for key in groups), "proofs": prover.queries,
        "endpoint_pins_reused_nets": sum(1 for wire in rewired if wire["net"][0] == "database"),
        "changed": [f"{inst}/{pin}" for inst, pin in changed],
        "added_by_class": dict(sorted(classes.items())),
    }
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"functional_patch: {len(changed)} endpoint pins changed, {len(gates)} cells to add "
          f"(new netlist {len(new.insts)} cells, database {len(database.insts)})")


if __name__ == "__main__":
    main()
