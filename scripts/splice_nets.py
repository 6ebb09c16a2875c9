#!/usr/bin/env python3
# =============================================================================
# splice_nets.py    routed nets from one DEF into another
# =============================================================================

"""Copy the listed nets' NETS entries from the routing session's DEF into
the ECO's DEF, whose other entries stay as they are, byte for byte.

Every listed net must be in both files, and must have wiring in the routed
file, or the splice stops.
"""

import argparse
import re
import sys

NET_START = re.compile(r"^    - (\S+)")


def net_entries(lines, start, end):
    entries = {}
    index = start
    while index < end:
        match = NET_START.match(lines[index])
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index + 1)
        index += 1
    return entries


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    target = open(args.def_file).read().split("\n")
    routed = open(args.routed).read().split("\n")
    target_entries = net_entries(target, *section(target, "NETS"))
    routed_entries = net_entries(routed, *section(routed, "NETS"))

    replace = {}
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in target_entries else name
        if key not in target_entries or key not in routed_entries:
            sys.exit(f"splice_nets.py: net {name} is missing from one of the DEF files")
        first, last = routed_entries[key]
        entry = routed[first:last]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"splice_nets.py: net {name} has no wiring in {args.routed}")
        replace[target_entries[key][0]] = (target_entries[key][1], entry)

    out = []
    index = 0
    while index < len(target):
        if index in replace:
            last, entry = replace[index]
            out.extend(entry)
            index = last
        else:
            out.append(target[index])
            index += 1
    open(args.out, "w").write("\n".join(out))
    print(f"splice: {len(replace)} nets routed into {args.out}")


if __name__ == "__main__":
    main()
