#!/usr/bin/env python3
# =============================================================================
# entries_copy.py    patched RTL and bench copy at another table size
# =============================================================================

"""Copy of the patched RTL and bench at another table size, with its own
design file and sign-off configuration. The bench may not override
parameters, so the size is written into the copy's source.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

TOP_FILE   = "rtl/trigger_engine.sv"
BENCH_FILE = "tb/trigger_engine_tb.sv"


def replace_once(path, pattern, replacement):
    with open(path) as source:
        text = source.read()
    text, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        sys.exit("%s: %d matches of %r, expected 1" % (path, count, pattern))
    with open(path, "w") as target:
        target.write(text)


def toml_string(value):
    return json.dumps(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the copy, emptied first")
    parser.add_argument("--entries", type=int, required=True)
    parser.add_argument("--patch", action="append", default=[], help="applied in the order given")
    parser.add_argument("--source-design", default="design.json", help="names the unpatched RTL and bench")
    parser.add_argument("--design", required=True, help="design file whose other keys the copy keeps")
    parser.add_argument("--config", required=True, help="configuration whose include and macros the copy keeps")
    parser.add_argument("--name", required=True)
    parser.add_argument("--programs", help="folder of the bench programs, in place of tests/cases")
    parser.add_argument("--max-errors", type=int, help="errors before a run stops, for diagnosis only")
    arguments = parser.parse_args()

    with open(arguments.source_design) as source:
        source_design = json.load(source)
    rtl_files   = source_design["files"]
    bench_files = source_design["bench"]["files"]

    # Copy and patch
    out = arguments.out.rstrip("/")
    shutil.rmtree(out, ignore_errors=True)
    for path in rtl_files + bench_files:
        os.makedirs(os.path.join(out, os.path.dirname(path)), exist_ok=True)
        shutil.copy(path, os.path.join(out, path))
    for patch in arguments.patch:
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--fuzz=0", "-d", out], stdin=stream,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            sys.exit("%s does not apply:\n%s" % (patch, result.stdout))

    # Table size
    replace_once(os.path.join(out, TOP_FILE), r"^(\s*parameter int\s+ENTRIES\s*=\s*)32\b",
                 r"\g<1>%d" % arguments.entries)
    replace_once(os.path.join(out, BENCH_FILE), r"^(\s*localparam int TABLE_ENTRIES\s*=\s*)32\b",
                 r"\g<1>%d" % arguments.entries)

    # Programs and error limit
    data = None
    if arguments.programs:
        programs = arguments.programs.rstrip("/")
        replace_once(os.path.join(out, BENCH_FILE), r'\{"tests/cases/", test_name',
                     '{"%s/", test_name' % programs)
        data = [programs]
    if arguments.max_errors:
        replace_once(os.path.join(out, BENCH_FILE), r"^(\s*localparam int MAX_ERRORS\s*=\s*)\d+",
                     r"\g<1>%d" % arguments.max_errors)

    # Design file
    with open(arguments.design) as source:
        design = json.load(source)
    design["files"] = [os.path.join(out, path) for path in rtl_files]
    design["bench"]["files"] = [os.path.join(out, path) for path in bench_files]
    if data:
        design["bench"]["data"] = data
    design_path = os.path.join(out, "design.json")
    with open(design_path, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")

    # Configuration
    with open(arguments.config, "rb") as source:
        config = tomllib.load(source)
    lines = ["include = %s" % toml_string(config["include"]),
             "name    = %s" % toml_string(arguments.name),
             "design  = %s" % toml_string(design_path)]
    for macro in config.get("macro", []):
        lines += ["", "[[macro]]",
                  "name  = %s" % toml_string(macro["name"]),
                  "model = [%s]" % ", ".join(toml_string(path) for path in macro["model"])]
    with open(os.path.join(out, "signoff.toml"), "w") as target:
        target.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
