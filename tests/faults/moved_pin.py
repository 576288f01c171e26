#!/usr/bin/env python3
# ============================================================================
# moved_pin.py   Deliberate fault: one pin moved along its edge
# ============================================================================

# A bad input on purpose, never a design file. It copies an abstract and
# its pin order file and moves the first input pin of the pin order 1 um
# along its edge in both.

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: moved_pin.py IN.lef IN.csv OUT.lef OUT.csv")
lef_in, csv_in, lef_out, csv_out = sys.argv[1:]
SHIFT = 1.0

rows = open(csv_in).read().split("\n")
index = next((number for number, row in enumerate(rows) if re.match(r"^[^#,]+,input,", row)), None)
if index is None:
    sys.exit(f"moved_pin: no input pin in {csv_in}")
fields = rows[index].split(",")
pin, edge = fields[0], fields[2]
along = 5 if edge in ("north", "south") else 6
fields[along] = f"{float(fields[along]) + SHIFT:.4f}"
rows[index] = ",".join(fields)

lines = open(lef_in).read().split("\n")
start = next((number for number, line in enumerate(lines) if line.split() == ["PIN", pin]), None)
if start is None:
    sys.exit(f"moved_pin: no pin {pin} in {lef_in}")
moved = 0
for number in range(start, len(lines)):
    words = lines[number].split()
    if words == ["END", pin]:
        break
    if words and words[0] == "RECT":
        values = [float(word) for word in words[1:5]]
        for position in ((0, 2) if along == 5 else (1, 3)):
            values[position] += SHIFT
        text = " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in values)
        lines[number] = re.sub(r"RECT.*;", f"RECT  {text} ;", lines[number])
        moved += 1
if moved == 0:
    sys.exit(f"moved_pin: pin {pin} has no rectangle in {lef_in}")

open(csv_out, "w").write("\n".join(rows))
open(lef_out, "w").write("\n".join(lines))
print(f"moved_pin: {pin} moved {SHIFT:g} um along the {edge} edge")
