#!/usr/bin/env python3
# =============================================================================
# clock_latency.py    where the clock's insertion delay goes
# =============================================================================

"""Split the launch and capture clock paths of flow/clock_latency.tcl's
report into the clock port, the root and trunk buffers, the clock gates of
registers and of SRAMs, the buffers below a gate, the leaf buffers and the
last net to the sink. Every clock path line must fall into one part."""

import argparse
import re
import sys

LINE = re.compile(r"^\s*(?:-?[\d.]+\s+)*?(-?[\d.]+)\s+(-?[\d.]+) [\^v] (\S+?)(?:/(\w+))? \((\S+)\)$")
PARTS = ["port", "root and trunk", "register gates", "SRAM gates", "below a gate", "leaf buffers", "leaf net"]


def fail(message):
    print(f"clock_latency.py: {message}", file=sys.stderr)
    sys.exit(1)


def part_of(instance, pin, cell, last):
    if last:
        return "leaf net"
    if pin is None or cell == "in":
        return "port"
    if "_gate.u_icg" in instance:
        return "SRAM gates" if re.search(r"u_(trigger|put)_ram\.|u_ram\.", instance) else "register gates"
    if instance.startswith("clkbuf_leaf_"):
        return "leaf buffers"
    if re.match(r"clkbuf_\d+__\d+_", instance) or re.match(r"clkbuf_\d+_\d+(_\d+)?__\d+_", instance):
        return "below a gate"
    if re.match(r"(clkbuf_\d+|clk_root)", instance):
        return "root and trunk"
    fail(f"no part for the clock path cell {instance} ({cell})")


def clock_paths(lines):
    # Each path of the report holds the launch clock path, the data path and
    # the capture clock path; a clock path runs from "clock clk" to the first
    # clock pin of a register or macro.
    paths, current, kind = [], None, None
    for line in lines:
        if re.search(r"clock clk \((rise|fall) edge\)", line):
            kind = "launch" if kind in (None, "capture", "done") else "capture"
            current = []
            continue
        if current is None:
            continue
        match = LINE.match(line)
        if not match:
            continue
        delay, time, instance, pin, cell = match.groups()
        if pin is None and cell != "in":
            continue
        current.append((instance, pin, cell, float(delay), float(time)))
        if pin in ("CLK", "clk", "rclk", "wclk") and not instance.startswith("clkbuf") and "_gate" not in instance:
            paths.append((kind, current))
            current = None
            if kind == "capture":
                kind = "done"
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()

    blocks = re.split(r"^=== (\S+)$", open(args.report).read(), flags=re.M)
    if len(blocks) < 3:
        fail(f"{args.report} holds no expanded path")
    print(f"{'path':14} {'clock path':8} {'sink':50} {'ps':>6}  " + "  ".join(f"{part:>14}" for part in PARTS))
    for name, text in zip(blocks[1::2], blocks[2::2]):
        paths = clock_paths(text.splitlines())
        if not paths:
            fail(f"no clock path in the block {name}")
        for kind, cells in paths:
            sums = dict.fromkeys(PARTS, 0.0)
            start = cells[0][4] - cells[0][3]
            for index, (instance, pin, cell, delay, time) in enumerate(cells):
                sums[part_of(instance, pin, cell, index == len(cells) - 1)] += delay
            total = cells[-1][4] - start
            if abs(sum(sums.values()) - total) > 0.5:
                fail(f"{name} {kind}: parts add to {sum(sums.values()):.1f} ps, the path to {total:.1f} ps")
            sink = f"{cells[-1][0]}/{cells[-1][1]}"
            print(f"{name:14} {kind:8} {sink[-50:]:50} {total:6.1f}  "
                  + "  ".join(f"{sums[part]:14.1f}" for part in PARTS))


if __name__ == "__main__":
    main()
