#!/usr/bin/env python3
# ============================================================================
# unclassified_cells.py   Deliberate fault: cells that no class rule names
# ============================================================================

# A bad input on purpose, never a design file. It copies a routed DEF and
# either adds a buffer under a name that no rule knows (stray) or renames a
# tap cell, which then falls into a counted class (tap).

import re
import sys

if len(sys.argv) != 4 or sys.argv[3] not in ("stray", "tap"):
    sys.exit("usage: unclassified_cells.py IN.def OUT.def stray|tap")
source, target, kind = sys.argv[1:]

with open(source) as stream:
    lines = stream.read().split("\n")

start = next((i for i, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
if start is None:
    sys.exit(f"unclassified_cells: no COMPONENTS in {source}")

if kind == "stray":
    placed = re.compile(r"^\s*- \S+ \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    found = next((placed.match(line) for line in lines[start + 1:] if placed.match(line)), None)
    if found is None:
        sys.exit(f"unclassified_cells: no placed component in {source}")
    count = int(lines[start].split()[1]) + 1
    lines[start] = f"COMPONENTS {count} ;"
    lines.insert(start + 1, "    - stray_fault_buffer BUFx2_ASAP7_75t_L + PLACED ( %s %s ) N ;"
                 % (found.group(1), found.group(2)))
    print("unclassified_cells: stray_fault_buffer added")
else:
    tap = re.compile(r"^(\s*- )(TAP_TAPCELL_ROW_\S+)( TAPCELL_\S+ .*)$")
    index = next((i for i in range(start + 1, len(lines)) if tap.match(lines[i])), None)
    if index is None:
        sys.exit(f"unclassified_cells: no tap cell in {source}")
    found = tap.match(lines[index])
    lines[index] = found.group(1) + "renamed_fault_tap" + found.group(3)
    print(f"unclassified_cells: {found.group(2)} renamed to renamed_fault_tap")

with open(target, "w") as stream:
    stream.write("\n".join(lines))
