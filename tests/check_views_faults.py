#!/usr/bin/env python3
# =============================================================================
# check_views_faults.py    the views read-back on planted faults
# =============================================================================

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


# =============================================================================
# Abstract faults
# =============================================================================

def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    return match.group(0)


def change_size(text):
    return re.sub(r"^(\s*SIZE )\S+", r"\g<1>300.000", text, count=1, flags=re.M)


def remove_pin(text):
    return text.replace(pin_block(text, "cmd_valid"), "")


def rename_pin(text):
    block = pin_block(text, "launch_ready")
    return text.replace(block, block.replace("launch_ready", "launch_rdy"))


def move_rect(text, name, rect):
    block = pin_block(text, name)
    return text.replace(block, re.sub(r"RECT\s+\S+ \S+ \S+ \S+ ;", f"RECT  {rect} ;", block, count=1))


def launch_west(text):
    return move_rect(text, "launch_valid", "0 50.016 0.192 50.04")


def launch_south_west(text):
    return move_rect(text, "launch_valid", "40.008 0 40.032 0.192")


# =============================================================================
# Timing model faults
# =============================================================================

def slow_launch(text):
    start = text.index('pin("launch_valid")')
    end = text.index("pin(", start + 1)

    def later(match):
        numbers = re.sub(r"-?\d+(\.\d+)?", lambda value: f"{float(value.group(0)) + 200:g}", match.group(2))
        return match.group(1) + numbers + match.group(3)
    block = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)", later, text[start:end], flags=re.S)
    return text[:start] + block + text[end:]


FAULTS = [
    ("LEF size", "lef", change_size, "LEF SIZE 300 BY 198 differs from the die 317.088 BY 198"),
    ("LEF pin removed", "lef", remove_pin, "Liberty pin cmd_valid has no LEF pin"),
    ("LEF pin renamed", "lef", rename_pin, "LEF pin launch_rdy has no Liberty pin"),
    ("launch pin on the west edge", "lef", launch_west, "pin launch_valid is on the west edge, expected south"),
    ("launch pin in the west half", "lef", launch_south_west, "pin launch_valid at x 40.02 is not in the east half"),
    ("launch arc 200 ps slower", "liberty", slow_launch, "FAIL launch_out: model slack"),
    ("timing model missing", "missing", None, "No such file or directory"),
    ("revised views against the base plan", "plan", None, "pin launch_valid is on the south edge, expected east"),
]


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat-timing", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    texts = {"lef": open(arguments.lef).read(), "liberty": open(arguments.liberty).read()}
    escaped = []
    for name, view, plant, message in FAULTS:
        work = os.path.join(arguments.work, re.sub(r"\W+", "_", name))
        os.makedirs(work, exist_ok=True)
        views = {"lef": arguments.lef, "liberty": arguments.liberty}
        plan = "revised"
        if view == "missing":
            views["liberty"] = os.path.join(work, "absent.lib")
        elif view == "plan":
            plan = "base"
        else:
            planted = plant(texts[view])
            if planted == texts[view]:
                print(f"FAIL {name}: the fault could not be planted")
                escaped.append(name)
                continue
            views[view] = os.path.join(work, os.path.basename(views[view]))
            with open(views[view], "w") as channel:
                channel.write(planted)

        run = subprocess.run(["make", "--no-print-directory", "views-check", f"VIEWS_LEF={views['lef']}",
                              f"VIEWS_MODEL={views['liberty']}", f"VIEWS_WORK={work}",
                              f"VIEWS_FLAT_TIMING={arguments.flat_timing}", f"VIEWS_PLAN={plan}"],
                             cwd=ROOT, capture_output=True, text=True)
        log = run.stdout + run.stderr
        with open(os.path.join(work, "check.log"), "w") as channel:
            channel.write(log)
        caught = run.returncode != 0 and message in log
        lines = [line for line in log.splitlines() if line.startswith("FAIL ")]
        print(f"{'caught' if caught else 'ESCAPED'}  {name}: {lines[0] if lines else 'no FAIL line'}")
        if not caught:
            escaped.append(name)

    print(f"VIEWS FAULTS {'FAIL' if escaped else 'PASS'}: {len(FAULTS) - len(escaped)} of {len(FAULTS)} caught")
    return 1 if escaped else 0


if __name__ == "__main__":
    sys.exit(main())
