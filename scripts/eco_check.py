#!/usr/bin/env python3
# ============================================================================
# eco_check.py   Metal-only ECO file against its base and result
# ============================================================================

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

from layout_files import (Unreadable, eco_connections, read_def, read_eco, read_groups, read_inserted, read_lef,
                          read_netlist, read_plan, signal_pins)
from spare_check import Findings, def_pins, describe, group_of

NEW_PREFIX = "eco_"


def new_net(name):
    return name.startswith(NEW_PREFIX)


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

class View:
    def __init__(self, path, level):
        self.path = Path(path)
        self.name = self.path.name
        if self.path.suffix == ".def":
            design = read_def(path)
            if design.name != level:
                raise Unreadable(f"{path} holds {design.name}, not {level}")
            self.masters = {name: component.master for name, component in design.components.items()}
            self.pins = def_pins(design)
            self.nets = design.nets
        elif self.path.suffix == ".v":
            netlist = read_netlist(path, level)
            self.masters = {name: master for name, (master, _) in netlist.instances.items()}
            self.pins = {name: {pin: net for pin, net in pins.items() if net is not None}
                         for name, (_, pins) in netlist.instances.items()}
            self.nets = netlist.nets
        else:
            raise Unreadable(f"{path} is neither a netlist (.v) nor a DEF")

    def net(self, instance, pin):
        return self.pins.get(instance, {}).get(pin)

    def loads(self, instance, pin):
        net = self.net(instance, pin)
        return [member for member in self.nets.get(net, []) if member != (instance, pin)] if net else []


def tie_nets(view, ties, macros):
    nets = {}
    for name in ties:
        macro = macros.get(view.masters.get(name))
        for pin in signal_pins(macro, "OUTPUT") if macro else []:
            net = view.net(name, pin)
            if net:
                nets[net] = name
    return nets


def macro_of(name, view, macros):
    master = view.masters[name]
    if master not in macros:
        raise Unreadable(f"no LEF for {master} of {name}")
    return macros[master]


def pin_text(instance, pin, row):
    return f"{instance}.{pin} (line {row['line']})"


# ----------------------------------------------------------------------------
# ECO file against the base
# ----------------------------------------------------------------------------

def check_spares(eco, plan, groups, inserted, base, macros, base_ties, findings):
    known = set()
    for name, row in eco.spares.items():
        where = f"{name} (line {row['line']})"
        if name not in base.masters:
            findings.add("missing", f"{where} is not in the base netlist")
        if name not in inserted:
            findings.add("missing", f"{where} is not in the base's spares_inserted.txt")
        group = group_of(name, groups)
        if group is None and name in inserted:
            findings.add("missing", f"{where} belongs to no group of spare_groups.txt")
        if name not in base.masters or name not in inserted or group is None:
            continue
        known.add(name)

        mix = {kind: master for kind, master, _ in plan.mix(groups[group]["kind"])}
        kind = row["kind"]
        if kind not in plan.kinds():
            findings.add("kind", f"{where} is listed as {kind}, which is no kind of the plan")
        elif kind not in mix:
            findings.add("kind", f"{where} is listed as {kind}, which the mix of group {group} does not hold")
        elif base.masters[name] != mix[kind]:
            findings.add("kind", f"{where} is listed as {kind} ({mix[kind]}) and is {base.masters[name]} "
                         f"in the base")

        macro = macro_of(name, base, macros)
        for pin in signal_pins(macro, "INPUT"):
            net = base.net(name, pin)
            if net not in base_ties:
                findings.add("used", f"{where}: {pin} is on {net or 'no net'} in the base, not on a tie net")
        for pin in signal_pins(macro, "OUTPUT"):
            loads = base.loads(name, pin)
            if loads:
                findings.add("used", f"{where}: {pin} drives {base.net(name, pin)} in the base, "
                             f"loaded by {describe(loads)}")
    return known


def check_rows(eco, base, macros, known, findings):
    connected = set()
    for row in eco.connects:
        instance, pin, net = row["instance"], row["pin"], row["net"]
        if instance not in eco.spares:
            findings.add("connect", f"{pin_text(instance, pin, row)}: {instance} is not listed as a spare")
        elif instance in known:
            macro = macro_of(instance, base, macros)
            if pin not in signal_pins(macro, "INPUT") + signal_pins(macro, "OUTPUT"):
                findings.add("connect", f"{pin_text(instance, pin, row)}: {macro.name} has no pin {pin}")
        connected.add(instance)
    for name, row in eco.spares.items():
        if name not in connected:
            findings.add("connect", f"{name} (line {row['line']}) is listed, and no row connects it")

    for row in eco.clocks:
        instance, net = row["instance"], row["net"]
        if instance not in eco.spares:
            findings.add("clock", f"{instance} (line {row['line']}) is not listed as a spare")
        elif instance in known:
            macro = macro_of(instance, base, macros)
            clocks = [pin.name for pin in macro.pins.values() if pin.use == "CLOCK"]
            if not clocks:
                findings.add("clock", f"{instance} (line {row['line']}) is {macro.name}, which has no clock pin")
            for pin in clocks:
                named = [other for other in eco.connects if (other["instance"], other["pin"]) == (instance, pin)]
                if named and named[0]["net"] != net:
                    findings.add("clock", f"{instance} (line {row['line']}) is clocked by {net}, and line "
                                 f"{named[0]['line']} connects {pin} to {named[0]['net']}")
        if net not in base.nets:
            findings.add("clock", f"{net} (line {row['line']}) is not in the base")

    for net, row in eco.taps.items():
        if new_net(net):
            findings.add("tap", f"{net} (line {row['line']}) is tapped and named as a new net")
        elif net not in base.nets:
            findings.add("tap", f"{net} (line {row['line']}) is tapped and is not in the base")

    for row in eco.moves:
        instance, pin, source = row["instance"], row["pin"], row["from"]
        where = pin_text(instance, pin, row)
        if source not in base.nets:
            findings.add("move", f"{where}: {source} is not in the base")
        elif instance not in base.masters:
            findings.add("move", f"{where}: {instance} is not in the base")
        elif base.net(instance, pin) != source:
            findings.add("move", f"{where} is on {base.net(instance, pin) or 'no net'} in the base, not on {source}")


# What each net gains and loses, and the pins that will drive it
def net_changes(eco, base, macros, wanted):
    gained = defaultdict(list)
    lost = defaultdict(list)
    drivers = defaultdict(list)
    for (instance, pin), net in wanted.items():
        gained[net].append((instance, pin))
        old = base.net(instance, pin)
        if old and old != net:
            lost[old].append((instance, pin))
        master = base.masters.get(instance)
        if master in macros and pin in signal_pins(macros[master], "OUTPUT"):
            drivers[net].append((instance, pin))
    return gained, lost, drivers


def check_nets(eco, base, gained, drivers, findings):
    tapped = set(eco.taps) | {row["net"] for row in eco.clocks}
    for net in sorted(tapped):
        if not gained.get(net):
            findings.add("tap", f"{net} is tapped and gains no pin")
    for net, members in sorted(gained.items()):
        if new_net(net):
            if net in base.nets:
                findings.add("net", f"{net} is named as new and is already in the base")
            if len(drivers[net]) != 1:
                findings.add("net", f"{net} has {len(drivers[net])} drivers among the rows "
                             f"({describe(drivers[net]) or 'none'})")
            if len(members) == len(drivers[net]):
                findings.add("net", f"{net} has no load among the rows")
        elif net not in tapped:
            where = "not in the base" if net not in base.nets else "without a tap row"
            findings.add("tap", f"{net} gains {describe(members)}, {where}")
        elif drivers[net]:
            findings.add("net", f"{net} is tapped and gains a driver ({describe(drivers[net])})")


# ----------------------------------------------------------------------------
# ECO'd layout against the ECO file and the base
# ----------------------------------------------------------------------------

def check_result(view, base, eco, wanted, macros, ties, known, findings):
    label = view.name
    for (instance, pin), net in sorted(wanted.items()):
        found = view.net(instance, pin)
        if instance not in view.masters:
            findings.add("connection", f"{instance} is not in {label}")
        elif found != net:
            findings.add("connection", f"{instance}.{pin} is on {found or 'no net'} in {label}, "
                         f"the ECO file gives {net}")

    result_ties = tie_nets(view, ties, macros)
    for name in sorted(known):
        if name not in view.masters:
            continue
        macro = macro_of(name, view, macros)
        for pin in signal_pins(macro, "INPUT"):
            if (name, pin) in wanted:
                continue
            net = view.net(name, pin)
            if net is None:
                findings.add("floating", f"{name}.{pin} of a used spare is unconnected in {label}")
            elif net not in result_ties:
                findings.add("untied", f"{name}.{pin} of a used spare is on {net} in {label}, not on a tie net")
        for pin in signal_pins(macro, "OUTPUT"):
            loads = view.loads(name, pin)
            if (name, pin) not in wanted and loads:
                findings.add("untied", f"{name}.{pin} of a used spare drives {view.net(name, pin)} in {label} "
                             f"without a row")

    for name in sorted(ties):
        if name not in view.masters:
            findings.add("tie", f"{name} is not in {label}")
            continue
        macro = macro_of(name, view, macros)
        if not any(view.loads(name, pin) for pin in signal_pins(macro, "OUTPUT")):
            net = next((view.net(name, pin) for pin in signal_pins(macro, "OUTPUT") if view.net(name, pin)), None)
            findings.add("tie", f"{name} drives nothing in {label} ({net or 'no net'})")

    # Every other pin keeps its base net
    moved = {(row["instance"], row["pin"]) for row in eco.moves}
    for name in sorted(set(base.masters) | set(view.masters)):
        if name not in view.masters or name not in base.masters:
            where = "the base" if name in base.masters else label
            findings.add("unlisted", f"{name} is only in {where}")
            continue
        if name in known:
            continue
        if view.masters[name] != base.masters[name]:
            findings.add("unlisted", f"{name} is {view.masters[name]} in {label}, {base.masters[name]} in the base")
        old, now = base.pins.get(name, {}), view.pins.get(name, {})
        for pin in sorted(set(old) | set(now)):
            if old.get(pin) != now.get(pin) and (name, pin) not in moved:
                findings.add("unlisted", f"{name}.{pin} is on {now.get(pin) or 'no net'} in {label}, "
                             f"on {old.get(pin) or 'no net'} in the base, and no row moves it")


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def counted(counter):
    return ", ".join(f"{key} {value}" for key, value in sorted(counter.items(), key=lambda item: (-item[1], item[0])))


def summary(eco, groups, gained, lost, base_ties):
    spares = eco.spares
    kinds = Counter(row["kind"] for row in spares.values())
    owners = Counter(group_of(name, groups) or "none" for name in spares)
    new = {net for net in gained if new_net(net)}
    tapped = set(eco.taps) | {row["net"] for row in eco.clocks}
    tie_changed = {net for net in lost if net in base_ties}
    emptied = {net for net in lost if net not in base_ties and net not in tapped}
    touched = new | tapped | tie_changed | emptied
    print(f"  spares used: {len(spares)} in {len(owners)} groups")
    print(f"    by kind:   {counted(kinds)}")
    print(f"    by group:  {counted(owners)}")
    print(f"  nets: {len(new)} new, {len(tapped)} tapped ({len(eco.clocks)} clock), {len(tie_changed)} tie nets "
          f"changed, {len(emptied)} losing a moved pin, {len(touched)} touched in all")
    print(f"  rows: {len(eco.connects)} connect, {len(eco.moves)} move, {len(eco.clocks)} clock, "
          f"{len(eco.taps)} tap")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def check(args, findings):
    eco = read_eco(args.eco)
    plan = read_plan(args.plan, args.level)
    groups = read_groups(args.groups)
    inserted = read_inserted(args.inserted)
    macros = read_lef(args.lefs)
    base = View(args.base_netlist, args.level)

    ties = {name for name, entry in inserted.items() if entry["master"] == plan.tie_master}
    if not ties:
        raise Unreadable(f"{args.inserted} names no tie cell of master {plan.tie_master}")
    base_ties = tie_nets(base, ties, macros)

    known = check_spares(eco, plan, groups, inserted, base, macros, base_ties, findings)
    check_rows(eco, base, macros, known, findings)
    wanted = eco_connections(eco, base.masters, macros)
    gained, lost, drivers = net_changes(eco, base, macros, wanted)
    check_nets(eco, base, gained, drivers, findings)
    summary(eco, groups, gained, lost, base_ties)

    if not args.final:
        print("  no ECO'd netlist or DEF given, so the result is not checked")
    for path in args.final:
        view = View(path, args.level)
        reference = base
        if view.path.suffix == ".def":
            if not args.base_def:
                raise Unreadable(f"{path} is a DEF and no base DEF is given")
            reference = View(args.base_def, args.level)
        check_result(view, reference, eco, wanted, macros, ties, known, findings)
        print(f"  {path}: {len(wanted)} connections of the ECO file looked up")


def main():
    parser = argparse.ArgumentParser(description="Check a metal-only ECO file against its base and result")
    parser.add_argument("--eco", required=True, help="ECO file")
    parser.add_argument("--level", required=True)
    parser.add_argument("--plan", required=True, help="spare plan")
    parser.add_argument("--base-netlist", required=True, help="final netlist of the base")
    parser.add_argument("--base-def", help="final DEF of the base, needed for a DEF result")
    parser.add_argument("--inserted", required=True, help="spares_inserted.txt of the base")
    parser.add_argument("--groups", required=True, help="spare_groups.txt of the base")
    parser.add_argument("--final", action="append", default=[], help="netlist or DEF after the ECO, repeatable")
    parser.add_argument("lefs", nargs="+", help="LEF files of the level")
    args = parser.parse_args()

    print(f"eco_check: {args.level}, {args.eco} on {args.base_netlist}")
    findings = Findings()
    try:
        check(args, findings)
    except (Unreadable, OSError) as error:
        print(f"  FAIL input: {error}")
        print(f"eco_check: {args.level} FAIL")
        return 1
    findings.print()
    if findings.count():
        print(f"eco_check: {args.level} FAIL ({findings.count()} findings)")
        return 1
    print(f"eco_check: {args.level} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
