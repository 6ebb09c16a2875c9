#!/usr/bin/env python3
# =============================================================================
# scan_chains.py    trace the scan chains of a netlist
# =============================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

BUFFER = re.compile(r"^(BUFx|HB\d+xp67|CKBUF)")
INVERTER = re.compile(r"^(INVx|INVxp|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")
FLOP = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DHL|DLL)x")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, module):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.driver = {}
        self.loads = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                else:
                    self.loads.setdefault(bit, []).append(("port", name, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    sys.exit(f"scan_chains: no direction for {cell['type']}.{pin} ({name})")
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin))

    def bit(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin)
        if not bits or len(bits) != 1:
            return None
        return bits[0]

    def port_bit(self, name, index):
        port = self.ports.get(name)
        if port is None or index >= len(port["bits"]):
            return None
        return port["bits"][index]


def load_netlist(netlist, top, liberty_files, macro_models, work):
    json_path = work / "netlist.json"
    commands = [f"read_liberty -lib {path}" for path in liberty_files]
    commands += [f"read_verilog -sv -lib {path}" for path in macro_models]
    commands += [
        f"read_verilog {netlist}",
        f"hierarchy -top {top}",
        "flatten",
        "opt_clean",
        f"write_json {json_path}",
    ]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"scan_chains: yosys could not read {netlist}\n{result.stdout}{result.stderr}")
    design = json.loads(json_path.read_text())
    return Netlist(design["modules"][top])


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

# Ends of a scan path from one net: scan inputs of flops and output ports,
# reached through buffers and inverters, each with its number of inversions.
def scan_ends(netlist, start, inverted):
    ends = []
    pending = [(start, inverted)]
    seen = set()
    while pending:
        bit, parity = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for kind, name, pin in netlist.loads.get(bit, []):
            if kind == "port":
                if name == "scan_out":
                    ends.append(("port", name, pin, parity))
                continue
            master = netlist.cells[name]["type"]
            if pin == "SI":
                ends.append(("flop", name, pin, parity))
            elif BUFFER.match(master) and pin == "A":
                pending.append((netlist.bit(name, "Y"), parity))
            elif INVERTER.match(master) and pin == "A":
                pending.append((netlist.bit(name, "Y"), parity ^ 1))
    return ends


def clock_root(netlist, bit, cache):
    path = []
    while bit not in cache:
        path.append(bit)
        source = netlist.driver.get(bit)
        if source is None:
            root = "undriven"
            break
        kind, name, pin = source
        if kind == "port":
            root = name
            break
        master = netlist.cells[name]["type"]
        if BUFFER.match(master) or INVERTER.match(master):
            bit = netlist.bit(name, "A")
        elif CLOCK_GATE.match(master):
            bit = netlist.bit(name, "CLK")
        else:
            root = f"{master} {name}"
            break
        if bit is None or len(path) > 10000:
            root = "undriven"
            break
    else:
        root = cache[bit]
    for step in path:
        cache[step] = root
    return root


def trace_chain(netlist, index):
    start = netlist.port_bit("scan_in", index)
    if start is None:
        return None, 0, "no port scan_in[%d]" % index
    flops = []
    parity = 0
    bit = start
    visited = set()
    while True:
        ends = scan_ends(netlist, bit, parity)
        if not ends:
            where = flops[-1] if flops else f"scan_in[{index}]"
            return flops, parity, f"the scan path ends after {where} without reaching scan_out"
        if len(ends) > 1:
            names = ", ".join(f"{end[1]}" for end in ends[:4])
            return flops, parity, f"the scan path forks into {names}"
        kind, name, pin, parity = ends[0]
        if kind == "port":
            if pin != index:
                return flops, parity, f"the chain reaches scan_out[{pin}], not scan_out[{index}]"
            if not flops:
                return flops, parity, "the chain is empty"
            return flops, parity, None
        if name in visited:
            return flops, parity, f"the chain loops at {name}"
        visited.add(name)
        flops.append(name)
        output = "QN" if "QN" in netlist.cells[name]["connections"] else "Q"
        if output == "QN":
            parity ^= 1
        bit = netlist.bit(name, output)
        if bit is None:
            return flops, parity, f"{name} has no {output} net"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", default="trigger_engine")
    parser.add_argument("--liberty", nargs="+", type=Path, required=True)
    parser.add_argument("--macro-model", nargs="*", type=Path, default=[])
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--clock", nargs=2, action="append", metavar=("CHAINS", "PORT"),
                        required=True, help="chain range such as 0-14 and its clock port")
    parser.add_argument("--plusargs", type=Path, required=True)
    parser.add_argument("--order", type=Path, required=True)
    args = parser.parse_args()

    for path in [args.netlist] + args.liberty + args.macro_model:
        if not path.is_file():
            sys.exit(f"scan_chains: missing {path}")

    expected_clock = {}
    for chains, port in args.clock:
        first, _, last = chains.partition("-")
        for index in range(int(first), int(last or first) + 1):
            expected_clock[index] = port
    if sorted(expected_clock) != list(range(args.chains)):
        sys.exit("scan_chains: --clock must give every chain exactly one clock")

    work = args.plusargs.parent
    work.mkdir(parents=True, exist_ok=True)
    netlist = load_netlist(args.netlist, args.top, args.liberty, args.macro_model, work)

    # Chains
    faults = []
    lengths = []
    inversions = []
    on_chain = set()
    cache = {}
    order_lines = []
    print(f"{'chain':>5}  {'flops':>6}  {'invert':>6}  clock")
    for index in range(args.chains):
        flops, parity, fault = trace_chain(netlist, index)
        flops = flops or []
        on_chain.update(flops)
        roots = {clock_root(netlist, netlist.bit(name, "CLK"), cache) for name in flops}
        clock = ",".join(sorted(roots)) if roots else "-"
        print(f"{index:>5}  {len(flops):>6}  {parity:>6}  {clock}")
        if fault:
            faults.append(f"chain {index}: {fault}")
        wrong = roots - {expected_clock[index]}
        if wrong:
            faults.append(f"chain {index}: flops clocked from {', '.join(sorted(wrong))}, "
                          f"not {expected_clock[index]}")
        lengths.append(len(flops))
        inversions.append(parity)
        order_lines += [f"{index} {position} {name}" for position, name in enumerate(flops)]

    # Flops off every chain
    sequential = [name for name, cell in netlist.cells.items() if FLOP.match(cell["type"])]
    loose = sorted(set(sequential) - on_chain)
    for name in loose[:10]:
        faults.append(f"flop {name} ({netlist.cells[name]['type']}) is on no chain")
    if len(loose) > 10:
        faults.append(f"{len(loose) - 10} more flops are on no chain")
    latches = [name for name, cell in netlist.cells.items() if LATCH.match(cell["type"])]
    print(f"flops {len(sequential)}, on chains {len(on_chain)}, latches {len(latches)} (not scanned)")

    args.order.write_text("".join(line + "\n" for line in order_lines))
    if args.plusargs.exists():
        args.plusargs.unlink()
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print("SCAN CHAINS FAIL")
        sys.exit(1)

    plusargs = [f"+chains={args.chains}"]
    plusargs += [f"+length_{index}={length}" for index, length in enumerate(lengths)]
    plusargs += [f"+invert_{index}={parity}" for index, parity in enumerate(inversions)]
    args.plusargs.write_text("\n".join(plusargs) + "\n")
    print(f"scan_chains: {args.chains} chains traced, order in {args.order}")


if __name__ == "__main__":
    main()
