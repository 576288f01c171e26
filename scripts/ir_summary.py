#!/usr/bin/env python3
# ============================================================================
# ir_summary.py   Static IR drop per rail against the shared budget
# ============================================================================

import argparse
import csv
import json
import re
import sys
import tomllib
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
# crosses the vias between that layer and the one below. In a mesh fed at
# many points some current crosses them twice, so this sum can exceed P/V.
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


# ----------------------------------------------------------------------------
# Current drawn by the hardened blocks at the top
# ----------------------------------------------------------------------------

# The top's drop only counts if its mesh carries the blocks' current too, so
# each block instance must draw its own signed-off power through the vias
# onto its supply pins, and the top's power must be its own plus the blocks'.

def block_abstract(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    name = size = None
    supply_layers = set()
    pin_use = None
    in_port = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and name is None:
            name = words[1]
        elif words[0] == "SIZE" and size is None and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin_use, in_port = None, False
        elif words[0] == "USE" and len(words) >= 2:
            pin_use = words[1].rstrip(";")
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "END" and in_port and len(words) == 1:
            in_port = False
        elif words[0] == "LAYER" and in_port and pin_use in ("POWER", "GROUND"):
            supply_layers.add(words[1].rstrip(";"))
    if name is None or size is None:
        raise Missing(f"{path} has no MACRO with a SIZE")
    if len(supply_layers) != 1:
        raise Missing(f"{path}: supply pins on {sorted(supply_layers) or 'no layer'}, one layer expected")
    return name, size, supply_layers.pop()


def block_outlines(def_path, master, size):
    if not def_path.is_file():
        raise Missing(f"{def_path} is missing")
    units = None
    outlines = {}
    text = def_path.read_text()
    found = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not found:
        raise Missing(f"{def_path} has no UNITS DISTANCE")
    units = float(found.group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Missing(f"{def_path} has no COMPONENTS section")
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for instance, cell, x, y, orient in pattern.findall(section.group(1)):
        if cell != master:
            continue
        width, height = size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])
        left, bottom = int(x) / units, int(y) / units
        outlines[instance.replace("\\", "")] = (left, bottom, left + width, bottom + height)
    if not outlines:
        raise Missing(f"{def_path} places no instance of {master}")
    return outlines


def pin_currents(path, pin_layer, outlines):
    rows = read_rows(path, ["Node0 Layer", "Node0 X location", "Node0 Y location",
                            "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"])
    above = f"{re.match(r'[A-Za-z]+', pin_layer).group(0)}{layer_order(pin_layer) + 1}"
    drawn = {instance: 0.0 for instance in outlines}
    for number, row in enumerate(rows, start=2):
        if {row[0].strip(), row[3].strip()} != {pin_layer, above}:
            continue
        try:
            x, y, amperes = float(row[1]), float(row[2]), abs(float(row[6]))
        except (IndexError, ValueError) as error:
            raise Missing(f"{path} line {number} is not a segment: {error}")
        for instance, (left, bottom, right, top) in outlines.items():
            if left <= x <= right and bottom <= y <= top:
                drawn[instance] += amperes
    return drawn


def own_power_mw(folder, limits_path):
    table = folder / "power" / "instances.tsv"
    if not table.is_file():
        raise Missing(f"{table} is missing")
    if not limits_path.is_file():
        raise Missing(f"{limits_path} is missing")
    estimates = tomllib.loads(limits_path.read_text()).get("power", {}).get("macro_mw", {})
    watts = 0.0
    added_mw = 0.0
    with open(table, newline="") as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or rows[0][:2] != ["instance", "cell"] or rows[0][-1] != "total_w":
        raise Missing(f"{table} does not start with the header instance, cell, ..., total_w")
    for number, row in enumerate(rows[1:], start=2):
        try:
            watts += float(row[-1])
        except (IndexError, ValueError) as error:
            raise Missing(f"{table} line {number} has no power: {error}")
        added_mw += estimates.get(row[1], 0.0)
    return 1e3 * watts + added_mw


def block_balance(args, found):
    strip_rails, strip_power = found["mxu_strip"]
    top_rails, top_power = found["mxu_tile"]
    try:
        master, size, pin_layer = block_abstract(Path(args.block_lef))
        outlines = block_outlines(Path(args.top_def), master, size)
        own = own_power_mw(Path(args.top), Path(args.top_limits))
        if not strip_power or not top_power:
            raise Missing("a level's report has no power_mw")
        drawn = {net: pin_currents(Path(args.top) / "ir" / f"{file_stem(net)}.current.csv", pin_layer, outlines)
                 for net in sorted(top_rails)}
    except Missing as error:
        print(f"ir_summary: block current: {error}")
        return False

    passed = True
    print(f"{'instance':<10} {'rail':<6} {'at ' + pin_layer + ' pins mA':>15} {'expected mA':>12}  verdict")
    for net, by_instance in drawn.items():
        rail = strip_rails.get(net)
        if rail is None or rail["percent"] <= 0:
            print(f"ir_summary: rail {net} has no supply voltage at the strip")
            passed = False
            continue
        volts = rail["millivolts"] / rail["percent"] / 10.0
        expected = strip_power / volts
        for instance, amperes in sorted(by_instance.items()):
            good = abs(1e3 * amperes - expected) <= args.tolerance * expected
            passed &= good
            print(f"{instance:<10} {net:<6} {1e3 * amperes:15.2f} {expected:12.2f}  {'pass' if good else 'FAIL'}")

    blocks = len(outlines) * strip_power
    gap = top_power - own - blocks
    good = abs(gap) <= args.tolerance * top_power
    passed &= good
    print(f"top power {top_power:.2f} mW = own {own:.2f} + {len(outlines)} x {strip_power:.2f} mW of {master} "
          f"(difference {gap:+.2f} mW)  {'pass' if good else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both levels against the shared budget")
    parser.add_argument("--strip", default="build/signoff/mxu_strip", help="sign-off output of the strip")
    parser.add_argument("--top", default="build/signoff/mxu_tile", help="sign-off output of the top")
    parser.add_argument("--strip-budget", type=float, default=1.0, help="strip share, percent")
    parser.add_argument("--top-budget", type=float, default=2.0, help="top share, percent")
    parser.add_argument("--total-budget", type=float, default=3.0, help="both levels, percent")
    parser.add_argument("--top-def", default="build/mxu_tile/final/mxu_tile.def", help="the top's final DEF")
    parser.add_argument("--block-lef", default="build/mxu_strip/final/mxu_strip.lef", help="the strip's abstract")
    parser.add_argument("--top-limits", default="signoff/mxu_tile.limits.toml", help="the top's macro estimates")
    parser.add_argument("--tolerance", type=float, default=0.02, help="current balance, relative")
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

    print(f"{'level':<10} {'rail':<6} {'drop %':>7} {'mV':>7} {'budget %':>9} {'vias mA':>11} "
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

    failed |= not block_balance(args, found)

    print("ir_summary: FAIL" if failed else "ir_summary: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
