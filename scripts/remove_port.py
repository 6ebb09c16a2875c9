#!/usr/bin/env python3
# =============================================================================
# remove_port.py    a netlist copy with output ports turned into wires
# =============================================================================

import re
import sys

source, target, *ports = sys.argv[1:]
if not ports:
    sys.exit("remove_port.py: name at least one port")
text = open(source).read()
header_end = text.index(");")
header, body = text[:header_end], text[header_end:]
for port in ports:
    header, count = re.subn(rf"\s*\b{re.escape(port)}\b\s*,?", "", header, count=1)
    body, declared = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body,
                             count=1, flags=re.M)
    if count != 1 or declared != 1:
        sys.exit(f"remove_port.py: port {port} not found in {source}")
header = re.sub(r",\s*$", "", header)
open(target, "w").write(header + body)
