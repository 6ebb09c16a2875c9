#!/usr/bin/env python3
# =============================================================================
# stage_inputs.py    content hash of a stage's inputs and settings
# =============================================================================

import hashlib
import os
import sys

# The stamp is rewritten only when the hash changes, so make redoes a stage
# when its inputs' content changes and not when their dates do.
stamp = sys.argv[1]
words = sys.argv[2:]
split = words.index("--") if "--" in words else len(words)
files, settings = words[:split], words[split + 1:]

digest = hashlib.sha256()
for path in files:
    if not os.path.isfile(path):
        sys.exit(f"stage_inputs.py: missing input {path}")
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
digest.update(" ".join(settings).encode())
text = digest.hexdigest() + "\n"

old = open(stamp).read() if os.path.exists(stamp) else ""
if old != text:
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)
