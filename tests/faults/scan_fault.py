#!/usr/bin/env python3
# ============================================================================
# scan_fault.py   Deliberate fault: a broken scan chain in a netlist copy
# ============================================================================
# Writes a copy of a netlist with two scan inputs swapped or one chain cut,
# for the scan shift self-test, which must fail on it.

import argparse
import re
import sys

SCAN_INPUT = re.compile(r"^(\s*\.SI\()(.*)(\)\);?\s*)$")


def main():
    parser = argparse.ArgumentParser(description="Break a scan chain in a netlist copy.")
    parser.add_argument("mode", choices=["swap", "cut"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        lines = handle.read().split("\n")
    scan_lines = [number for number, line in enumerate(lines) if SCAN_INPUT.match(line)]
    if len(scan_lines) < 2:
        print("scan_fault: fewer than two scan inputs in %s" % options.netlist, file=sys.stderr)
        return 1

    # A flop a third of the way down the file and one two thirds down, far
    # enough apart to sit in different chains on most layouts
    first = scan_lines[len(scan_lines) // 3]
    second = scan_lines[2 * len(scan_lines) // 3]
    head1, net1, tail1 = SCAN_INPUT.match(lines[first]).groups()
    head2, net2, tail2 = SCAN_INPUT.match(lines[second]).groups()
    if options.mode == "swap":
        lines[first] = head1 + net2 + tail1
        lines[second] = head2 + net1 + tail2
        print("scan_fault: swapped scan inputs %s and %s" % (net1.strip(), net2.strip()))
    else:
        lines[first] = head1 + "1'b0" + tail1
        print("scan_fault: cut scan input %s" % net1.strip())

    with open(options.output, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
