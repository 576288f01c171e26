#!/usr/bin/env python3
# ============================================================================
# worst_paths.py   Worst path of each timing report, for run records
# ============================================================================
"""Usage: worst_paths.py LABEL=REPORT[:ns] ...

Each REPORT is a report_checks listing in ps, or in ns where ':ns' follows
its name. For each, the path of least slack is printed with its start,
end, slack and the three stages of largest delay, in ps. Fails on a report
that holds no path with a slack.
"""

import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint:)", text):
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
        if not (start and end and slack):
            continue
        stages = []
        arrival = block.split("data arrival time")[0]
        for line in arrival.splitlines():
            match = re.match(r"\s*(?:[\d.-]+\s+){0,3}?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
            if match:
                stages.append((float(match.group(1)), match.group(3), match.group(4)))
        yield float(slack.group(1)), start.group(1), end.group(1), stages


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    for item in sys.argv[1:]:
        label, path = item.split("=", 1)
        scale = 1.0
        if path.endswith(":ns"):
            path, scale = path[:-3], 1000.0
        with open(path) as stream:
            found = list(paths(stream.read()))
        if not found:
            raise SystemExit(f"worst_paths: no path with a slack in {path}")
        slack, start, end, stages = min(found, key=lambda entry: entry[0])
        largest = sorted(stages, reverse=True)[:3]
        stage_text = ", ".join(f"{pin} ({cell}) {delay * scale:.1f}" for delay, pin, cell in largest)
        print(f"{label}: {slack * scale:.1f} ps from {start} to {end}; largest stages {stage_text}")


if __name__ == "__main__":
    main()
