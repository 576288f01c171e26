#!/usr/bin/env python3
# ============================================================================
# float_spare_clock.py   Netlist copy with a spare flop clock left undriven
# ============================================================================
"""Usage: float_spare_clock.py NETLIST OUTPUT

Deliberate test bug: the clock pin of the first spare flop is moved from its
tie net to a new net that nothing drives, so the flop is unclocked without
being tied."""

import re
import sys

netlist, output = sys.argv[1:3]
text = open(netlist).read()
match = re.search(r"(SDFH\w+\s+(spare_\w+_flop\d+)\s*\(\.CLK\()(\w+)\)", text)
if not match:
    raise SystemExit(f"float_spare_clock: no spare flop in {netlist}")
text = text[:match.start(3)] + "spare_floating_clock" + text[match.end(3):]
module = re.search(r"^module\s+\w+\s*\([^;]*\);\n", text, re.M)
if not module:
    raise SystemExit(f"float_spare_clock: no module header in {netlist}")
text = text[:module.end()] + " wire spare_floating_clock;\n" + text[module.end():]
open(output, "w").write(text)
print(f"float_spare_clock: {match.group(2)}/CLK left undriven in {output}")
