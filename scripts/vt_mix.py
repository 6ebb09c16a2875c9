#!/usr/bin/env python3
# =============================================================================
# vt_mix.py    threshold-voltage shares of the standard cells
# =============================================================================

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

# ASAP7 names each flavour by the suffix of its masters.
FLAVOURS = [("_SL", "SLVT"), ("_SRAM", "SRAM"), ("_L", "LVT"), ("_R", "RVT")]
PHYSICAL = {"CORE SPACER": "filler or decap", "CORE WELLTAP": "tap", "ENDCAP": "endcap"}

# Without LEF files, physical-only cells are known by their kit names.
PHYSICAL_NAMES = [(re.compile(r"^(FILLER|FILLERxp5|DECAPx\w+)_ASAP7"), "CORE SPACER"),
                  (re.compile(r"^TAPCELL\w*_ASAP7"), "CORE WELLTAP")]
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1",
            "tri", "endmodule"}


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def flavour(master):
    for suffix, name in FLAVOURS:
        if master.endswith(suffix):
            return name
    return None


# -----------------------------------------------------------------------------
# Masters
# -----------------------------------------------------------------------------

def lef_classes(lef_files):
    classes = {}
    for path in lef_files:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", match.group(2), re.M)
            classes[match.group(1)] = kind.group(1) if kind else "CORE"
    return classes


def named_class(master):
    for pattern, kind in PHYSICAL_NAMES:
        if pattern.match(master):
            return kind
    if flavour(master) is not None:
        return "CORE"
    return "BLOCK"


# -----------------------------------------------------------------------------
# Instances
# -----------------------------------------------------------------------------

def def_masters(path):
    text = read_text(path)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        sys.exit(f"vt_mix: {path} has no COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            sys.exit(f"vt_mix: unparsed component in {path}: {statement[:80]}")
        masters.append(fields[2])
    if len(masters) != int(section.group(1)):
        sys.exit(f"vt_mix: {path} declares {section.group(1)} components and lists {len(masters)}")
    return masters


def netlist_masters(path):
    text = read_text(path)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        sys.exit(f"vt_mix: {path} must hold one flat module, not {len(modules)}")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?\(", re.M)
    return [match.group(1) for match in instance.finditer(text) if match.group(1) not in KEYWORDS]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path, help="a DEF file or a flat Verilog netlist")
    parser.add_argument("--max-share", type=float, required=True, help="largest SLVT share of cells")
    parser.add_argument("--lef", nargs="+", type=Path, default=[],
                        help="LEF files that give each master its class")
    args = parser.parse_args()

    for path in [args.design] + args.lef:
        if not path.is_file():
            sys.exit(f"vt_mix: missing {path}")

    classes = lef_classes(args.lef) if args.lef else None
    if ".def" in args.design.suffixes:
        masters = def_masters(args.design)
    else:
        masters = netlist_masters(args.design)

    counts = Counter()
    left_out = Counter()
    for master in masters:
        kind = classes.get(master) if classes is not None else named_class(master)
        if kind is None:
            sys.exit(f"vt_mix: no LEF defines master {master}")
        if kind.startswith("BLOCK") or kind.startswith("PAD"):
            left_out[f"macro {master}"] += 1
        elif kind in PHYSICAL:
            left_out[PHYSICAL[kind]] += 1
        else:
            name = flavour(master)
            if name is None:
                sys.exit(f"vt_mix: master {master} has no flavour suffix")
            counts[name] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_mix: {args.design} holds no standard cells")

    print(f"vt_mix: {args.design}")
    print(f"{'flavour':<8}  {'cells':>7}  {'share':>7}")
    for name in ["LVT", "RVT", "SLVT"] + (["SRAM"] if counts["SRAM"] else []):
        print(f"{name:<8}  {counts[name]:>7}  {100.0 * counts[name] / total:>6.2f}%")
    print(f"{'total':<8}  {total:>7}")
    print("left out of the count: " +
          (", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) or "nothing"))

    share = counts["SLVT"] / total
    limit = 100.0 * args.max_share
    if share > args.max_share:
        print(f"VT MIX FAIL: SLVT is {100.0 * share:.2f}% of cells, above {limit:g}%")
        sys.exit(1)
    print(f"VT MIX PASS: SLVT is {100.0 * share:.2f}% of cells, at most {limit:g}%")


if __name__ == "__main__":
    main()
