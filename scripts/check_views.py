#!/usr/bin/env python3
# =============================================================================
# check_views.py    read-back of a level's hand-off views
# =============================================================================

import argparse
import json
import re
import sys

# Pin plans by pin name or prefix; a pin of no listed prefix fails. The
# revised top, the grade and the derivative have the launch port on the east
# half of the south edge, the base on the east edge (Trigger Engine
# Integration Notes, section 3).
REVISED_EDGES = {
    "clk": "west", "rst_n": "west", "cmd_": "west", "ring_": "west", "scan_": "west",
    "tx_event_": "north", "rx_event_": "north",
    "launch_": "south east",
}
BASE_EDGES = dict(REVISED_EDGES, launch_="east")
PLANS = {"revised": REVISED_EDGES, "base": BASE_EDGES}

# The model is written from the same layout and parasitics as the flat
# timing, so the two differ only by table interpolation and by the port
# slew and load that the top sees at the block's pins. A few picoseconds is
# usual, and 10 ps is well under any port budget change.
TOLERANCE_PS = 10.0

# Against the sign-off's own run the model of the revised top was 28 to 39 ps
# pessimistic, from the sign-off's extraction and reference register.
SIGNOFF_PESSIMISM_PS = 50.0

GROUPS = ["command_in", "command_out", "event_in", "event_ready_out", "launch_out", "launch_ready_in"]

# Endpoint ports of the output groups, to pick them from the sign-off rows
OUTPUT_PORTS = {
    "command_out": r"cmd_ready",
    "event_ready_out": r"(tx|rx)_event_ready",
    "launch_out": r"launch_(valid|data\[\d+\])",
}


class CheckError(Exception):
    pass


# =============================================================================
# Readers
# =============================================================================

def read_lef(path, macro):
    text = open(path).read()
    block = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.M | re.S)
    if not block:
        raise CheckError(f"{path}: no MACRO {macro}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", block.group(1), re.M)
    if not size:
        raise CheckError(f"{path}: MACRO {macro} has no SIZE")
    pins = {}
    blocks = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", block.group(1), re.M | re.S)
    if len(blocks) != len(re.findall(r"^  PIN ", block.group(1), re.M)):
        raise CheckError(f"{path}: a PIN block of MACRO {macro} could not be read")
    for name, body in blocks:
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\w+) ;", body)
        rects = re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if not direction or not rects:
            raise CheckError(f"{path}: pin {name} has no direction or no shape")
        x0, y0, x1, y1 = (float(value) for value in rects[0])
        pins[name] = (direction.group(1).lower(), (x0 + x1) / 2, (y0 + y1) / 2)
    if not pins:
        raise CheckError(f"{path}: MACRO {macro} has no signal pins")
    return (float(size.group(1)), float(size.group(2))), pins


def read_liberty(path, cell):
    text = open(path).read()
    start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*{{', text, re.M)
    if not start:
        raise CheckError(f"{path}: no cell {cell}")
    pins, stack, depth = {}, [], 0
    for line in text[start.end():].splitlines():
        group = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*{', line)
        if group:
            stack.append((depth + 1, group.group(1), group.group(2)))
        direction = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if direction and stack and stack[-1][0] == depth:
            kind, name = stack[-1][1:]
            if kind == "pin":
                pins[name] = direction.group(1)
        depth += line.count("{") - line.count("}")
        while stack and depth < stack[-1][0]:
            stack.pop()
        if depth < 0:
            break
    if not pins:
        raise CheckError(f"{path}: cell {cell} has no pins")
    return pins


def read_die(path):
    with open(path) as channel:
        for line in channel:
            units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = int(units.group(1))
            box = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if box:
                x0, y0, x1, y1 = (int(value) for value in box.groups())
                return (x1 - x0) / scale, (y1 - y0) / scale
            if line.startswith("COMPONENTS"):
                break
    raise CheckError(f"{path}: no UNITS and DIEAREA ahead of the components")


def read_slacks(path):
    latency, slacks, master = {}, {}, None
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "latency" and len(fields) == 5:
            latency[fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
        elif fields[0] == "slack" and fields[2:] == ["none"]:
            raise CheckError(f"{path}: group {fields[1]} has no timed path")
        elif fields[0] == "slack" and len(fields) == 6:
            slacks[fields[1]] = (float(fields[2]), float(fields[3]), fields[4], fields[5])
        elif fields[0] == "master" and len(fields) == 5:
            master = (fields[1], float(fields[2]), float(fields[3]), int(fields[4]))
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    missing = [group for group in GROUPS if group not in slacks]
    if missing:
        raise CheckError(f"{path}: no slack for {', '.join(missing)}")
    return latency, slacks, master


# The sign-off keeps the worst path to every endpoint, so only the output
# groups, whose endpoints are the ports, can be taken from it exactly.
def read_signoff(folder):
    path = f"{folder}/timing/func/SS/sta.tsv"
    worst = {}
    try:
        channel = open(path)
    except OSError:
        return path, worst
    for line in channel:
        fields = line.rstrip("\n").split("\t")
        if fields[:4] != ["slack", "max", "output setup", "1"]:
            continue
        for group, pattern in OUTPUT_PORTS.items():
            if re.fullmatch(pattern, fields[5]):
                slack = float(fields[4]) * 1000
                if group not in worst or slack < worst[group][0]:
                    worst[group] = (slack, fields[6], fields[5])
    return path, worst


# =============================================================================
# Pins and outline
# =============================================================================

def edge_of(name, edges):
    for prefix in sorted(edges, key=len, reverse=True):
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            return edges[prefix]
    return None


def check_pins(size, lef_pins, liberty_pins, die, edges):
    faults = []
    if abs(size[0] - die[0]) > 0.0005 or abs(size[1] - die[1]) > 0.0005:
        faults.append(f"LEF SIZE {size[0]:g} BY {size[1]:g} differs from the die {die[0]:g} BY {die[1]:g}")

    for name in sorted(set(lef_pins) - set(liberty_pins)):
        faults.append(f"LEF pin {name} has no Liberty pin")
    for name in sorted(set(liberty_pins) - set(lef_pins)):
        faults.append(f"Liberty pin {name} has no LEF pin")
    for name in sorted(set(lef_pins) & set(liberty_pins)):
        if lef_pins[name][0] != liberty_pins[name]:
            faults.append(f"pin {name} is {lef_pins[name][0]} in the LEF and {liberty_pins[name]} in the Liberty")

    for name, (direction, x, y) in sorted(lef_pins.items()):
        wanted = edge_of(name, edges)
        if wanted is None:
            faults.append(f"pin {name} has no edge in the pin plan")
            continue
        side = min((x, "west"), (die[0] - x, "east"), (y, "south"), (die[1] - y, "north"))[1]
        if side != wanted.split()[0]:
            faults.append(f"pin {name} is on the {side} edge, expected {wanted.split()[0]}")
        elif wanted.endswith(" east") and x <= die[0] / 2:
            faults.append(f"pin {name} at x {x:g} is not in the east half (x > {die[0] / 2:g})")
        elif wanted.endswith(" west") and x >= die[0] / 2:
            faults.append(f"pin {name} at x {x:g} is not in the west half (x < {die[0] / 2:g})")
    return faults


def write_top(path, top, macro, lef_pins):
    buses = {}
    for name, (direction, _, _) in lef_pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    ports = []
    for base, (direction, bits) in sorted(buses.items()):
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        ports.append(f"  {direction} {width}{base}")
    connections = [f"    .{base}({base})" for base in sorted(buses)]
    with open(path, "w") as channel:
        channel.write(f"module {top} (\n" + ",\n".join(ports) + "\n);\n\n")
        channel.write(f"  {macro} u_block (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


# =============================================================================
# Main
# =============================================================================

def abstract(arguments):
    edges = json.load(open(arguments.edges)) if arguments.edges else PLANS[arguments.plan]
    size, lef_pins = read_lef(arguments.lef, arguments.macro)
    liberty_pins = read_liberty(arguments.liberty, arguments.macro)
    if arguments.die:
        die = tuple(float(value) for value in arguments.die.split("x"))
    else:
        die = read_die(arguments.def_file)
    print(f"views: {arguments.lef}: {len(lef_pins)} signal pins, SIZE {size[0]:g} BY {size[1]:g}, "
          f"die {die[0]:g} BY {die[1]:g}")
    print(f"views: {arguments.liberty}: {len(liberty_pins)} pins")
    faults = check_pins(size, lef_pins, liberty_pins, die, edges)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    write_top(arguments.verilog, arguments.top, arguments.macro, lef_pins)
    print(f"views: pins, directions and edges agree; top written to {arguments.verilog}")
    return 0


def timing(arguments):
    latency, flat, _ = read_slacks(arguments.flat)
    _, model, master = read_slacks(arguments.model)
    size, lef_pins = read_lef(arguments.lef, arguments.macro)
    if master is None or master[1:] != (size[0], size[1], len(lef_pins) + 2):
        raise CheckError(f"{arguments.model}: the layout tool read the block as {master}, "
                         f"not {size[0]:g} BY {size[1]:g} with {len(lef_pins) + 2} pins")
    signoff_path, signoff = read_signoff(arguments.signoff)
    for clock, (early, late, pin) in sorted(latency.items()):
        print(f"views: {clock} reference {pin}, early {early:.1f} ps, late {late:.1f} ps")

    # The model has no tree shared with the top's reference, so it never gets
    # the reconvergence credit that the flat path takes between the reference
    # register and the launching register. That credit is added back.
    failed = False
    print(f"{'group':16} {'model':>8} {'credit':>7} {'flat':>8} {'diff':>7}  {'sign-off':>8}  flat worst path")
    for group in GROUPS:
        flat_slack, credit, start, end = flat[group]
        model_slack = model[group][0]
        difference = model_slack + credit - flat_slack
        verdict = "ok" if abs(difference) <= arguments.tolerance else "FAIL"
        failed |= verdict == "FAIL"
        known = f"{signoff[group][0]:8.1f}" if group in signoff else f"{'-':>8}"
        print(f"{group:16} {model_slack:8.1f} {credit:7.1f} {flat_slack:8.1f} {difference:7.1f}  {known}  "
              f"{start} -> {end}  {verdict}")
        if verdict == "FAIL":
            print(f"FAIL {group}: model slack {model_slack:.1f} ps (+{credit:.1f} ps credit) is "
                  f"{difference:+.1f} ps from the flat {flat_slack:.1f} ps, over {arguments.tolerance:g} ps")
    print(f"views: model slacks from {arguments.model}, the one-instance top on {arguments.liberty}")
    print(f"views: flat slacks from {arguments.flat}, the routed block timed on the views' SS parasitics")

    # The sign-off times the block with its own extraction and its own
    # reference register for the mean clock arrival, so the model may be
    # pessimistic against it, but never optimistic by more than the
    # tolerance.
    if arguments.signoff:
        if sorted(signoff) != sorted(OUTPUT_PORTS):
            print(f"FAIL sign-off: {signoff_path} gives {sorted(signoff)}, not every output group")
            return 1
        for group in OUTPUT_PORTS:
            flat_slack, credit, _, _ = flat[group]
            difference = model[group][0] + credit - signoff[group][0]
            verdict = "ok" if -arguments.signoff_pessimism <= difference <= arguments.tolerance else "FAIL"
            failed |= verdict == "FAIL"
            print(f"views: {group} model {model[group][0] + credit:.1f} ps against sign-off {signoff[group][0]:.1f} ps, "
                  f"{difference:+.1f} ps (from -{arguments.signoff_pessimism:g} to +{arguments.tolerance:g}) {verdict}")
        print(f"views: sign-off slacks from {signoff_path} (output groups, whose endpoints are the ports)")
    else:
        print("views: no sign-off run named, so the model is compared with the flat timing alone")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=["abstract", "timing"])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro", default="trigger_engine")
    parser.add_argument("--top", default="views_top")
    parser.add_argument("--die", help="WIDTHxHEIGHT in microns, instead of the DEF's DIEAREA")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--edges", help="JSON object of pin name or prefix to edge")
    parser.add_argument("--plan", choices=sorted(PLANS), default="revised", help="pin plan, unless --edges")
    parser.add_argument("--verilog")
    parser.add_argument("--flat")
    parser.add_argument("--model")
    parser.add_argument("--signoff", default="")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    parser.add_argument("--signoff-pessimism", type=float, default=SIGNOFF_PESSIMISM_PS)
    arguments = parser.parse_args()
    try:
        if arguments.stage == "abstract":
            if not arguments.verilog or not (arguments.die or arguments.def_file):
                raise CheckError("abstract needs --verilog and --die or --def")
            status = abstract(arguments)
        else:
            if not arguments.flat or not arguments.model:
                raise CheckError("timing needs --flat and --model")
            status = timing(arguments)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        status = 1
    print("VIEWS CHECK " + ("PASS" if status == 0 else "FAIL") + f" ({arguments.stage})")
    return status


if __name__ == "__main__":
    sys.exit(main())
