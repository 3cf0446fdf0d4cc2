#!/usr/bin/env python3
import hashlib
import os
import sys

stamp, inputs = sys.argv[1], sys.argv[2:]
digest = hashlib.sha256()
for item in inputs:
    digest.update(item.encode())
    if os.path.isfile(item):
        with open(item, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    elif item.startswith("FILE:"):
        sys.exit(f"stamp: missing input {item[5:]}")
text = digest.hexdigest() + "\n"
if not os.path.exists(stamp) or open(stamp).read() != text:
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)
