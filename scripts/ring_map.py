#!/usr/bin/env python3
# ============================================================================
# ring_map.py   Ring register map from the interface specification
# ============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

COLUMNS = ["Address", "Name", "Domain", "Access", "Reset", "Content"]
BYTE_VALUE = re.compile(r"0x[0-9A-F]{2}")
UNDERLINE = re.compile(r"([=\-~^\"'`#*+.:_])\1+\s*$")


class Malformed(Exception):
    pass


def section_lines(lines, title):
    """Lines of the section with this title, up to the next title of any level."""
    start = None
    for number in range(len(lines) - 1):
        if (re.fullmatch(r"(\d+(\.\d+)*\s+)?" + re.escape(title), lines[number].strip())
                and UNDERLINE.match(lines[number + 1])):
            start = number + 2
            break
    if start is None:
        raise Malformed(f"no section titled '{title}'")

    end = len(lines)
    for number in range(start, len(lines) - 1):
        if lines[number].strip() and not lines[number].startswith(" ") and UNDERLINE.match(lines[number + 1]):
            end = number
            break
    return start, lines[start:end]


def list_table(lines, first_line):
    """Rows of the first list-table in the lines, each a list of cells."""
    for offset, line in enumerate(lines):
        if line.strip().startswith(".. list-table::"):
            break
    else:
        raise Malformed("the section holds no list-table")

    rows = []
    cell_indent = None
    for number, line in enumerate(lines[offset + 1:], start=first_line + offset + 2):
        if not line.strip():
            continue
        if not line.startswith(" "):
            break
        text = line.strip()
        if text.startswith(":"):
            continue
        indent = len(line) - len(line.lstrip())
        row_start = re.match(r"\*\s+-(?:\s+(.*))?$", text)
        cell_start = re.match(r"-(?:\s+(.*))?$", text)
        if row_start:
            rows.append(([row_start.group(1) or ""], number))
            cell_indent = indent + 2
        elif cell_start and indent == cell_indent:
            rows[-1][0].append(cell_start.group(1) or "")
        elif rows and indent > cell_indent:
            rows[-1][0][-1] = (rows[-1][0][-1] + " " + text).strip()
        else:
            raise Malformed(f"line {number} is not part of the table: {text!r}")
    return rows


def plain(text):
    """Cell text with its inline literals unmarked, as the CSV carries it."""
    return re.sub(r"``(.+?)``", r"\1", text.strip())


def register_map(path, title):
    lines = Path(path).read_text().splitlines()
    start, lines = section_lines(lines, title)
    rows = list_table(lines, start)
    if not rows:
        raise Malformed("the register table is empty")

    header, body = rows[0][0], rows[1:]
    if header != COLUMNS:
        raise Malformed(f"header {header} is not {COLUMNS}")
    if not body:
        raise Malformed("the register table has no register")

    registers = []
    seen = set()
    for row, number in body:
        label = f"row at line {number}"
        if len(row) != len(COLUMNS):
            raise Malformed(f"{label} has {len(row)} columns, {len(COLUMNS)} expected")
        cells = [plain(cell) for cell in row]
        for name, cell in zip(COLUMNS, cells):
            if not cell:
                raise Malformed(f"{label} has an empty {name} column")
        address, reset = cells[0], cells[4]
        if not BYTE_VALUE.fullmatch(address):
            raise Malformed(f"{label}: address {address!r} is not 0x followed by two hex digits")
        if not BYTE_VALUE.fullmatch(reset):
            raise Malformed(f"{label}: reset {reset!r} is not 0x followed by two hex digits")
        if address in seen:
            raise Malformed(f"{label}: address {address} is given twice")
        seen.add(address)
        registers.append(cells)
    return registers


def main():
    parser = argparse.ArgumentParser(description="Write the ring register map as CSV")
    parser.add_argument("source", help="reStructuredText file with the register map")
    parser.add_argument("output", help="CSV file to write")
    parser.add_argument("--title", default="Register map", help="title of the section")
    args = parser.parse_args()

    try:
        registers = register_map(args.source, args.title)
    except (Malformed, OSError) as error:
        print(f"ring_map: {args.source}: {error}")
        return 1

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(output, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow([name.lower() for name in COLUMNS])
        writer.writerows(registers)
    print(f"ring_map: {len(registers)} registers written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
