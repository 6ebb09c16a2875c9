#!/usr/bin/env python3
# =============================================================================
# clock_tree.py    clock tree slew, skew and insertion by mode and corner
# =============================================================================

import argparse
import gzip
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

KINDS = ["port", "buffer", "gate", "logic", "register", "macro"]
SCRIPT = Path(__file__).with_name("clock_tree.tcl")


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

def run_session(args, mode, sdc, corners, spefs):
    work = args.work / mode
    work.mkdir(parents=True, exist_ok=True)
    output = work / "pins.tsv"
    log = work / "session.log"
    if output.exists():
        output.unlink()
    environment = dict(os.environ)
    environment.update({
        "CLOCK_MODE": mode,
        "CLOCK_CORNERS": " ".join(corners),
        "CLOCK_OUTPUT": str(output),
        "CLOCK_DEF": str(args.def_file),
        "CLOCK_LEF": " ".join(str(path) for path in args.lef),
        "CLOCK_SDC": " ".join(str(path) for path in sdc),
        "CLOCK_SET_RC": str(args.set_rc) if args.set_rc else "",
    })
    for corner, liberty in corners.items():
        environment[f"CLOCK_LIBERTY_{corner}"] = " ".join(str(path) for path in liberty)
        environment[f"CLOCK_SPEF_{corner}"] = str(spefs[corner]) if spefs[corner] else ""
    command = args.openroad.split() + ["-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    try:
        with log.open("w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return mode, None, f"timed out after {args.timeout} s (log {log})"
    text = log.read_text(errors="replace")
    if status != 0 or "[ERROR" in text or not output.is_file():
        lines = text.splitlines()
        tail = "\n".join([line for line in lines if "ERROR" in line or "Error" in line][-5:] or lines[-5:])
        return mode, None, f"session failed (log {log})\n{tail}"
    return mode, output, None


# OpenSTA reads a library once, so a view shared by several corners (the
# macros have a typical view only) gets a renamed copy for each later corner.
def corner_copies(corners, work):
    seen = set()
    copies = {}
    for corner, paths in corners.items():
        copies[corner] = []
        for path in paths:
            if path not in seen:
                seen.add(path)
                copies[corner].append(path)
                continue
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                text = handle.read()
            text, count = re.subn(r"^(\s*library\s*\(\s*\"?)(\w+)", rf"\g<1>\g<2>_{corner}", text,
                                  count=1, flags=re.M)
            if count != 1:
                sys.exit(f"clock_tree: no library name in {path}")
            copy = work / "liberty" / corner / path.name.removesuffix(".gz")
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(text)
            copies[corner].append(copy)
    return copies


FIELDS = {
    "pin": ["mode", "corner", "kind", "pin", "clocks", "slew_ps"],
    "limit": ["mode", "corner", "clocks", "limit_ps"],
    "clock": ["mode", "corner", "clock", "sinks", "min_ps", "max_ps", "skew_ps"],
    "note": ["mode", "corner", "clock", "registers"],
}


def read_rows(path):
    rows = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        record, *values = line.split("\t")
        if record not in FIELDS or len(values) != len(FIELDS[record]):
            raise ValueError(f"unread line in {path}: {line[:120]}")
        rows.append(dict(zip(["record"] + FIELDS[record], [record] + values)))
    return rows


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", nargs="+", type=Path, required=True)
    parser.add_argument("--mode", nargs="+", action="append", required=True, metavar=("NAME", "SDC"),
                        help="a mode and its constraint files")
    parser.add_argument("--liberty", nargs="+", action="append", required=True, metavar=("CORNER", "LIB"),
                        help="a corner and its Liberty files, cells first")
    parser.add_argument("--spef", help="extracted parasitics; {corner} stands for the corner name")
    parser.add_argument("--estimate", type=Path, dest="set_rc",
                        help="without a SPEF: estimate wires from placement with this RC setting")
    parser.add_argument("--typical", required=True, help="the typical corner")
    parser.add_argument("--typical-limit-ps", type=float, required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    if bool(args.spef) == bool(args.set_rc):
        sys.exit("clock_tree: give exactly one of --spef and --estimate")
    modes = {entry[0]: [Path(path) for path in entry[1:]] for entry in args.mode}
    corners = {entry[0]: [Path(path) for path in entry[1:]] for entry in args.liberty}
    if args.typical not in corners:
        sys.exit(f"clock_tree: the typical corner {args.typical} has no Liberty files")
    needed = [args.def_file] + args.lef + [path for paths in modes.values() for path in paths]
    needed += [path for paths in corners.values() for path in paths]
    if args.set_rc:
        needed.append(args.set_rc)
    spefs = {}
    for corner in corners:
        if args.spef:
            spefs[corner] = Path(args.spef.replace("{corner}", corner))
            needed.append(spefs[corner])
        else:
            spefs[corner] = None
    for name, paths in list(modes.items()) + list(corners.items()):
        if not paths:
            sys.exit(f"clock_tree: {name} has no files")
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        sys.exit("clock_tree: missing " + ", ".join(missing))

    corners = corner_copies(corners, args.work)

    # Sessions, one for each mode, with every corner
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda mode: run_session(args, mode, modes[mode], corners, spefs), modes))

    faults = []
    pins = []
    limits = []
    clocks = []
    notes = []
    for mode, output, error in outcomes:
        if error:
            faults.append(f"{mode}: {error}")
            continue
        try:
            rows = read_rows(output)
        except ValueError as error:
            faults.append(f"{mode}: {error}")
            continue
        pins += [row for row in rows if row["record"] == "pin"]
        limits += [row for row in rows if row["record"] == "limit"]
        clocks += [row for row in rows if row["record"] == "clock"]
        notes += [row for row in rows if row["record"] == "note"]

    # Limits: the typical figure, and the constraints' own clock-path limits
    violations = []
    worst = {}
    for row in pins:
        mode, corner, slew = row["mode"], row["corner"], float(row["slew_ps"])
        names = set(row["clocks"].split(","))
        bounds = []
        if corner == args.typical:
            bounds.append((args.typical_limit_ps, "typical"))
        for limit in limits:
            if limit["mode"] == mode and limit["corner"] == corner and \
                    (not limit["clocks"] or names & set(limit["clocks"].split(","))):
                bounds.append((float(limit["limit_ps"]), "constraints"))
        bound = min(bounds) if bounds else None
        key = (mode, corner, row["kind"])
        if key not in worst or slew > worst[key][0]:
            worst[key] = (slew, row["pin"])
        if bound and slew > bound[0]:
            violations.append((slew, bound, mode, corner, row))

    # Report
    lines = [f"clock tree of {args.def_file}",
             "parasitics: " + (args.spef if args.spef else f"estimated from placement ({args.set_rc})"),
             ""]
    header = f"{'mode':<6} {'corner':<6} {'pins':>6}  {'worst ps':>8}  " + \
             "  ".join(f"{kind:>8}" for kind in KINDS) + "  limit ps"
    lines += ["Worst clock-pin slew by kind (ps):", header]
    for mode in modes:
        for corner in corners:
            rows = [row for row in pins if row["mode"] == mode and row["corner"] == corner]
            if not rows:
                continue
            figures = [worst.get((mode, corner, kind)) for kind in KINDS]
            peak = max(figure[0] for figure in figures if figure)
            bound = [args.typical_limit_ps] if corner == args.typical else []
            bound += [float(limit["limit_ps"]) for limit in limits
                      if limit["mode"] == mode and limit["corner"] == corner]
            columns = "  ".join(f"{figure[0]:>8.1f}" if figure else f"{'-':>8}" for figure in figures)
            limit_text = f"{min(bound):>8.1f}" if bound else f"{'-':>8}"
            lines.append(f"{mode:<6} {corner:<6} {len(rows):>6}  {peak:>8.1f}  {columns}  {limit_text}")
    lines += ["", "Worst pin at each mode and corner:"]
    for mode in modes:
        for corner in corners:
            entries = [(value, kind) for (key_mode, key_corner, kind), value in worst.items()
                       if key_mode == mode and key_corner == corner]
            if entries:
                (slew, pin), kind = max(entries)
                lines.append(f"  {mode} {corner}: {slew:.1f} ps at {pin} ({kind})")
    lines += ["", "Insertion delay and skew at the registers (ps):",
              f"{'mode':<6} {'corner':<6} {'clock':<10} {'sinks':>6}  {'min':>8}  {'max':>8}  {'skew':>8}"]
    for row in clocks:
        figures = "  ".join(f"{row[key]:>8}" for key in ["min_ps", "max_ps", "skew_ps"])
        lines.append(f"{row['mode']:<6} {row['corner']:<6} {row['clock']:<10} {row['sinks']:>6}  {figures}")
    for row in notes:
        lines.append(f"{row['mode']} {row['corner']}: {row['registers']} registers of {row['clock']} have no "
                     "arrival, behind clock gates whose test enable is held at 1, and are left out above.")
    if not limits:
        lines.append("")
        lines.append("The constraints set no clock-path transition limit.")

    for slew, bound, mode, corner, row in sorted(violations, key=lambda item: -item[0])[:20]:
        faults.append(f"{mode} {corner}: {row['pin']} ({row['kind']}) {slew:.1f} ps over the "
                      f"{bound[1]} limit of {bound[0]:.1f} ps")
    if len(violations) > 20:
        faults.append(f"{len(violations) - 20} more pins over their limit")
    if not pins and not faults:
        faults.append("no clock pin was read")

    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("CLOCK TREE FAIL" if faults else "CLOCK TREE PASS")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
