#!/usr/bin/env python3
# ============================================================================
# ir_summary.py   Static IR drop per rail against the shared budget
# ============================================================================

import argparse
import csv
import json
import re
import sys
from pathlib import Path

DROP_TEXT = re.compile(r"^\s*([-+\d.eE]+) % \(at most ([-+\d.eE]+)\), ([-+\d.eE]+) mV at (.+)$")


class Missing(Exception):
    pass


def file_stem(net):
    return re.sub(r"[^\w.!-]", "_", net)


def read_rows(path, header):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or [name.strip() for name in rows[0]][:len(header)] != header:
        raise Missing(f"{path} does not start with the header {','.join(header)}")
    if len(rows) < 2:
        raise Missing(f"{path} holds no rows")
    return rows[1:]


def layer_order(name):
    found = re.fullmatch(r"[A-Za-z]+(\d+)", name.strip())
    if not found:
        raise Missing(f"layer {name!r} has no number")
    return int(found.group(1))


# The grid is fed only on its top layer, so every ampere the rail carries
# crosses the vias between that layer and the one below.
def rail_current(path):
    rows = read_rows(path, ["Node0 Layer", "Node0 X location", "Node0 Y location",
                            "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"])
    segments = []
    for number, row in enumerate(rows, start=2):
        try:
            segments.append((layer_order(row[0]), layer_order(row[3]), abs(float(row[6]))))
        except (IndexError, ValueError, Missing) as error:
            raise Missing(f"{path} line {number} is not a segment: {error}")
    top = max(max(low, high) for low, high, _ in segments)
    crossing = [amperes for low, high, amperes in segments if (low == top) != (high == top)]
    if not crossing:
        raise Missing(f"{path} has no via below its top layer")
    return sum(crossing), max(amperes for _, _, amperes in segments)


def level_drops(folder):
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Missing(f"{report_path} is missing")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{report_path} is not JSON: {error}")

    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Missing(f"{report_path} has no ir check")
    for name in ("ir_drop_pct", "ir_drop_mv"):
        if not isinstance(report.get("figures", {}).get(name), (int, float)):
            raise Missing(f"{report_path} has no figure {name}")

    rails = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        found = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not found:
            raise Missing(f"{report_path}: {item['name']} gave no drop ({item.get('text', '')})")
        percent, _, millivolts, where = found.groups()
        percent, millivolts = float(percent), float(millivolts)
        current, worst_segment = rail_current(folder / "ir" / f"{file_stem(net)}.current.csv")
        read_rows(folder / "ir" / f"{file_stem(net)}.voltage.csv",
                  ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"])
        rails[net] = {"percent": percent, "millivolts": millivolts, "where": where,
                      "amperes": current, "segment": worst_segment}
    if not rails:
        raise Missing(f"{report_path}: the ir check names no rail ({check.get('status')})")

    worst = max(rail["percent"] for rail in rails.values())
    if abs(worst - report["figures"]["ir_drop_pct"]) > 1e-3 * max(1.0, worst):
        raise Missing(f"{report_path}: ir_drop_pct {report['figures']['ir_drop_pct']} is not the worst rail's {worst}")
    power = report.get("figures", {}).get("power_mw")
    return rails, power


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both levels against the shared budget")
    parser.add_argument("--strip", default="build/signoff/mxu_strip", help="sign-off output of the strip")
    parser.add_argument("--top", default="build/signoff/mxu_tile", help="sign-off output of the top")
    parser.add_argument("--strip-budget", type=float, default=1.0, help="strip share, percent")
    parser.add_argument("--top-budget", type=float, default=2.0, help="top share, percent")
    parser.add_argument("--total-budget", type=float, default=3.0, help="both levels, percent")
    args = parser.parse_args()

    levels = (("mxu_strip", Path(args.strip), args.strip_budget), ("mxu_tile", Path(args.top), args.top_budget))
    failed = False
    found = {}
    for level, folder, budget in levels:
        try:
            found[level] = level_drops(folder)
        except Missing as error:
            print(f"ir_summary: {level}: {error}")
            failed = True

    if len(found) < len(levels):
        print("ir_summary: FAIL")
        return 1

    print(f"{'level':<10} {'rail':<6} {'drop %':>7} {'mV':>7} {'budget %':>9} {'current mA':>11} "
          f"{'P/V mA':>8} {'worst segment mA':>17}  verdict")
    for level, folder, budget in levels:
        rails, power = found[level]
        for net, rail in sorted(rails.items()):
            volts = rail["millivolts"] / rail["percent"] / 10.0 if rail["percent"] > 0 else None
            estimate = f"{power / volts:8.2f}" if power and volts else f"{'-':>8}"
            verdict = "pass" if rail["percent"] <= budget else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{level:<10} {net:<6} {rail['percent']:7.3f} {rail['millivolts']:7.2f} {budget:9.1f} "
                  f"{1e3 * rail['amperes']:11.2f} {estimate} {1e3 * rail['segment']:17.3f}  {verdict}")

    strip_rails, top_rails = found["mxu_strip"][0], found["mxu_tile"][0]
    for net in sorted(set(strip_rails) | set(top_rails)):
        if net not in strip_rails or net not in top_rails:
            print(f"ir_summary: rail {net} is analysed at one level only")
            failed = True
            continue
        total = strip_rails[net]["percent"] + top_rails[net]["percent"]
        verdict = "pass" if total <= args.total_budget else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{'both':<10} {net:<6} {total:7.3f} {'':>7} {args.total_budget:9.1f} {'':>11} {'':>8} {'':>17}  {verdict}")

    print("ir_summary: FAIL" if failed else "ir_summary: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
