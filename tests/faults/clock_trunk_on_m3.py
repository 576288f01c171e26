#!/usr/bin/env python3
# ============================================================================
# clock_trunk_on_m3.py   Deliberate fault: a clock trunk wire on M3
# ============================================================================

# A bad input on purpose, never a design file. It copies a routed DEF and
# moves one trunk wire of a clock net to M3, so the check must fail on it.

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: clock_trunk_on_m3.py IN.def OUT.def NET TRUNK_LAYERS")
source, target, net_name, layers = sys.argv[1:]
trunk = layers.split(",")

segment = re.compile(
    r"^(\s*(?:\+ ROUTED|NEW) )(" + "|".join(map(re.escape, trunk)) +
    r")((?: TAPER)? \( (\d+) (\d+) \) \( ([\d*]+) ([\d*]+) \))(.*)$")

with open(source) as stream:
    lines = stream.read().split("\n")

in_nets = False
in_net = False
moved = None
for index, line in enumerate(lines):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    if not in_nets:
        continue
    if re.match(r"^\s*- ", line):
        in_net = line.split()[1] == net_name
        continue
    if not in_net:
        continue
    found = segment.match(line)
    if not found:
        continue
    x0, y0 = int(found.group(4)), int(found.group(5))
    x1 = x0 if found.group(6) == "*" else int(found.group(6))
    y1 = y0 if found.group(7) == "*" else int(found.group(7))
    if abs(x1 - x0) + abs(y1 - y0) < 2000:
        continue
    lines[index] = found.group(1) + "M3" + found.group(3) + found.group(8)
    moved = (found.group(2), x0, y0, x1, y1)
    break

if moved is None:
    sys.exit(f"clock_trunk_on_m3: no trunk segment of 2 um or more on {net_name}")

with open(target, "w") as stream:
    stream.write("\n".join(lines))
print("clock_trunk_on_m3: %s %s (%d %d) (%d %d) moved to M3" % ((net_name,) + moved))
