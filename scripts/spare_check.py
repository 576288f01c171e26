#!/usr/bin/env python3
# ============================================================================
# spare_check.py   Spare cells of a final layout against the plan
# ============================================================================

import math
import re
import sys
from collections import defaultdict

from layout_files import (Unreadable, component_box, counted_master, eco_connections, pattern_regex,
                          read_chains, read_def, read_eco, read_groups, read_inserted, read_lef, read_netlist,
                          read_plan, signal_pins)
from spare_options import spare_parser

CHANNEL_UM = 10.0
SHOWN = 20


class Findings:
    def __init__(self):
        self.items = defaultdict(list)

    def add(self, category, text):
        self.items[category].append(text)

    def count(self):
        return sum(len(texts) for texts in self.items.values())

    def print(self):
        for category, texts in self.items.items():
            for text in texts[:SHOWN]:
                print(f"  FAIL {category}: {text}")
            if len(texts) > SHOWN:
                print(f"  FAIL {category}: {len(texts) - SHOWN} more of the same kind")


def micron(value, units):
    return f"{value / units:.3f}"


def point_text(component, units):
    return f"({micron(component.x, units)}, {micron(component.y, units)}) {component.orient}"


# ----------------------------------------------------------------------------
# Groups and mix
# ----------------------------------------------------------------------------

def group_of(name, groups):
    owners = [group for group in groups if name.startswith(f"spare_{group}_")]
    return max(owners, key=len) if owners else None


def check_groups(plan, groups, spares, findings):
    anchored = {group for group, entry in groups.items() if entry["kind"] == "anchor"}
    for group in sorted(set(plan.anchors) - anchored):
        findings.add("groups", f"{group} is an anchor of the plan but not in spare_groups.txt")
    for group in sorted(anchored - set(plan.anchors)):
        findings.add("groups", f"{group} is anchored in spare_groups.txt but not in the plan")
    for group, entry in sorted(groups.items()):
        if entry["kind"] == "grid" and not re.fullmatch(r"grid\d+", group):
            findings.add("groups", f"grid group {group} is not named gridNN")
    for name in sorted(spares):
        if group_of(name, groups) is None:
            findings.add("groups", f"{name} belongs to no group of spare_groups.txt")


def check_mix(plan, macros, groups, design, findings):
    tie_name = re.compile(r"tie(\d+)$")
    for group in sorted(groups):
        prefix = f"spare_{group}_"
        members = {name for name in design.components
                   if name.startswith(prefix) and group_of(name, groups) == group}
        expected = {}
        inputs = 0
        for kind, master, count in plan.mix(groups[group]["kind"]):
            for index in range(1, count + 1):
                expected[f"{prefix}{kind}{index}"] = master
            if master not in macros:
                raise Unreadable(f"no LEF for the plan's master {master}")
            inputs += count * len(signal_pins(macros[master], "INPUT"))
        for index in range(1, math.ceil(inputs / plan.tie_fanout) + 1):
            expected[f"{prefix}tie{index}"] = plan.tie_master

        for name, master in sorted(expected.items()):
            if name not in design.components:
                findings.add("missing", f"{name} ({master}) of group {group} is not in the final DEF")
            elif design.components[name].master != master:
                findings.add("master", f"{name} is {design.components[name].master}, the plan gives {master}")
        for name in sorted(members - set(expected)):
            what = "tie cell" if tie_name.search(name) else "spare"
            findings.add("mix", f"{name} is a {what} of group {group} beyond the plan's mix")


# ----------------------------------------------------------------------------
# Placement against the spare step's record
# ----------------------------------------------------------------------------

def check_record(inserted, design, groups, findings):
    units = design.units
    for name, entry in sorted(inserted.items()):
        component = design.components.get(name)
        if component is None:
            findings.add("missing", f"{name} was inserted in group {entry['group']} and is not in the final DEF")
            continue
        if group_of(name, groups) != entry["group"]:
            findings.add("groups", f"{name} was inserted in group {entry['group']}")
        if component.master != entry["master"]:
            findings.add("master", f"{name} is {component.master}, inserted as {entry['master']}")
        x, y = round(entry["x"] * units), round(entry["y"] * units)
        if component.x is None:
            findings.add("moved", f"{name} has no place in the final DEF")
        elif (component.x, component.y, component.orient) != (x, y, entry["orient"]):
            findings.add("moved", f"{name} at {point_text(component, units)}, inserted at "
                         f"({entry['x']:.3f}, {entry['y']:.3f}) {entry['orient']}")
        if component.status != "FIXED":
            findings.add("fixed", f"{name} is {component.status}, not FIXED")
    for name in sorted(set(design.components) - set(inserted)):
        if name.startswith("spare_"):
            findings.add("mix", f"{name} is in the final DEF but not in spares_inserted.txt")


# ----------------------------------------------------------------------------
# Ties, loads and clocks, in the netlist and in the DEF
# ----------------------------------------------------------------------------

def def_pins(design):
    pins = defaultdict(dict)
    for net, members in design.nets.items():
        for owner, pin in members:
            if owner != "PIN":
                pins[owner][pin] = net
    return pins


def is_output(owner, pin, masters, macros, ports):
    if owner == "PIN":
        return ports.get(pin) == "input"
    if owner == "assign":
        return True
    macro = macros.get(masters.get(owner))
    return macro is not None and pin in macro.pins and macro.pins[pin].direction == "OUTPUT"


def describe(members, limit=3):
    names = [f"port {pin}" if owner == "PIN" else f"{owner}.{pin}" if owner != "assign" else f"assign {pin}"
             for owner, pin in members]
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


# Why a net is not a spare tie net, or None if it is one
def tie_fault(net, members, spares, ties, masters, macros, ports):
    drivers = [member for member in members if is_output(*member, masters, macros, ports)]
    loads = [member for member in members if member not in drivers]
    if len(drivers) != 1:
        return f"has {len(drivers)} drivers ({describe(drivers)})" if drivers else "has no driver"
    owner, _ = drivers[0]
    if owner not in ties or not masters.get(owner, "").startswith("TIE"):
        return f"is driven by {describe(drivers)}, not by a spare tie cell"
    strangers = [member for member in loads if member[0] not in spares]
    if strangers:
        return f"also reaches {describe(strangers)}"
    return None


# A spare that an ECO uses carries the ECO's connections on the pins that
# the ECO file names and is held to the plan on the others
def eco_fault(name, pin, net, wanted, view, findings):
    if net != wanted[(name, pin)]:
        findings.add("eco", f"{name}.{pin} is on {net or 'no net'}, the ECO file gives {wanted[(name, pin)]} ({view})")


def check_connections(view, nets, pins_of, masters, ports, macros, spares, ties, flops, fanout, wanted, findings):
    for name in sorted(spares):
        macro = macros.get(masters.get(name))
        if macro is None:
            continue
        connections = pins_of.get(name, {})
        for pin in signal_pins(macro, "INPUT"):
            category = "clock" if name in flops and macro.pins[pin].use == "CLOCK" else "inputs"
            net = connections.get(pin)
            if (name, pin) in wanted:
                eco_fault(name, pin, net, wanted, view, findings)
                continue
            if net is None:
                findings.add(category, f"{name}.{pin} is unconnected ({view})")
                continue
            fault = tie_fault(net, nets.get(net, []), spares, ties, masters, macros, ports)
            if fault:
                findings.add(category, f"{name}.{pin} is on {net}, which {fault} ({view})")
        for pin in signal_pins(macro, "OUTPUT"):
            net = connections.get(pin)
            if (name, pin) in wanted:
                eco_fault(name, pin, net, wanted, view, findings)
                continue
            if net is None:
                continue
            loads = [member for member in nets.get(net, []) if member != (name, pin)]
            if loads:
                findings.add("outputs", f"{name}.{pin} drives {net}, loaded by {describe(loads)} ({view})")

    for name in sorted(ties):
        macro = macros.get(masters.get(name))
        if macro is None:
            continue
        for pin in signal_pins(macro, "OUTPUT"):
            net = pins_of.get(name, {}).get(pin)
            loads = [member for member in nets.get(net, []) if member != (name, pin)] if net else []
            if len(loads) > fanout:
                findings.add("fanout", f"{net} of {name} has {len(loads)} loads, at most {fanout} ({view})")


# ----------------------------------------------------------------------------
# Keep-outs, macros and channels
# ----------------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# The gaps under 10 um between hardened blocks or between placement
# regions, side by side or one above the other. SRAMs do not bound a
# channel, because the gaps between them hold their own logic.
def channels(design, blocks):
    limit = round(CHANNEL_UM * design.units)
    bounds = [(name, box) for name, box in blocks
              if not design.components[name].master.startswith("fakeram")]
    bounds += [(region, box) for region, boxes in design.regions.items() for box in boxes]
    found = []
    for left_name, left in bounds:
        for right_name, right in bounds:
            gap_x = right[0] - left[2]
            if 0 < gap_x < limit and min(left[3], right[3]) > max(left[1], right[1]):
                found.append((f"{left_name} and {right_name}",
                              (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))))
            gap_y = right[1] - left[3]
            if 0 < gap_y < limit and min(left[2], right[2]) > max(left[0], right[0]):
                found.append((f"{left_name} and {right_name}",
                              (max(left[0], right[0]), left[3], min(left[2], right[2]), right[1])))
    return found


def check_areas(design, macros, cells, findings):
    units = design.units
    blocks = [(name, component_box(design, macros, component)) for name, component in design.components.items()
              if macros.get(component.master) and macros[component.master].kind.startswith("BLOCK")]
    gaps = channels(design, blocks)
    for name in sorted(cells):
        component = design.components[name]
        if component.x is None:
            continue
        box = component_box(design, macros, component)
        for blockage in design.blockages:
            if overlaps(box, blockage):
                findings.add("keep-out", f"{name} at {point_text(component, units)} lies in the placement "
                             f"blockage ({', '.join(micron(value, units) for value in blockage)})")
        for block, block_box in blocks:
            if overlaps(box, block_box):
                findings.add("macro", f"{name} at {point_text(component, units)} lies over {block}")
        for between, gap in gaps:
            if overlaps(box, gap):
                findings.add("channel", f"{name} at {point_text(component, units)} lies in the channel "
                             f"between {between}")
    return len(blocks), len(gaps)


# ----------------------------------------------------------------------------
# Distance of anchored groups to their registers
# ----------------------------------------------------------------------------

def check_reach(plan, groups, design, macros, flop_masters, findings):
    units = design.units
    registers = [(name, component) for name, component in design.components.items()
                 if component.master in flop_masters and not name.startswith("spare_") and component.x is not None]
    farthest = None
    for group, patterns in sorted(plan.anchors.items()):
        if group not in groups:
            continue
        matcher = pattern_regex(patterns)
        points = [(component.x, component.y) for name, component in registers if matcher.match(name)]
        if not points:
            findings.add("reach", f"no register of the final DEF matches group {group}")
            continue
        if len(points) != groups[group]["registers"]:
            findings.add("reach", f"{len(points)} registers of the final DEF match group {group}, "
                         f"{groups[group]['registers']} did at insertion")
        logic_x = sum(x for x, _ in points) / len(points) / units
        logic_y = sum(y for _, y in points) / len(points) / units
        boxes = [component_box(design, macros, component) for name, component in design.components.items()
                 if name.startswith(f"spare_{group}_") and component.x is not None]
        if not boxes:
            continue
        cell_x = sum(box[0] + box[2] for box in boxes) / 2 / len(boxes) / units
        cell_y = sum(box[1] + box[3] for box in boxes) / 2 / len(boxes) / units
        distance = math.hypot(cell_x - logic_x, cell_y - logic_y)
        if distance > plan.logic_reach:
            findings.add("reach", f"group {group} at ({cell_x:.3f}, {cell_y:.3f}) is {distance:.2f} um from its "
                         f"{len(points)} registers at ({logic_x:.3f}, {logic_y:.3f}), at most {plan.logic_reach:g}")
        if farthest is None or distance > farthest[1]:
            farthest = (group, distance)
    return farthest


# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------

def check_level(args, findings):
    plan = read_plan(args.plan, args.level)
    groups = read_groups(args.groups)
    inserted = read_inserted(args.inserted)
    chains = read_chains(args.chains)
    macros = read_lef(args.lefs)
    design = read_def(args.def_file)
    netlist = read_netlist(args.netlist, args.level)
    if design.name != args.level:
        raise Unreadable(f"{args.def_file} holds {design.name}, not {args.level}")
    for component in design.components.values():
        if component.master not in macros:
            raise Unreadable(f"no LEF for {component.master} of {component.name}")

    spare_names = {name for name in design.components if name.startswith("spare_")}
    ties = {name for name in spare_names if macros[design.components[name].master].kind.startswith("CORE TIE")}
    spares = spare_names - ties
    flop_masters = {name for name, macro in macros.items()
                    if macro.kind == "CORE" and any(pin.use == "CLOCK" for pin in macro.pins.values())}
    flops = {name for name in spares if design.components[name].master in flop_masters}

    check_groups(plan, groups, spare_names, findings)
    check_mix(plan, macros, groups, design, findings)
    check_record(inserted, design, groups, findings)

    masters = {name: component.master for name, component in design.components.items()}
    used = set()
    wanted = {}
    if args.eco:
        eco = read_eco(args.eco)
        used = set(eco.spares)
        wanted = {key: net for key, net in eco_connections(eco, masters, macros).items() if key[0] in used}
        for name in sorted(used - spares):
            findings.add("eco", f"{name} of the ECO file is no spare of the final DEF")
        print(f"  eco: {len(used & spares)} spares in use with {len(wanted)} connections, as {args.eco} gives")

    net_masters = {name: master for name, (master, _) in netlist.instances.items()}
    netlist_pins = {name: pins for name, (_, pins) in netlist.instances.items()}
    for name in sorted(spare_names - set(netlist.instances)):
        findings.add("missing", f"{name} is in the final DEF but not in the netlist")
    check_connections("netlist", netlist.nets, netlist_pins, net_masters, netlist.ports, macros,
                      spares & set(netlist.instances), ties, flops, plan.tie_fanout, wanted, findings)
    check_connections("DEF", design.nets, def_pins(design), masters, netlist.ports, macros,
                      spares, ties, flops, plan.tie_fanout, wanted, findings)

    # A spare flop that an ECO uses may join a chain
    for name in sorted((flops - used) & chains):
        findings.add("scan", f"spare flop {name} is in the scan chain file")

    block_count, channel_count = check_areas(design, macros, spare_names, findings)
    farthest = check_reach(plan, groups, design, macros, flop_masters, findings)

    placed = sum(1 for component in design.components.values() if counted_master(macros[component.master]))
    logic = placed - len(spares) - len(ties)
    share = 100.0 * len(spares) / logic if logic > 0 else 0.0
    low, high = args.share
    anchored = sum(1 for entry in groups.values() if entry["kind"] == "anchor")
    print(f"  groups: {len(groups)} ({anchored} at logic, {len(groups) - anchored} on the grid), "
          f"{len(spares)} spares ({len(flops)} flops), {len(ties)} tie cells")
    print(f"  clear of {len(design.blockages)} placement blockages, {block_count} blocks and "
          f"{channel_count} channels")
    if farthest:
        print(f"  reach: farthest anchored group {farthest[0]}, {farthest[1]:.2f} um from its registers "
              f"(at most {plan.logic_reach:g} um)")
    print(f"  share: {len(spares)} spares over {logic} placed cells without spares and ties, "
          f"{share:.2f}% ({low:g}% to {high:g}%)")
    if not low <= share <= high:
        findings.add("share", f"{share:.2f}% of the placed cells, not within {low:g}% to {high:g}%")


def main():
    parser = spare_parser("Check the spare cells of a final layout")
    parser.add_argument("--inserted", required=True, help="spares_inserted.txt of the spare step")
    parser.add_argument("--chains", required=True, help="scan chains after the clock tree")
    parser.add_argument("--share", type=float, nargs=2, default=(1.5, 3.0), metavar=("LOW", "HIGH"),
                        help="spares in percent of the other placed cells")
    args = parser.parse_args()

    print(f"spare_check: {args.level}, {args.def_file}, {args.netlist}")
    findings = Findings()
    try:
        check_level(args, findings)
    except (Unreadable, OSError) as error:
        print(f"  FAIL input: {error}")
        print(f"spare_check: {args.level} FAIL")
        return 1
    findings.print()
    if findings.count():
        print(f"spare_check: {args.level} FAIL ({findings.count()} findings)")
        return 1
    print(f"spare_check: {args.level} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
