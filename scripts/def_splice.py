#!/usr/bin/env python3
# ============================================================================
# def_splice.py   Routed nets of one DEF spliced into another
# ============================================================================
"""Usage: def_splice.py TARGET.def ROUTED.def NETS.txt OUTPUT.def

Each net named in NETS.txt (first word of a line, # comments) takes its
NETS entry from ROUTED.def; every other line of TARGET.def is kept as it
is. Fails unless every named net is found once in both files.
"""

import sys


def net_entries(lines):
    """Start and end line of each NETS entry, by net name."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if start is None and stripped.startswith("- "):
            start = index
            name = stripped.split()[1]
        if start is not None and stripped.endswith(";"):
            if name in entries:
                raise SystemExit(f"def_splice: net {name} twice")
            entries[name] = (start, index)
            start = None
    if start is not None:
        raise SystemExit("def_splice: NETS section ends inside an entry")
    return entries


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    target_path, routed_path, list_path, output_path = sys.argv[1:]
    names = []
    with open(list_path) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                names.append(line.split()[0])
    with open(target_path) as stream:
        target = stream.readlines()
    with open(routed_path) as stream:
        routed = stream.readlines()
    target_entries = net_entries(target)
    routed_entries = net_entries(routed)
    missing = [name for name in names if name not in target_entries or name not in routed_entries]
    if missing:
        raise SystemExit(f"def_splice: {len(missing)} nets not found in both files: {' '.join(missing[:10])}")

    replace = {target_entries[name][0]: name for name in names}
    output = []
    index = 0
    while index < len(target):
        if index in replace:
            name = replace[index]
            start, end = routed_entries[name]
            output.extend(routed[start:end + 1])
            index = target_entries[name][1] + 1
            continue
        output.append(target[index])
        index += 1
    with open(output_path, "w") as stream:
        stream.writelines(output)
    print(f"def_splice: {len(names)} nets taken from {routed_path}")


if __name__ == "__main__":
    main()
