#!/usr/bin/env python3
# =============================================================================
# check_floorplan_faults.py    the floorplan check on planted faults
# =============================================================================

import argparse
import os
import re
import subprocess
import sys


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


FAULTS = [
    ("rotated macro", rotate_macro, "only R0 (N) and MY (FN) are allowed"),
    ("pin on the wrong edge", move_pin, "pin launch_valid is on the south edge"),
    ("missing M7 band", drop_band, "M7 routing blockages, expected 2"),
    ("broken scan chain", break_chain, "chain 0 holds no flop"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    original = open(args.placed).read()
    check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "check_floorplan.py")
    passed = failed = 0
    for name, plant, expected in FAULTS:
        text = plant(original)
        if text == original:
            print(f"FAIL  {name}: the fault could not be planted")
            failed += 1
            continue
        path = os.path.join(args.work, re.sub(r"\W+", "_", name) + ".def")
        open(path, "w").write(text)
        command = [sys.executable, check, "--floorplan", args.floorplan, "--placed", path,
                   "--config", args.config, "--limits", args.limits, "--chains"]
        for lef in args.lef:
            command += ["--lef", lef]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode == 1 and expected in result.stdout:
            print(f"PASS  {name}: the check fails with '{expected}'")
            passed += 1
        else:
            print(f"FAIL  {name}: exit {result.returncode}, expected exit 1 with '{expected}'")
            print(result.stdout[-2000:] + result.stderr[-2000:])
            failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
