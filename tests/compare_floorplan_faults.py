#!/usr/bin/env python3
# =============================================================================
# compare_floorplan_faults.py    the floorplan comparison on planted faults
# =============================================================================

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
COMPARE = os.path.join(ROOT, "scripts", "compare_floorplan.py")


# =============================================================================
# Faults
# =============================================================================

def flip_macro(text):
    match = re.search(r"^(\s*- \S+ fakeram_256x128 \+ FIXED \( -?\d+ -?\d+ \) )(FN|N) ;", text, re.M)
    flipped = "N" if match.group(2) == "FN" else "FN"
    return text[:match.start()] + f"{match.group(1)}{flipped} ;" + text[match.end():]


# Two neighbouring event pins on the north edge trade places, so that every pin
# keeps a legal place and only the order changes.
def swap_pins(text):
    pins = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.M | re.S)
    block = pins.group(0)
    first = re.search(r"- (tx_event_data\[0\]) \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block, re.S)
    second = re.search(r"- (tx_event_data\[1\]) \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block, re.S)
    swapped = block
    for match, other in ((first, second), (second, first)):
        place = match.group(0)
        moved = place[:place.rfind("(")] + f"( {other.group(2)} {other.group(3)} )"
        swapped = swapped.replace(place, moved)
    return text[:pins.start()] + swapped + text[pins.end():]


def narrow_band(text):
    return re.sub(r"(- LAYER M7 RECT \( )(\d+)( )", lambda match: f"{match.group(1)}{int(match.group(2)) + 4320} ",
                  text, count=1)


def shift_stripe(text):
    return re.sub(r"(NEW M6 (\d+) \+ SHAPE STRIPE \( )(\d+)", lambda match: f"{match.group(1)}{int(match.group(3)) + 432}",
                  text, count=1)


def grow_die(text):
    return re.sub(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;",
                  lambda match: f"DIEAREA ( 0 0 ) ( {match.group(1)} {int(match.group(2)) + 270} ) ;", text, count=1, flags=re.M)


# A west pin one M4 track higher: a new slot keeps the west places.
def move_west_pin(text):
    return re.sub(r"(- cmd_data\[0\] \+ NET .*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)",
                  lambda match: f"{match.group(1)}{int(match.group(2)) + 48}", text, count=1, flags=re.S)


FAULTS = [
    ("macro_flipped", flip_macro, r"^  macro \S+: \('fakeram_256x128', \d+, \d+, '(N|FN)'\) against"),
    ("pins_swapped", swap_pins, r"^  pin order on the north edge differs"),
    ("band_narrowed", narrow_band, r"^  reserved bands "),
    ("stripe_shifted", shift_stripe, r"^  power grid of (VDD|VSS): 1 shapes only in the layout and 1 only in the reference, on M6"),
    ("die_grown", grow_die, r"^  outline "),
]

# A level in a new slot is held to its pins alone.
NEW_OUTLINE_FAULTS = [
    ("pins_swapped", swap_pins, r"^  pin order on the north edge differs"),
    ("west_pin_moved", move_west_pin, r"^  pin cmd_data\[0\]: place "),
]


def main():
    parser = argparse.ArgumentParser(description="plant faults in a layout and expect the comparison to fail")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--new-outline", action="store_true", help="the comparison of a level in a new slot")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    text = open(args.layout).read()
    faults = NEW_OUTLINE_FAULTS if args.new_outline else FAULTS
    options = ["--new-outline", "--fixed-edges", "west"] if args.new_outline else []
    failures = 0
    for name, plant, expected in faults:
        planted = plant(text)
        if planted == text:
            print(f"FAULT {name}: not planted")
            failures += 1
            continue
        path = os.path.join(args.work, f"{name}.def")
        with open(path, "w") as out:
            out.write(planted)
        run = subprocess.run([sys.executable, COMPARE, "--def", path, "--reference", args.reference] + options,
                             capture_output=True, text=True)
        caught = run.returncode == 1 and re.search(expected, run.stdout, re.M) \
            and "FLOORPLAN COMPARE FAIL" in run.stdout
        print(f"FAULT {name}: {'caught' if caught else 'MISSED'} (exit {run.returncode})")
        for line in run.stdout.splitlines():
            if line.startswith("  ") or line.startswith("FLOORPLAN"):
                print(f"    {line.strip()}")
        os.remove(path)
        failures += 0 if caught else 1
    if failures:
        print(f"COMPARE FAULTS FAIL: {failures} of {len(faults)} faults not caught")
        sys.exit(1)
    print(f"COMPARE FAULTS PASS: {len(faults)} of {len(faults)} faults caught")


if __name__ == "__main__":
    main()
