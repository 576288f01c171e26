#!/usr/bin/env python3
# ============================================================================
# alter_record_digest.py   Record copy with one file's digest altered
# ============================================================================
"""Usage: alter_record_digest.py RECORD NAME OUTPUT"""

import re
import sys

record, name, output = sys.argv[1:4]
lines = open(record).read().split("\n")
for index, line in enumerate(lines):
    if line.strip() == f"* - ``{name}``":
        for follow in range(index + 1, index + 5):
            match = re.match(r"(\s*- ``)([0-9a-f]{64})(``\s*)$", lines[follow])
            if match:
                digest = match.group(2)
                altered = digest[:-1] + ("1" if digest[-1] == "0" else "0")
                lines[follow] = match.group(1) + altered + match.group(3)
                open(output, "w").write("\n".join(lines))
                sys.exit(0)
raise SystemExit(f"alter_record_digest: no digest for {name} in {record}")
