#!/usr/bin/env python3
# ============================================================================
# open_hold_buffer.py   Deliberate fault: a hold buffer chain without sink
# ============================================================================

# A bad input on purpose, never a design file. It copies a routed DEF and
# cuts the first hold buffer's output net that fits on one line: either the
# buffer's output pin is taken off the net (open) or its loads are (unloaded).

import re
import sys

if len(sys.argv) != 4 or sys.argv[3] not in ("open", "unloaded"):
    sys.exit("usage: open_hold_buffer.py IN.def OUT.def open|unloaded")
source, target, kind = sys.argv[1:]

with open(source) as stream:
    lines = stream.read().split("\n")

header = re.compile(r"^(\s*- \S+ )((?:\( \S+ \S+ \) )+)(\+ USE SIGNAL.*)$")
output = re.compile(r"\( (hold\d+) Y \) ")

in_nets = False
cut = None
for index, line in enumerate(lines):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    found = header.match(line) if in_nets else None
    driver = output.search(found.group(2)) if found else None
    if driver is None:
        continue
    if kind == "open":
        pins = found.group(2).replace(driver.group(0), "")
    else:
        pins = driver.group(0)
    if pins.strip():
        lines[index] = found.group(1) + pins + found.group(3)
        cut = (driver.group(1), index + 1)
        break

if cut is None:
    sys.exit(f"open_hold_buffer: no hold buffer output net on one line in {source}")

with open(target, "w") as stream:
    stream.write("\n".join(lines))
print("open_hold_buffer: %s %s, net on line %d" % (cut[0], kind, cut[1]))
