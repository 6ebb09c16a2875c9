#!/usr/bin/env python3
# =============================================================================
# check_floorplan_faults.py    the floorplan check on planted faults
# =============================================================================

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
LAUNCH_PINS = os.path.join(ROOT, "eco", "launch_pins.py")


# =============================================================================
# Pins
# =============================================================================

def split_pins(text):
    match = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.M | re.S)
    return text[:match.start()], match.group(0), text[match.end():]


def units(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def die(text):
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    return [int(value) for value in box.groups()]


def pin_block(pins, name):
    match = re.search(rf"- {re.escape(name)} \+ NET .*?;", pins, re.S)
    return match.group(0) if match else None


def pin_place(pins, name):
    block = pin_block(pins, name)
    x, y = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block).groups()
    return int(x), int(y)


# The shape is kept where no half width and half length are given.
def place_pin(pins, name, layer, x, y, half_x=None, half_y=None):
    block = pin_block(pins, name)
    if block is None:
        return pins
    shape = r"\2" if half_x is None else f"( {-half_x} {-half_y} ) ( {half_x} {half_y} )"
    placed = re.sub(r"\+ LAYER (\S+) (\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))",
                    rf"+ LAYER {layer} {shape}", block, count=1)
    placed = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \S+", rf"+ \1 ( {x} {y} ) N", placed, count=1)
    return pins.replace(block, placed)


def edit_pins(text, edit):
    head, pins, tail = split_pins(text)
    return head + edit(pins) + tail


# =============================================================================
# ECO-like layout
# =============================================================================

def read_make_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def eco_layout(placed, text, settings, work):
    # The launch pins go where the ECO's own pin script puts them.
    tcl = os.path.join(work, "launch_pins.tcl")
    subprocess.run([sys.executable, LAUNCH_PINS, "--def", placed, "--edge-gap", settings["PIN_EDGE_GAP"],
                    "--centre-gap", settings["PIN_CLOCK_GAP"], "--length", settings["PIN_LENGTH"],
                    "--width", settings["PIN_WIDTH"], "--tcl", tcl], check=True)
    places = re.findall(r"^dict set eco_pins \{(\S+)\} \{(\S+) (\S+) (\S+) (\S+) (\S+)\}", open(tcl).read(), re.M)
    scale = units(text)

    def move(pins):
        for name, layer, x, y, width, length in places:
            pins = place_pin(pins, name, layer, round(float(x) * scale), round(float(y) * scale),
                             round(float(width) * scale / 2), round(float(length) * scale / 2))
        return pins
    return edit_pins(text, move), len(places)


# =============================================================================
# Faults of the base level
# =============================================================================

def rotate_macro(text):
    # First descriptor SRAM turned by 180 degrees
    return re.sub(r"(- \S+ fakeram_256x128 \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \)) \S+",
                  r"\1 S", text, count=1)


def move_pin(text):
    # launch_valid moved from the east edge to the south edge
    def south(match):
        return f"{match.group(1)}( 200000 100 ) N"
    return re.sub(r"(- launch_valid .*?\+ (?:PLACED|FIXED) )\( -?\d+ -?\d+ \) \S+", south, text,
                  count=1, flags=re.S)


def drop_band(text):
    # One reserved M7 band removed
    return re.sub(r"\n\s*- LAYER M7 RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) ;", "", text, count=1)


def break_chain(text):
    # The first scan input no longer reaches its chain
    return re.sub(r"(- scan_in\[0\] \( PIN scan_in\[0\] \)) \( \S+ SI \)", r"\1", text, count=1)


def tied_clock_flop(text):
    # A scan flop with its clock tied low, as a spare has, that drives logic
    # is no spare, so it must stand in a chain.
    x, y = re.search(r"^ROW \S+ \S+ (\d+) (\d+) ", text, re.M).groups()
    load = re.search(r"^\s*- (\S+) INVx1_\S+ ", text, re.M).group(1)
    cells = (f"    - planted_tie TIELOx1_ASAP7_75t_L + PLACED ( {x} {y} ) N ;\n"
             f"    - planted_flop SDFHx1_ASAP7_75t_L + PLACED ( {x} {y} ) N ;\n")
    nets = ("    - planted_clock ( planted_tie L ) ( planted_flop CLK ) ( planted_flop D ) ;\n"
            f"    - planted_out ( planted_flop QN ) ( {load} A ) ;\n")
    text = re.sub(r"^(COMPONENTS \d+ ;\n)", lambda match: match.group(1) + cells, text, count=1, flags=re.M)
    return re.sub(r"^(NETS \d+ ;\n)", lambda match: match.group(1) + nets, text, count=1, flags=re.M)


BASE_FAULTS = [
    ("rotated macro", rotate_macro, "only R0 (N) and MY (FN) are allowed", "base"),
    ("pin on the wrong edge", move_pin, "pin launch_valid is on the south edge", "base"),
    ("missing M7 band", drop_band, "M7 routing blockages, expected 2", "base"),
    ("broken scan chain", break_chain, "chain 0 holds no flop", "base"),
    ("tied-clock flop driving logic", tied_clock_flop, "scan flops are in no chain, such as planted_flop", "base"),
]


# =============================================================================
# Faults of the ECO level
# =============================================================================

def launch_left_east(text, base):
    # launch_valid kept at its base place on the east edge
    block = pin_block(split_pins(base)[1], "launch_valid")
    return edit_pins(text, lambda pins: pins.replace(pin_block(pins, "launch_valid"), block))


def launch_west_half(text, base):
    # launch_valid on the south edge, a quarter of the way along
    x = die(text)[2] // 4

    def move(pins):
        return place_pin(pins, "launch_valid", "M5", x, pin_place(pins, "launch_valid")[1])
    return edit_pins(text, move)


def launch_on_m4(text, base):
    # launch_valid at its ECO place, but on M4
    return edit_pins(text, lambda pins: place_pin(pins, "launch_valid", "M4", *pin_place(pins, "launch_valid")))


def north_pin_moved(text, base):
    # tx_event_valid shifted 4.8 um east, still in its half of the north edge
    shift = 48 * units(text) // 10

    def move(pins):
        x, y = pin_place(pins, "tx_event_valid")
        return place_pin(pins, "tx_event_valid", "M5", x + shift, y)
    return edit_pins(text, move)


def as_it_is(text, base):
    return text


ECO_FAULTS = [
    ("launch pin left on the east edge", launch_left_east, "pin launch_valid is on the east edge", "eco"),
    ("launch pin in the west half", launch_west_half, "pin launch_valid is on the south edge at 0.25", "eco"),
    ("launch pin on M4", launch_on_m4, "pin launch_valid is on M4, the south edge takes M5", "eco"),
    ("north pin moved", north_pin_moved, "pin tx_event_valid moved from its floorplan place", "eco"),
    ("ECO pins held to the base sides", as_it_is, "pin launch_data[0] is on the south edge", "base"),
]


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--level", choices=["base", "eco"], default="base")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)

    def check(path, level):
        command = [sys.executable, CHECK, "--floorplan", args.floorplan, "--placed", path,
                   "--config", args.config, "--limits", args.limits, "--chains", "--level", level]
        for lef in args.lef:
            command += ["--lef", lef]
        return subprocess.run(command, capture_output=True, text=True)

    passed = failed = 0
    base = open(args.placed).read()
    original = base
    faults = BASE_FAULTS

    # The ECO-like layout must pass at its own level before faults are
    # planted in it.
    if args.level == "eco":
        original, count = eco_layout(args.placed, base, read_make_settings(args.config), args.work)
        path = os.path.join(args.work, "eco_like.def")
        open(path, "w").write(original)
        result = check(path, "eco")
        if result.returncode == 0:
            print(f"PASS  ECO-like layout: {count} launch pins moved south, the check passes at the ECO level")
            passed += 1
        else:
            print(f"FAIL  ECO-like layout: exit {result.returncode}, expected a pass at the ECO level")
            print(result.stdout[-2000:] + result.stderr[-2000:])
            failed += 1
        faults = ECO_FAULTS

    for name, plant, expected, level in faults:
        text = plant(original) if args.level == "base" else plant(original, base)
        if text == original and plant is not as_it_is:
            print(f"FAIL  {name}: the fault could not be planted")
            failed += 1
            continue
        path = os.path.join(args.work, re.sub(r"\W+", "_", name) + ".def")
        open(path, "w").write(text)
        result = check(path, level)
        if result.returncode == 1 and expected in result.stdout:
            print(f"PASS  {name}: the check fails at the {level} level with '{expected}'")
            passed += 1
        else:
            print(f"FAIL  {name}: exit {result.returncode}, expected exit 1 with '{expected}'")
            print(result.stdout[-2000:] + result.stderr[-2000:])
            failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
