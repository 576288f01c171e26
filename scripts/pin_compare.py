#!/usr/bin/env python3
# ============================================================================
# pin_compare.py   Outline, pins and pin order against a reference
# ============================================================================

import argparse
import csv
import hashlib
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

from layout_files import Unreadable, read_lef, read_text

ORDER_HEADER = ["pin", "direction", "edge", "order", "layer", "x_um", "y_um"]
SHOWN = 20


def number(text):
    try:
        value = Decimal(text).normalize()
    except InvalidOperation:
        raise Unreadable(f"{text!r} is not a number")
    return "0" if value == 0 else format(value, "f")


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

class View:
    def __init__(self):
        self.size = None
        self.pins = {}
        self.order = []


def lef_view(path, level, view):
    macros = read_lef([path])
    if level not in macros:
        raise Unreadable(f"{path} has no macro {level}")
    macro = macros[level]
    if macro.size_text is None:
        raise Unreadable(f"{path}: macro {level} has no SIZE")
    if not macro.pins:
        raise Unreadable(f"{path}: macro {level} has no pin")
    view.size = tuple(number(text) for text in macro.size_text)
    for pin in macro.pins.values():
        if not pin.direction:
            raise Unreadable(f"{path}: pin {pin.name} has no direction")
        shapes = sorted((layer, tuple(number(text) for text in box)) for layer, box in pin.shapes)
        view.pins[pin.name] = (pin.direction, shapes)


def order_rows(path):
    lines = [line for line in read_text(path).splitlines() if line.strip() and not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != ORDER_HEADER:
        raise Unreadable(f"{path} does not have the header {','.join(ORDER_HEADER)}")
    for line_number, row in enumerate(rows[1:], start=2):
        if len(row) != len(ORDER_HEADER):
            raise Unreadable(f"{path} row {line_number} has {len(row)} fields, {len(ORDER_HEADER)} expected")
    if len(rows) < 2:
        raise Unreadable(f"{path} holds no pin")
    return [tuple(row) for row in rows[1:]]


def reference_view(path):
    view = View()
    for line_number, line in enumerate(read_text(path).splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "size" and len(words) == 3:
            view.size = (words[1], words[2])
        elif words[0] == "pin" and len(words) == 8:
            direction, shapes = view.pins.setdefault(words[1], (words[2], []))
            shapes.append((words[3], tuple(words[4:8])))
        elif words[0] == "pin" and len(words) == 4 and words[3] == "none":
            view.pins.setdefault(words[1], (words[2], []))
        elif words[0] == "order" and len(words) == 2:
            view.order.append(tuple(next(csv.reader([words[1]]))))
        else:
            raise Unreadable(f"{path} line {line_number} is not a reference line: {line.strip()!r}")
    if view.size is None or not view.pins or not view.order:
        raise Unreadable(f"{path} lacks its size, its pins or its pin order")
    for name, (direction, shapes) in view.pins.items():
        view.pins[name] = (direction, sorted(shapes))
    return view


def reference_text(view):
    lines = [f"size {view.size[0]} {view.size[1]}"]
    for name in sorted(view.pins):
        direction, shapes = view.pins[name]
        lines += [f"pin {name} {direction} {layer} {' '.join(box)}" for layer, box in shapes]
        if not shapes:
            lines.append(f"pin {name} {direction} none")
    lines += ["order " + ",".join(row) for row in view.order]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def shape_text(shapes):
    return "; ".join(f"{layer} ({', '.join(box)})" for layer, box in shapes[:3]) + \
        (f" and {len(shapes) - 3} more" if len(shapes) > 3 else "")


def compare_pins(reference, current, differences):
    if reference.size != current.size:
        differences.append(f"outline {current.size[0]} x {current.size[1]} um, "
                           f"reference {reference.size[0]} x {reference.size[1]} um")
    for name in sorted(set(reference.pins) - set(current.pins)):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(current.pins) - set(reference.pins)):
        differences.append(f"pin {name} is not in the reference")
    for name in sorted(set(reference.pins) & set(current.pins)):
        old_direction, old_shapes = reference.pins[name]
        new_direction, new_shapes = current.pins[name]
        if old_direction != new_direction:
            differences.append(f"pin {name} is {new_direction}, reference {old_direction}")
        if old_shapes != new_shapes:
            differences.append(f"pin {name} at {shape_text(new_shapes)}, reference {shape_text(old_shapes)}")


def compare_order(label, reference, rows, differences):
    old = {row[0]: row for row in reference}
    new = {row[0]: row for row in rows}
    if len(new) != len(rows):
        differences.append(f"{label}: a pin is listed twice")
    for name in sorted(set(old) - set(new)):
        differences.append(f"{label}: pin {name} is missing")
    for name in sorted(set(new) - set(old)):
        differences.append(f"{label}: pin {name} is not in the reference")
    for name in sorted(set(old) & set(new)):
        if old[name] != new[name]:
            differences.append(f"{label}: pin {name} is {','.join(new[name][1:])}, "
                               f"reference {','.join(old[name][1:])}")
    if not differences and [row[0] for row in rows] != [row[0] for row in reference]:
        differences.append(f"{label}: rows are in another order")


def sha256_of(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare a level's outline, pins and pin order with a reference")
    parser.add_argument("action", choices=["extract", "compare"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True, help="abstract of the level")
    parser.add_argument("--pin-order", required=True, action="append", help="pin order CSV, more than one to compare")
    parser.add_argument("--reference", required=True, help="reference to write or to compare with")
    parser.add_argument("--source", default="", help="what the extracted files are, for the reference's header")
    parser.add_argument("--command", default="", help="command that extracts, for the reference's header")
    args = parser.parse_args()

    try:
        current = View()
        lef_view(args.lef, args.level, current)
        orders = [(path, order_rows(path)) for path in args.pin_order]
        if args.action == "extract":
            current.order = orders[0][1]
            header = [f"# Generated by {args.command or 'scripts/pin_compare.py extract'} from {args.source or 'the files below'}. "
                      "Do not edit."]
            header += [f"# sha256 {sha256_of(path)}  {Path(path).parent.name}/{Path(path).name}"
                       for path in [args.lef, orders[0][0]]]
            output = Path(args.reference)
            output.parent.mkdir(parents=True, exist_ok=True)
            output.write_text("\n".join(header) + "\n" + reference_text(current))
            print(f"pin_compare: {args.level}, {len(current.pins)} pins and {len(current.order)} "
                  f"pin order rows written to {output}")
            return 0
        reference = reference_view(args.reference)
    except (Unreadable, OSError) as error:
        print(f"pin_compare: {args.level} FAIL: {error}")
        return 1

    print(f"pin_compare: {args.level}, {args.lef} against {args.reference}")
    differences = []
    compare_pins(reference, current, differences)
    for path, rows in orders:
        found = []
        compare_order(path, reference.order, rows, found)
        differences += found
    for text in differences[:SHOWN]:
        print(f"  DIFF {text}")
    if len(differences) > SHOWN:
        print(f"  DIFF {len(differences) - SHOWN} more")
    if differences:
        print(f"pin_compare: {args.level} FAIL ({len(differences)} differences)")
        return 1
    print(f"pin_compare: {args.level} PASS, outline {current.size[0]} x {current.size[1]} um, "
          f"{len(current.pins)} pins, {len(reference.order)} pin order rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
