#!/usr/bin/env python3
# =============================================================================
# hold_bound.py    slack bound of the fired-flag mask
# =============================================================================

"""Read the listings of flow/hold_arrival.tcl and bound each entry's setup
slack once its fired flag passes a mask gate that also takes the hold.

The masked flag cannot arrive before the hold does, so the entry's worst
path through its fired flag loses at least the hold's arrival, plus the
gate's delay, less the flag's own arrival. Two bounds are given: from the
hold's first net (a mask gate straight on it) and from the earliest driver
of its buffer tree. Exit status 1 means a bound is negative.
"""

import argparse
import re
import sys


def sections(text):
    parts = re.split(r"^(hold pin \S+|fired entry \d+)$", text, flags=re.M)
    for index in range(1, len(parts), 2):
        yield parts[index], parts[index + 1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--gate-ps", type=float, default=20.0, help="mask gate delay, unloaded")
    args = parser.parse_args()

    holds = {}
    entries = {}
    for title, body in sections(open(args.log).read()):
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", body, re.M)
        if title.startswith("hold"):
            pin = title.split()[2]
            arrival = re.search(r"^\s*[\d.]+\s+([\d.]+)\s+\S\s+" + re.escape(pin) + r"\b", body, re.M)
            if not (slack and arrival):
                sys.exit(f"hold_bound.py: no path listing through {pin}")
            holds[pin] = (float(arrival.group(1)), float(slack.group(1)))
        else:
            entry = int(title.split()[2])
            arrival = re.search(r"^\s*[\d.]+\s+([\d.]+)\s+\S\s+u_trigger_table\.g_entry\[" + str(entry)
                                + r"\]\.u_entry\.fired\S*/QN\b", body, re.M)
            if not (slack and arrival):
                sys.exit(f"hold_bound.py: no path listing through entry {entry}'s fired flag")
            entries[entry] = (float(arrival.group(1)), float(slack.group(1)))
    if len(entries) != 32 or not holds:
        sys.exit(f"hold_bound.py: {len(entries)} entries and {len(holds)} hold pins in {args.log}")

    first = min(holds.values())[0]
    tree = sorted(arrival for arrival, slack in holds.values())[1] if len(holds) > 1 else first
    print(f"hold: first net at {first:.1f} ps, earliest tree driver at {tree:.1f} ps; mask gate {args.gate_ps:.0f} ps")
    print("entry  fired_ps  slack_ps  bound_first_ps  bound_tree_ps")
    negative = 0
    for entry, (arrival, slack) in sorted(entries.items()):
        bound_first = slack - max(0.0, first + args.gate_ps - arrival)
        bound_tree = slack - max(0.0, tree + args.gate_ps - arrival)
        negative += bound_first < 0
        print(f"{entry:5d}  {arrival:8.1f}  {slack:8.1f}  {bound_first:14.1f}  {bound_tree:13.1f}")
    worst = min(slack - max(0.0, first + args.gate_ps - arrival) for arrival, slack in entries.values())
    worst_tree = min(slack - max(0.0, tree + args.gate_ps - arrival) for arrival, slack in entries.values())
    print(f"bound: worst {worst:.1f} ps from the first net, {worst_tree:.1f} ps from the tree; "
          f"{negative} of 32 entries below zero from the first net")
    if negative:
        sys.exit(1)


if __name__ == "__main__":
    main()
