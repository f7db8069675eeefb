#!/usr/bin/env python3
"""Check that each handed-over copy equals its source, byte for byte."""

import hashlib
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


failures = 0
for pair in sys.argv[1:]:
    source, copy = pair.split(":", 1)
    try:
        same = digest(source) == digest(copy)
    except OSError as error:
        print(f"FAIL {copy}: {error}")
        failures += 1
        continue
    if same:
        print(f"{copy} equals {source}")
    else:
        print(f"FAIL {copy} differs from {source}")
        failures += 1
if len(sys.argv) < 2 or failures:
    sys.exit(f"handoff_check_copies: {failures} of {len(sys.argv) - 1} copies differ or are missing")
print(f"handoff_check_copies: {len(sys.argv) - 1} copies equal their sources")
