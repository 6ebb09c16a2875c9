#!/usr/bin/env python3
# =============================================================================
# hold_cut.py    put-field hold patch as selects at inner nets
# =============================================================================

"""Derive the release 1.3 patch on a spare level's netlist as selects on
the put-field hold at inner nets of the fire picker, and prove it against
the resynthesized 1.2 RTL.

As in hold_select.py, the 1.1 hold's loads are tied to their value with
the hold false, and the 1.2 function is the 1.1 function wherever the hold
is false. Instead of selecting at the changed endpoints, this step looks
for database nets d that equal some net n of the 1.2 netlist while the hold
is false but not while it is true (by random words), starting from the
ones nearest the registers, and adds such nets, those nearest the
registers of the cones of endpoints that are still wrong, until every
endpoint's word is right. Each chosen net then takes a select,
hold ? n' : d, where n' is the held netlist's net equal to n with the hold
true, built from database nets and copies of held gates; a net with no such
counterpart takes a copy of n's own cone instead. Every load of d moves to
the select. Every register, macro and output endpoint of the patched
netlist is then compared with the 1.2 netlist by random words and proved by
SAT; any difference stops the script.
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
    sys.exit(f"hold_cut.py: {message}")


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


    hold_word = hold
    off = ~hold_word & MASK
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

    new_points = endpoints(new, directions)
    database_points = endpoints(database, directions)

    def fanin(netlist, net):
        inst, pin = netlist.drivers[net]
        if inst == "PORT":
            return []
        master, pins = netlist.insts[inst]
        if LEAF_CELL.match(master) or TIE_CELL.match(master):
            return []
        return [bit for name, bit in pins.items() if directions[master][name] != "OUTPUT"]

    # -------------------------------------------------------------------------
    # Candidate nets
    # -------------------------------------------------------------------------

    new_words_all = {net: new_words.net(net) for net in sorted(new.drivers)}
    held_words_all = {net: held_words.net(net) for net in sorted(held.drivers)}
    new_by_off = defaultdict(list)
    for net, word in new_words_all.items():
        new_by_off[word & off].append(net)
    held_by_on = defaultdict(list)
    for net, word in held_words_all.items():
        held_by_on[word & hold_word].append(net)

    candidates = {}
    alternatives = {}
    off_ones = bin(off).count("1")
    for net in sorted(database.drivers):
        if net in tree or database.drivers[net][0] == "PORT":
            continue
        word = database_words.net(net)
        ones = bin(word & off).count("1")
        if ones < 64 or ones > off_ones - 64:
            continue
        choices = [found for found in new_by_off.get(word & off, [])
                   if new_words_all[found] & hold_word != word & hold_word]
        if not choices:
            continue
        # A counterpart in the held netlist is preferred.
        choices.sort(key=lambda found: (not held_by_on.get(new_words_all[found] & hold_word), found))
        candidates[net] = choices[0]
        alternatives[net] = choices
    print(f"candidates: {len(candidates)} database nets equal a 1.2 net with the hold false but not true")

    def cone_candidates(start, stop):
        found = set()
        stack = [start]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in stop:
                continue
            if net in candidates:
                found.add(net)
            stack.extend(fanin(database, net))
        return found

    def lowest(found, stop):
        result = []
        for net in sorted(found):
            below = set()
            for bit in fanin(database, net):
                below |= cone_candidates(bit, stop)
            if not below & found:
                result.append(net)
        return result

    def wrong_endpoints(cut):
        words = Simulator(database, functions)
        for net, counterpart in cut.items():
            words.words[net] = new_words_all[counterpart]
        return [point for point in sorted(new_points)
                if new_words_all[new_points[point]] != words.net(database_points[point])]

    # The cut grows from the candidates nearest the registers, by the lowest
    # candidates in the cones of the endpoints still wrong.
    everything = set(candidates)
    cut = {}
    start = set()
    for point in sorted(new_points):
        start |= cone_candidates(database_points[point], set())
    for net in lowest(start, set()):
        cut[net] = candidates[net]
    for step in range(40):
        wrong = wrong_endpoints(cut)
        print(f"cut: step {step}, {len(cut)} nets, {len(wrong)} endpoints wrong by words")
        if not wrong:
            break
        added = set()
        for point in wrong:
            added |= set(lowest(cone_candidates(database_points[point], set(cut)), set(cut)))
        if not added:
            fail(f"no candidate left in the cones of {len(wrong)} wrong endpoints, first {wrong[:3]}")
        for net in added:
            cut[net] = candidates[net]
    else:
        fail("the cut did not close in 40 steps")

    # Chosen nets behind a buffer or inverter whose input is a candidate too
    # move to that input, all at once, if the endpoints stay right.
    for rounds in range(8):
        trial = {}
        for net in sorted(cut):
            inputs = fanin(database, net)
            master = database.insts[database.drivers[net][0]][0]
            if len(inputs) == 1 and re.match(r"^(BUF|INV)", master) and inputs[0] in candidates:
                trial[inputs[0]] = candidates[inputs[0]]
            else:
                trial[net] = cut[net]
        if trial == cut or wrong_endpoints(trial):
            break
        cut = trial
    print(f"cut: {len(cut)} nets after moving back over buffers")

    # Each chosen net must equal its counterpart with the hold false, by SAT;
    # another counterpart is tried, and a net with none leaves the cut.
    dropped = 0
    for net in sorted(cut):
        proved = next((found for found in [cut[net]] + alternatives.get(net, [])
                       if equal_when(prover.net(database, net), prover.net(new, found), -hold_literal)), None)
        if proved is None:
            del cut[net]
            dropped += 1
        else:
            cut[net] = proved
    print(f"cut: {len(cut)} nets proved equal to their counterparts with the hold false, {dropped} dropped")

    # -------------------------------------------------------------------------
    # Branches
    # -------------------------------------------------------------------------

    depth = {}

    def depth_of(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in depth:
                stack.pop()
                continue
            inputs = fanin(database, net)
            waiting = [bit for bit in inputs if bit not in depth]
            if waiting:
                stack.extend(waiting)
                continue
            depth[net] = 1 + max((depth[bit] for bit in inputs), default=-1)
            stack.pop()
        return depth[start]

    by_word = defaultdict(list)
    for net in sorted(database.drivers):
        if net in tree or net in cut:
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

    # Database nets downstream of a chosen net change, so none is reused.
    downstream = set()
    loads_of = defaultdict(list)
    for inst, (master, pins) in database.insts.items():
        if LEAF_CELL.match(master):
            continue
        outs = [bit for name, bit in pins.items() if directions[master][name] == "OUTPUT"]
        for name, bit in pins.items():
            if directions[master][name] != "OUTPUT":
                loads_of[bit].extend(outs)
    stack = list(cut)
    while stack:
        net = stack.pop()
        for out in loads_of.get(net, []):
            if out not in downstream:
                downstream.add(out)
                stack.append(out)

    def resolve(netlist, words, start):
        key = netlist.path
        stack = [start]
        while stack:
            net = stack[-1]
            if (key, net) in made:
                stack.pop()
                continue
            word = words.net(net)
            target = prover.net(netlist, net)
            match = next((found for found in by_word.get(word, []) if found not in downstream
                          and prover.equal(target, prover.net(database, found))), None)
            if match is not None:
                made[(key, net)] = ("database", match)
                stack.pop()
                continue
            match = next((found for found in by_word.get(~word & MASK, []) if found not in downstream
                          and prover.equal(-target, prover.net(database, found))), None)
            if match is not None:
                gate, outputs = add_gate(INVERTER, "complement", {"A": ("database", match)}, ["Y"])
                made[(key, net)] = ("new", outputs["Y"])
                stack.pop()
                continue
            inst, pin = netlist.drivers[net]
            if inst == "PORT" or LEAF_CELL.match(netlist.insts[inst][0]):
                fail(f"{net} of {netlist.path} has no net in the database")
            master, pins = netlist.insts[inst]
            inputs = [(name, bit) for name, bit in sorted(pins.items()) if directions[master][name] != "OUTPUT"]
            waiting = [bit for _, bit in inputs if (key, bit) not in made]
            if waiting:
                stack.extend(waiting)
                continue
            if BUF_CELL.match(master):
                made[(key, net)] = made[(key, inputs[0][1])]
                stack.pop()
                continue
            output_pins = [name for name in pins if directions[master][name] == "OUTPUT"]
            gate, outputs = add_gate(master, inst, {name: made[(key, bit)] for name, bit in inputs}, output_pins)
            for name in output_pins:
                made[(key, pins[name])] = ("new", outputs[name])
            stack.pop()
        return made[(key, start)]

    hold_source = ("database", root)
    select_true = add_gate(SELECT_BUFFER if polarity else SELECT_INVERTER, "hold", {"A": hold_source}, ["Y"])[1]["Y"]
    select_false = add_gate(SELECT_INVERTER if polarity else SELECT_BUFFER, "hold", {"A": hold_source}, ["Y"])[1]["Y"]

    replaced = {}
    kinds = Counter()
    for net in sorted(cut):
        counterpart = cut[net]
        target = prover.net(new, counterpart)
        branch = None
        for found in held_by_on.get(new_words_all[counterpart] & hold_word, []):
            prover.queries += 1
            differ = prover.fresh()
            other = prover.net(held, found)
            prover.solver.add_clause([-differ, target, other])
            prover.solver.add_clause([-differ, -target, -other])
            if not prover.solver.solve(assumptions=[differ, hold_literal]):
                branch = resolve(held, held_words, found)
                break
        if branch is not None:
            gate, outputs = add_gate(SELECT, "select", {"A1": ("new", select_true), "A2": branch,
                                                        "B1": ("new", select_false), "B2": ("database", net)},
                                     ["Y"])
            replaced[net] = outputs["Y"]
            kinds["select"] += 1
        else:
            replaced[net] = resolve(new, new_words, counterpart)[1]
            kinds["copy"] += 1
    print(f"patch: {len(cut)} nets replaced ({kinds['select']} by selects, {kinds['copy']} by copies of the "
          f"1.2 cone), {len(gates)} cells")

    # Every original load of a chosen net moves to its replacement.
    moves = []
    for net in sorted(cut):
        for inst, pin in database.loads.get(net, []):
            moves.append((inst, pin, net, replaced[net]))

    # -------------------------------------------------------------------------
    # Proof of the patched netlist
    # -------------------------------------------------------------------------

    patched = Netlist.__new__(Netlist)
    patched.path = database.path + "#cut"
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
    for inst, pin, old, net in moves:
        master, pins = patched.insts[inst]
        pins = dict(pins)
        pins[pin] = net
        patched.insts[inst] = (master, pins)
    patched_words = Simulator(patched, functions)
    patched_points = endpoints(patched, directions)
    wrong_nets = []
    for net in sorted(cut):
        have = patched_words.net(replaced[net])
        want = new_words_all[cut[net]]
        if have != want:
            part = ("off" if (have ^ want) & off else "") + ("on" if (have ^ want) & hold_word else "")
            wrong_nets.append(f"{net}->{replaced[net]} ({part})")
    print(f"check: {len(wrong_nets)} replaced nets differ by words from their 1.2 counterparts")
    for line in wrong_nets[:20]:
        print(f"  replaced net differs: {line}")
    differ = []
    for point in sorted(new_points):
        first = new_points[point]
        second = patched_points[point]
        if new_words_all[first] != patched_words.net(second) or \
                not prover.equal(prover.net(new, first), prover.net(patched, second)):
            differ.append(point)
    print(f"proof: {len(new_points)} endpoints of the patched netlist compared with the 1.2 netlist, "
          f"{len(differ)} differ, {prover.queries} SAT queries")

    # An endpoint that still differs takes a select of its own, as in
    # hold_select.py: the held netlist's endpoint with the hold true, the
    # patched netlist's with the hold false, each proved first.
    held_points = endpoints(held, directions)
    rewired = []
    for point in differ:
        if point[0] == "PORT":
            fail(f"output port {point[1]} differs, which this step does not patch")
        target = prover.net(new, new_points[point])
        if not equal_when(target, prover.net(patched, patched_points[point]), -hold_literal):
            fail(f"{point[0]}/{point[1]} of the patched netlist differs with the hold false")
        if not equal_when(target, prover.net(held, held_points[point]), hold_literal):
            fail(f"{point[0]}/{point[1]} of the held netlist differs with the hold true")
        branch = resolve(held, held_words, held_points[point])
        old_net = patched_points[point]
        gate, outputs = add_gate(SELECT, "select", {"A1": ("new", select_true), "A2": branch,
                                                    "B1": ("new", select_false), "B2": ("database", old_net)},
                                 ["Y"])
        rewired.append((point[0], point[1], old_net, outputs["Y"]))
    if rewired:
        for gate in gates:
            if gate["name"] in patched.insts:
                continue
            pins = {name: net for name, (kind, net) in gate["inputs"].items()}
            pins.update(gate["outputs"])
            patched.insts[gate["name"]] = (gate["master"], pins)
            for name, net in gate["outputs"].items():
                patched.drivers[net] = (gate["name"], name)
        for inst, pin, old_net, net in rewired:
            master, pins = patched.insts[inst]
            pins = dict(pins)
            pins[pin] = net
            patched.insts[inst] = (master, pins)
        patched.path = database.path + "#cut-endpoints"
        patched_words = Simulator(patched, functions)
        patched_points = endpoints(patched, directions)
        differ = []
        for point in sorted(new_points):
            first = new_points[point]
            second = patched_points[point]
            if new_words_all[first] != patched_words.net(second) or \
                    not prover.equal(prover.net(new, first), prover.net(patched, second)):
                differ.append(point)
        print(f"proof: {len(rewired)} endpoints took selects of their own; {len(new_points)} endpoints compared "
              f"again, {len(differ)} differ, {prover.queries} SAT queries")
    if differ:
        for point in differ[:20]:
            print(f"  differs: {point[0]}/{point[1]}")
        fail("the patched netlist is not the 1.2 function")

    # -------------------------------------------------------------------------
    # odb commands
    # -------------------------------------------------------------------------

    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by scripts/hold_cut.py from\n")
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
        for inst, pin, old, net in moves:
            tcl.write(f"set iterm [patch_iterm {{{inst}}} {{{pin}}}]\n")
            tcl.write(f"if {{[$iterm getNet] ne [patch_net {{{old}}}]}} {{\n"
                      f"  error \"patch: {inst}/{pin} is not on {old}\"\n}}\n")
            tcl.write("lappend patch_touched_nets [$iterm getNet]\n$iterm disconnect\n")
            tcl.write(f"set net [patch_net {{{net}}}]\n$iterm connect $net\nlappend patch_touched_nets $net\n")
        for inst, pin, old, net in rewired:
            tcl.write(f"set iterm [patch_iterm {{{inst}}} {{{pin}}}]\n")
            tcl.write(f"if {{[$iterm getNet] ne [patch_net {{{old}}}]}} {{\n"
                      f"  error \"patch: {inst}/{pin} is not on {old}\"\n}}\n")
            tcl.write("lappend patch_touched_nets [$iterm getNet]\n$iterm disconnect\n")
            tcl.write(f"set net [patch_net {{{net}}}]\n$iterm connect $net\nlappend patch_touched_nets $net\n")
        tcl.write(f"puts \"patch: {len(gates) + len(ties)} cells added ({len(ties)} ties), "
                  f"{len(moves)} load pins moved, {len(rewired)} endpoint pins rewired\"\n")

    classes = Counter(cell_class(gate["master"]) for gate in gates)
    classes.update(cell_class(tie["master"]) for tie in ties)
    summary = {
        "hold_first_net": root, "hold_polarity": polarity, "hold_tree_nets": len(tree),
        "ties": len(ties), "candidates": len(candidates), "cut_nets": len(cut),
        "selects": kinds["select"], "copies": kinds["copy"], "cells_added": len(gates) + len(ties),
        "load_pins_moved": len(moves), "endpoint_selects": len(rewired), "added_by_class": dict(sorted(classes.items())), "proofs": prover.queries,
        "cut": {net: cut[net] for net in sorted(cut)},
    }
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=1)


if __name__ == "__main__":
    main()
