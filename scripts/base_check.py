#!/usr/bin/env python3
# ============================================================================
# base_check.py   Layout files against a release's hand-off record
# ============================================================================
"""Usage: base_check.py RECORD BUILD_DIR FILE...

Each FILE is named as in the record (mxu_strip/mxu_strip.gds) and is read
from BUILD_DIR/LEVEL/final/. The check fails unless every file exists and
its SHA-256 equals the record's.
"""

import hashlib
import os
import re
import sys


def record_hashes(path):
    hashes = {}
    name = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*\* - ``([^`]+)``\s*$", line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*- ``([0-9a-f]{64})``\s*$", line)
            if match and name:
                hashes[name] = match.group(1)
                name = None
    return hashes


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    record, build_dir, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    hashes = record_hashes(record)
    failures = 0
    for name in names:
        level, file_name = name.split("/", 1)
        path = os.path.join(build_dir, level, "final", file_name)
        if name not in hashes:
            print(f"base_check: FAIL {name}: not in {record}")
            failures += 1
            continue
        if not os.path.exists(path):
            print(f"base_check: FAIL {name}: {path} missing")
            failures += 1
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != hashes[name]:
            print(f"base_check: FAIL {name}: {digest.hexdigest()} against {hashes[name]}")
            failures += 1
        else:
            print(f"base_check: {name} matches")
    if failures:
        raise SystemExit(f"base_check: {failures} of {len(names)} files differ from {record}")
    print(f"base_check: all {len(names)} files match {record}")


if __name__ == "__main__":
    main()
