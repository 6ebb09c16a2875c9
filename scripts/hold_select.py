#!/usr/bin/env python3
# =============================================================================
# hold_select.py    put-field hold patch as a late select on the hold
# =============================================================================

"""Derive the release 1.3 patch on a spare level's netlist as a select on
the put-field hold, and prove it against the resynthesized 1.2 RTL.

The 1.2 RTL differs from the 1.1 RTL only in the cycles of a forced
put-field write, where the 1.1 hold (put_write_valid & forced) is true:
there 1.1 picks nothing and 1.2 picks among the entries of the other
put-field SRAMs. Every endpoint of the 1.2 netlist is therefore

    hold ? (1.2 function with the hold true) : (1.1 function)

The second term is the database's own net at that endpoint. The first is
the held netlist (the 1.2 RTL with the hold's condition taken as true),
built from nets that the database already drives with a proved equal or
complementary function, and from copies of the held netlist's gates where
none exists. Each changed endpoint then takes an and-or select whose
select input is the 1.1 hold's first net, found by its function
(eco/put/hold.py). The 1.1 hold's own loads are tied to the value that
they have while the hold is false, which changes nothing then and takes
the hold's late arrival off the 1.1 picker's paths. No cell of the
database is removed or rewired other than at those loads and at the
changed endpoints' pins, and the hold joins only the selects, after the
fire picker, so it no longer has to reach the front of the picker.

Before any gate is written, the script proves for each changed endpoint
that the database equals the 1.2 netlist when the hold is false, and that
the held netlist equals it when the hold is true. At the end every
register, macro and output endpoint of the patched netlist is compared
with the 1.2 netlist by random words and proved by SAT; any difference
stops the script.
"""

import argparse
import importlib.util
import json
import re
import sys

from collections import Counter, defaultdict

sys.path.insert(0, "scripts")
from functional_patch import (BUF_CELL, INVERTER, LEAF_CELL, MASK, TIE_CELL, WIDTH, Netlist,  # noqa: E402
                              Prover, Simulator, cell_class, endpoints, read_directions, read_functions)

SELECT = "AO22x1_ASAP7_75t_SL"
SELECT_INVERTER = "INVx2_ASAP7_75t_SL"
SELECT_BUFFER = "BUFx2_ASAP7_75t_SL"


def fail(message):
    sys.exit(f"hold_select.py: {message}")


def telling(word):
    ones = bin(word).count("1")
    return 64 <= ones <= WIDTH * 3 - 64


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True, help="netlist written from the spare level")
    parser.add_argument("--new", required=True, help="netlist of the resynthesized 1.2 RTL")
    parser.add_argument("--held", required=True, help="netlist of the 1.2 RTL with the hold taken as true")
    parser.add_argument("--hold", required=True, help="Python file whose word(q, ones) gives the 1.1 hold")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco_put")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    database = Netlist(args.database, directions)
    new = Netlist(args.new, directions)
    held = Netlist(args.held, directions)
    database_words = Simulator(database, functions)
    new_words = Simulator(new, functions)
    held_words = Simulator(held, functions)

    # -------------------------------------------------------------------------
    # The 1.1 hold's first net
    # -------------------------------------------------------------------------

    spec = importlib.util.spec_from_file_location("hold", args.hold)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    hold = module.word(lambda name: ~database_words.leaf(f"leaf {name}/QN") & MASK, MASK)
    if not telling(hold):
        fail("the hold's word is nearly constant, so it cannot be matched")

    tree = {}
    for net in sorted(database.drivers):
        inst = database.drivers[net][0]
        if inst == "PORT" or LEAF_CELL.match(database.insts[inst][0]) or not database.loads.get(net):
            continue
        word = database_words.net(net)
        if word == hold:
            tree[net] = True
        elif word == ~hold & MASK:
            tree[net] = False
    roots = []
    for net in tree:
        master, pins = database.insts[database.drivers[net][0]]
        inputs = [bit for pin, bit in pins.items() if directions[master][pin] != "OUTPUT"]
        if not any(bit in tree for bit in inputs):
            roots.append(net)
    if len(roots) != 1:
        fail(f"the hold's nets have {len(roots)} first nets, not one: {sorted(roots)[:5]}")
    root = roots[0]
    polarity = tree[root]
    print(f"hold: first net {root} ({'true' if polarity else 'complement'}), {len(tree)} nets in its tree")

    # -------------------------------------------------------------------------
    # The hold's loads, tied to their value with the hold false
    # -------------------------------------------------------------------------

    # Every load of the hold's tree other than the tree's own buffers takes a
    # tie cell of the value that its net has while the hold is false. That
    # changes nothing then, and takes the hold's late arrival off the 1.1
    # picker's paths; where the hold is true, the selects give the held
    # branch instead. The tree's buffers stay where they are.
    def outputs_of(netlist, inst):
        master, pins = netlist.insts[inst]
        return [net for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT"]

    ties = []
    tied = Netlist.__new__(Netlist)
    tied.path = database.path + "#tied"
    tied.inputs = database.inputs
    tied.outputs = database.outputs
    tied.insts = dict(database.insts)
    tied.drivers = dict(database.drivers)
    tied.loads = defaultdict(list, {net: list(loads) for net, loads in database.loads.items()})
    for net in sorted(tree):
        value = 0 if tree[net] else 1
        for inst, pin in sorted(database.loads[net]):
            outputs = outputs_of(database, inst)
            if outputs and outputs[0] in tree:
                continue
            name = f"{args.prefix}_tie{len(ties)}"
            master = "TIELOx1_ASAP7_75t_L" if value == 0 else "TIEHIx1_ASAP7_75t_L"
            output = "L" if value == 0 else "H"
            tie_net = f"{name}_net"
            ties.append({"name": name, "master": master, "pin": output, "net": tie_net, "load": (inst, pin),
                         "old": net})
            tied.insts[name] = (master, {output: tie_net})
            tied.drivers[tie_net] = (name, output)
            tied.loads[tie_net] = [(inst, pin)]
            tied.loads[net] = [load for load in tied.loads[net] if load != (inst, pin)]
            load_master, load_pins = tied.insts[inst]
            load_pins = dict(load_pins)
            load_pins[pin] = tie_net
            tied.insts[inst] = (load_master, load_pins)
    if not ties:
        fail("the hold's tree has no load to tie")
    print(f"ties: {len(ties)} loads of the hold's tree tied to the value with the hold false")
    database = tied
    database_words = Simulator(database, functions)

    # -------------------------------------------------------------------------
    # Changed endpoints and the two cofactors
    # -------------------------------------------------------------------------

    new_points = endpoints(new, directions)
    database_points = endpoints(database, directions)
    held_points = endpoints(held, directions)
    for name, points in (("database", database_points), ("held netlist", held_points)):
        missing = sorted(set(new_points) - set(points))
        if missing:
            fail(f"the {name} lacks {len(missing)} endpoints of the new netlist, first {missing[:5]}")

    prover = Prover(functions)
    hold_literal = prover.net(database, root)
    if not polarity:
        hold_literal = -hold_literal

    def equal_when(first, second, condition):
        prover.queries += 1
        if first == second:
            return True
        differ = prover.fresh()
        prover.solver.add_clause([-differ, first, second])
        prover.solver.add_clause([-differ, -first, -second])
        return not prover.solver.solve(assumptions=[differ, condition])

    changed = []
    for point in sorted(new_points):
        new_net = new_points[point]
        database_net = database_points[point]
        if new_words.net(new_net) == database_words.net(database_net) and \
                prover.equal(prover.net(new, new_net), prover.net(database, database_net)):
            continue
        changed.append(point)
    for point in changed:
        if point[0] == "PORT":
            fail(f"output port {point[1]} changes, which this step does not patch")
        target = prover.net(new, new_points[point])
        if not equal_when(target, prover.net(database, database_points[point]), -hold_literal):
            fail(f"{point[0]}/{point[1]} differs from the 1.2 netlist while the hold is false")
        if not equal_when(target, prover.net(held, held_points[point]), hold_literal):
            fail(f"{point[0]}/{point[1]} of the held netlist differs from the 1.2 netlist while the hold is true")
    print(f"endpoints: {len(new_points)} compared, {len(changed)} changed, each proved equal to the database "
          "with the hold false and to the held netlist with the hold true")

    # -------------------------------------------------------------------------
    # Held branch, built on the database's nets
    # -------------------------------------------------------------------------

    # Logic depth of each database net, so that of several nets with the
    # function sought the shallowest is reused.
    depth = {}

    def depth_of(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in depth:
                stack.pop()
                continue
            inst, pin = database.drivers[net]
            if inst == "PORT" or LEAF_CELL.match(database.insts[inst][0]) or TIE_CELL.match(database.insts[inst][0]):
                depth[net] = 0
                stack.pop()
                continue
            master, pins = database.insts[inst]
            inputs = [bit for name, bit in pins.items() if directions[master][name] != "OUTPUT"]
            waiting = [bit for bit in inputs if bit not in depth]
            if waiting:
                stack.extend(waiting)
                continue
            depth[net] = 1 + max((depth[bit] for bit in inputs), default=0)
            stack.pop()
        return depth[start]

    by_word = defaultdict(list)
    for net in sorted(database.drivers):
        if net in tree:
            continue
        if database.drivers[net][0] == "PORT" and database.loads.get(net):
            loads = database.loads[net]
            if len(loads) == 1 and BUF_CELL.match(database.insts[loads[0][0]][0]):
                continue
        word = database_words.net(net)
        if telling(word):
            by_word[word].append(net)
    for word in by_word:
        by_word[word].sort(key=lambda net: (depth_of(net), net))

    gates = []
    made = {}

    def add_gate(master, source, inputs, output_pins):
        gate = f"{args.prefix}_{len(gates)}"
        outputs = {pin: f"{gate}_{pin}" for pin in output_pins}
        gates.append({"name": gate, "master": master, "source": source, "inputs": inputs, "outputs": outputs})
        return gate, outputs

    def resolve(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in made:
                stack.pop()
                continue
            word = held_words.net(net)
            target = prover.net(held, net)
            match = next((found for found in by_word.get(word, [])
                          if prover.equal(target, prover.net(database, found))), None)
            if match is not None:
                made[net] = ("database", match)
                stack.pop()
                continue
            match = next((found for found in by_word.get(~word & MASK, [])
                          if prover.equal(-target, prover.net(database, found))), None)
            if match is not None:
                gate, outputs = add_gate(INVERTER, "complement", {"A": ("database", match)}, ["Y"])
                made[net] = ("new", outputs["Y"])
                stack.pop()
                continue
            inst, pin = held.drivers[net]
            if inst == "PORT" or LEAF_CELL.match(held.insts[inst][0]):
                fail(f"{net} of the held netlist has no net in the database")
            master, pins = held.insts[inst]
            inputs = [(name, bit) for name, bit in sorted(pins.items()) if directions[master][name] != "OUTPUT"]
            waiting = [bit for _, bit in inputs if bit not in made]
            if waiting:
                stack.extend(waiting)
                continue
            if BUF_CELL.match(master):
                made[net] = made[inputs[0][1]]
                stack.pop()
                continue
            output_pins = [name for name in pins if directions[master][name] == "OUTPUT"]
            gate, outputs = add_gate(master, inst, {name: made[bit] for name, bit in inputs}, output_pins)
            for name in output_pins:
                made[pins[name]] = ("new", outputs[name])
            stack.pop()
        return made[start]

    branch = {point: resolve(held_points[point]) for point in changed}
    branch_gates = len(gates)

    # -------------------------------------------------------------------------
    # Selects
    # -------------------------------------------------------------------------

    # The hold's first net drives one buffer and one inverter for the selects;
    # layout buffers them further.
    hold_source = ("database", root)
    select_true = add_gate(SELECT_BUFFER if polarity else SELECT_INVERTER, "hold", {"A": hold_source}, ["Y"])[1]["Y"]
    select_false = add_gate(SELECT_INVERTER if polarity else SELECT_BUFFER, "hold", {"A": hold_source}, ["Y"])[1]["Y"]

    selects = {}
    rewired = []
    for point in changed:
        old = database_points[point]
        key = (old, branch[point])
        if key not in selects:
            gate, outputs = add_gate(SELECT, "select", {"A1": ("new", select_true), "A2": branch[point],
                                                        "B1": ("new", select_false), "B2": ("database", old)},
                                     ["Y"])
            selects[key] = outputs["Y"]
        rewired.append({"inst": point[0], "pin": point[1], "old": old, "net": ("new", selects[key])})
    print(f"patch: {branch_gates} cells of the held branch, {len(selects)} selects, 2 hold drivers; "
          f"{sum(1 for value in branch.values() if value[0] == 'database')} endpoints take a database net "
          "as their held branch")

    # -------------------------------------------------------------------------
    # Proof of the patched netlist
    # -------------------------------------------------------------------------

    patched = Netlist.__new__(Netlist)
    patched.path = database.path + "#select"
    patched.inputs = database.inputs
    patched.outputs = database.outputs
    patched.insts = dict(database.insts)
    patched.drivers = dict(database.drivers)
    patched.loads = database.loads
    for gate in gates:
        pins = {name: net for name, (kind, net) in gate["inputs"].items()}
        pins.update(gate["outputs"])
        patched.insts[gate["name"]] = (gate["master"], pins)
        for name, net in gate["outputs"].items():
            patched.drivers[net] = (gate["name"], name)
    for wire in rewired:
        master, pins = patched.insts[wire["inst"]]
        pins = dict(pins)
        pins[wire["pin"]] = wire["net"][1]
        patched.insts[wire["inst"]] = (master, pins)
    patched_words = Simulator(patched, functions)
    patched_points = endpoints(patched, directions)
    differ = []
    for point in sorted(new_points):
        first = new_points[point]
        second = patched_points[point]
        if new_words.net(first) != patched_words.net(second) or \
                not prover.equal(prover.net(new, first), prover.net(patched, second)):
            differ.append(point)
    print(f"proof: {len(new_points)} endpoints of the patched netlist compared with the 1.2 netlist, "
          f"{len(differ)} differ, {prover.queries} SAT queries")
    if differ:
        for point in differ[:20]:
            print(f"  differs: {point[0]}/{point[1]}")
        fail("the patched netlist is not the 1.2 function")

    # -------------------------------------------------------------------------
    # odb commands
    # -------------------------------------------------------------------------

    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by scripts/hold_select.py from\n")
        tcl.write(f"#   database {args.database}\n#   new {args.new}\n#   held {args.held}\n")
        tcl.write("set patch_block [ord::get_db_block]\nset patch_db [ord::get_db]\n")
        tcl.write("proc patch_net {name} {\n  set net [[ord::get_db_block] findNet $name]\n"
                  "  if {$net eq \"NULL\"} {\n    error \"patch: no net $name\"\n  }\n  return $net\n}\n")
        tcl.write("proc patch_iterm {inst pin} {\n  set found [[ord::get_db_block] findInst $inst]\n"
                  "  if {$found eq \"NULL\"} {\n    error \"patch: no instance $inst\"\n  }\n"
                  "  set iterm [$found findITerm $pin]\n  if {$iterm eq \"NULL\"} {\n"
                  "    error \"patch: no pin $inst/$pin\"\n  }\n  return $iterm\n}\n")
        tcl.write("set patch_new_insts {}\nset patch_touched_nets {}\nset patch_select_insts {}\n")
        for tie in ties:
            inst, pin = tie["load"]
            tcl.write(f"set inst [odb::dbInst_create $patch_block [$patch_db findMaster {tie['master']}] "
                      f"{tie['name']}]\n")
            tcl.write("lappend patch_new_insts $inst\n")
            tcl.write(f"set net [odb::dbNet_create $patch_block {tie['net']}]\n$net setSigType SIGNAL\n")
            tcl.write(f"[$inst findITerm {tie['pin']}] connect $net\nlappend patch_touched_nets $net\n")
            tcl.write(f"set iterm [patch_iterm {{{inst}}} {{{pin}}}]\n")
            tcl.write(f"if {{[$iterm getNet] ne [patch_net {{{tie['old']}}}]}} {{\n"
                      f"  error \"patch: {inst}/{pin} is not on {tie['old']}\"\n}}\n")
            tcl.write("lappend patch_touched_nets [$iterm getNet]\n$iterm disconnect\n$iterm connect $net\n")
        for gate in gates:
            tcl.write(f"set inst [odb::dbInst_create $patch_block [$patch_db findMaster {gate['master']}] "
                      f"{gate['name']}]\n")
            tcl.write("if {$inst eq \"NULL\"} {\n  error \"patch: could not create " + gate["name"] + "\"\n}\n")
            tcl.write("lappend patch_new_insts $inst\n")
            if gate["source"] in ("select", "hold"):
                tcl.write("lappend patch_select_insts $inst\n")
            for pin, net in gate["outputs"].items():
                tcl.write(f"set net [odb::dbNet_create $patch_block {net}]\n$net setSigType SIGNAL\n")
                tcl.write(f"[$inst findITerm {pin}] connect $net\nlappend patch_touched_nets $net\n")
        for gate in gates:
            for pin, (kind, net) in gate["inputs"].items():
                tcl.write(f"set net [patch_net {{{net}}}]\n")
                tcl.write(f"[[$patch_block findInst {gate['name']}] findITerm {pin}] connect $net\n")
                tcl.write("lappend patch_touched_nets $net\n")
        for wire in rewired:
            tcl.write(f"set iterm [patch_iterm {{{wire['inst']}}} {{{wire['pin']}}}]\n")
            tcl.write(f"if {{[$iterm getNet] ne [patch_net {{{wire['old']}}}]}} {{\n"
                      f"  error \"patch: {wire['inst']}/{wire['pin']} is not on {wire['old']}\"\n}}\n")
            tcl.write("lappend patch_touched_nets [$iterm getNet]\n$iterm disconnect\n")
            tcl.write(f"set net [patch_net {{{wire['net'][1]}}}]\n$iterm connect $net\n"
                      "lappend patch_touched_nets $net\n")
        tcl.write(f"puts \"patch: {len(gates) + len(ties)} cells added ({len(ties)} ties), "
                  f"{len(rewired)} endpoint pins rewired\"\n")

    classes = Counter(cell_class(gate["master"]) for gate in gates)
    classes.update(cell_class(tie["master"]) for tie in ties)
    groups = Counter(re.sub(r"\[\d+\]", "[*]", f"{inst}/{pin}") for inst, pin in changed)
    summary = {
        "hold_first_net": root, "hold_polarity": polarity, "hold_tree_nets": len(tree),
        "endpoints": len(new_points), "changed_endpoints": len(changed),
        "changed_groups": dict(sorted(groups.items())),
        "ties": len(ties), "tied_loads": [f"{tie['load'][0]}/{tie['load'][1]}" for tie in ties],
        "branch_cells": branch_gates, "selects": len(selects), "cells_added": len(gates) + len(ties),
        "endpoints_with_database_branch": sum(1 for value in branch.values() if value[0] == "database"),
        "added_by_class": dict(sorted(classes.items())), "proofs": prover.queries,
        "changed": [f"{inst}/{pin}" for inst, pin in changed],
    }
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=1)


if __name__ == "__main__":
    main()
