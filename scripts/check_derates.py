#!/usr/bin/env python3
# ============================================================================
# check_derates.py   Corner derates in resolved constraints
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

ROLES = {"ss": "slow", "tt": "typical", "ff": "fast"}
NUMBER = re.compile(r"\d+(\.\d*)?|\.\d+")


class Malformed(Exception):
    pass


def logical_lines(text):
    return re.sub(r"\\\n", " ", text).splitlines()


# A derate without -data or -clock, a delay kind or an edge covers both.
# The timer merges equal derates that way when it writes them, so each
# command is keyed by every kind, edge and path it covers.
def derate_keys(words):
    kinds = ["cell"] if "-cell_delay" in words else ["net"] if "-net_delay" in words else ["cell", "net"]
    edges = ["late"] if "-late" in words else ["early"] if "-early" in words else ["early", "late"]
    paths = ["clock"] if "-clock" in words else ["data"] if "-data" in words else ["data", "clock"]
    operands = [word for word in words[1:] if not word.startswith("-")]
    if not operands:
        raise Malformed(f"derate without a value: {' '.join(words)}")
    target = "cells" if len(operands) > 1 else "design"
    keys = [(kind, edge, path, target) for kind in kinds for edge in edges for path in paths]
    return keys, operands[0]


# The committed constraints take their cell derates from a dict by role
# and assign them with lassign, and every other value is written out
def expected_derates(constraints):
    text = constraints.read_text()
    found = re.search(r"lassign\s+\[dict get \$\w+ \$role\]\s+([\w\s]+?)\s*$", text.replace("\\\n", " "), re.M)
    if not found:
        raise Malformed(f"{constraints}: no lassign of the derates by role")
    names = found.group(1).split()

    tables = {}
    for role, values in re.findall(r"^\s*(slow|typical|fast)\s+\{([^}]*)\}", text, re.M):
        numbers = values.split()
        if len(numbers) != len(names) or not all(NUMBER.fullmatch(number) for number in numbers):
            raise Malformed(f"{constraints}: derates of {role} are not {len(names)} numbers")
        tables[role] = dict(zip(names, numbers))
    if set(tables) != set(ROLES.values()):
        raise Malformed(f"{constraints}: derates for {sorted(tables)}, not for every role")

    commands = [line.split() for line in logical_lines(text) if line.strip().startswith("set_timing_derate")]
    if not commands:
        raise Malformed(f"{constraints}: no set_timing_derate")
    expected = {}
    for role, table in tables.items():
        lines = {}
        for words in commands:
            keys, value = derate_keys(words)
            if value.startswith("$"):
                if value[1:] not in table:
                    raise Malformed(f"{constraints}: derate {value} is not set by role")
                value = table[value[1:]]
            for key in keys:
                lines[key] = float(value)
        expected[role] = lines
    return expected


def written_derates(path):
    lines = {}
    for words in (line.split() for line in logical_lines(path.read_text())):
        if not words or words[0] != "set_timing_derate":
            continue
        keys, value = derate_keys(words)
        if not NUMBER.fullmatch(value):
            raise Malformed(f"{path}: derate value {value!r} is not a number")
        for key in keys:
            lines.setdefault(key, set()).add(float(value))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Check the derates of resolved constraints")
    parser.add_argument("--constraints", required=True, help="committed constraints of the level")
    parser.add_argument("sdc", nargs="+", help="resolved constraints, LEVEL.MODE.CORNER.sdc")
    args = parser.parse_args()

    try:
        expected = expected_derates(Path(args.constraints))
    except (Malformed, OSError) as error:
        print(f"check_derates: {error}")
        return 1

    failed = False
    for name in args.sdc:
        path = Path(name)
        corner = re.search(r"\.(\w+)\.sdc$", path.name)
        role = ROLES.get(corner.group(1)) if corner else None
        if role is None:
            print(f"check_derates: {path.name}: no corner {'/'.join(ROLES)} in the name")
            failed = True
            continue
        try:
            written = written_derates(path)
        except (Malformed, OSError) as error:
            print(f"check_derates: {error}")
            failed = True
            continue

        missing = []
        for key, value in sorted(expected[role].items()):
            if written.get(key) != {value}:
                kind, edge, which, target = key
                found = ", ".join(f"{number:g}" for number in sorted(written.get(key, []))) or "none"
                missing.append(f"{kind} {edge} {which} on {target}: {value:g} expected, {found} written")
        if missing:
            failed = True
            print(f"derates {path.name}: FAIL, {len(missing)} of {len(expected[role])} derates of {role} differ")
            for line in missing:
                print(f"  {line}")
        else:
            print(f"derates {path.name}: {len(expected[role])} derates of {role} as committed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
