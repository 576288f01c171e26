#!/usr/bin/env python3
# ============================================================================
# ir_over_budget.py   Deliberate fault: IR reports over budget or incomplete
# ============================================================================

# Bad inputs on purpose, never design data. From the hand-made reports in
# tests/cases/ir_summary it writes two copies that the IR summary must fail:
# over_budget, whose top VDD drop is 2.45%, and missing_file, which lacks
# the top's VSS current file.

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

print(f"ir_over_budget: wrote {over} and {missing}")
