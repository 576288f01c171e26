#!/usr/bin/env python3
# ============================================================================
# floorplan_violations.py   Deliberate fault: keep-out, channel and Vt misses
# ============================================================================

# A bad input on purpose, never a design file. It copies a placed or routed
# DEF and breaks targets. In the top, a logic cell is moved into the
# south-east keep-out, an M3 wire is added there, and the last strip is
# moved 4 um east, so that its channel grows past 10 um. In the strip, 45% of the logic cells take SLVT masters,
# which puts the whole tile over 35%.

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: floorplan_violations.py IN.def OUT.def")
source, target = sys.argv[1:]

component = re.compile(r"^(\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;)$")
logic = re.compile(r"^(?!TAPCELL|FILLER|DECAP)\S+_ASAP7_75t_L$")

with open(source) as stream:
    lines = stream.read().split("\n")

die = next(re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line) for line in lines
           if line.startswith("DIEAREA"))
units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
die_right, die_bottom = int(die.group(3)), int(die.group(2))

strips = []
logic_lines = []
in_components = False
for index, line in enumerate(lines):
    if line.startswith("COMPONENTS"):
        in_components = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    found = in_components and component.match(line)
    if not found:
        continue
    if found.group(3) == "mxu_strip":
        strips.append((int(found.group(4)), index, found))
    elif logic.match(found.group(3)):
        logic_lines.append((index, found))

if not logic_lines:
    sys.exit("floorplan_violations: no logic cells in the DEF")

if not strips:
    for index, found in logic_lines[:int(0.45 * len(logic_lines)) + 1]:
        lines[index] = lines[index].replace(f" {found.group(3)} ", f" {found.group(3)[:-1]}SL ", 1)
    with open(target, "w") as stream:
        stream.write("\n".join(lines))
    print(f"floorplan_violations: {int(0.45 * len(logic_lines)) + 1} of {len(logic_lines)} cells to SLVT")
    sys.exit(0)

index, found = logic_lines[0]
lines[index] = f"{found.group(1)}{die_right - 20 * units} {die_bottom + 20 * units}{found.group(6)}"
moved = found.group(2)

_, index, found = max(strips)
lines[index] = f"{found.group(1)}{int(found.group(4)) + 4 * units} {found.group(5)}{found.group(6)}"
shifted = found.group(2)

nets = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
routed = next((index for index, line in enumerate(lines) if index > nets and line.lstrip().startswith("+ ROUTED ")), None)
if routed is None:
    sys.exit("floorplan_violations: no routed net in the DEF")
wire_y = die_bottom + 10 * units
lines.insert(routed + 1, f"      NEW M3 ( {die_right - 10 * units} {wire_y} ) ( {die_right - 5 * units} * )")

with open(target, "w") as stream:
    stream.write("\n".join(lines))
print(f"floorplan_violations: {moved} into the keep-out, an M3 wire there, {shifted} 4 um east")
