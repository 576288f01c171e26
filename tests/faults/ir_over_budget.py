#!/usr/bin/env python3
# ============================================================================
# ir_over_budget.py   Deliberate fault: IR reports over budget or incomplete
# ============================================================================

# Bad inputs on purpose, never design data. From the hand-made reports in
# tests/cases/ir_summary it writes four copies that the IR summary must fail:
# over_budget, whose top VDD drop is 2.45%, missing_file, which lacks the
# top's VSS current file, no_block_current, whose top run feeds nothing into
# the strips' M6 pins, and top_without_blocks, whose top power leaves out
# the strips' own power.

import json
import shutil
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: ir_over_budget.py CASES_FOLDER OUT_FOLDER")
cases, out = Path(sys.argv[1]), Path(sys.argv[2])

over = out / "over_budget"
shutil.rmtree(over, ignore_errors=True)
shutil.copytree(cases, over)
report_path = over / "mxu_tile" / "report.json"
report = json.loads(report_path.read_text())
for item in report["checks"]["ir"]["items"]:
    if item["name"] == "drop/VDD":
        item["text"] = "2.45 % (at most 2), 17.2 mV at u_cell (10.5, 20.25)"
        item["status"] = "fail"
report["figures"]["ir_drop_pct"] = 2.45
report["figures"]["ir_drop_mv"] = 17.2
report_path.write_text(json.dumps(report, indent=1))

missing = out / "missing_file"
shutil.rmtree(missing, ignore_errors=True)
shutil.copytree(cases, missing)
(missing / "mxu_tile" / "ir" / "VSS.current.csv").unlink()

unfed = out / "no_block_current"
shutil.rmtree(unfed, ignore_errors=True)
shutil.copytree(cases, unfed)
for net in ("VDD", "VSS"):
    current_path = unfed / "mxu_tile" / "ir" / f"{net}.current.csv"
    lines = current_path.read_text().splitlines(keepends=True)
    current_path.write_text("".join(line for line in lines if not line.startswith("M6,")))

alone = out / "top_without_blocks"
shutil.rmtree(alone, ignore_errors=True)
shutil.copytree(cases, alone)
report_path = alone / "mxu_tile" / "report.json"
report = json.loads(report_path.read_text())
report["figures"]["power_mw"] = 67.9
report_path.write_text(json.dumps(report, indent=1))

print(f"ir_over_budget: wrote {over}, {missing}, {unfed} and {alone}")
