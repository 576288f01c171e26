#!/usr/bin/env python3
# ============================================================================
# eco_faults.py   Deliberate faults: broken ECO file and ECO'd netlist
# ============================================================================

# Bad inputs on purpose, never design files. Each fault is a folder with a
# copy of the ECO file, the check's arguments that name the base and ECO'd
# netlists (a broken copy where the fault lies in one of them), and the
# finding that the check must print.

import re
import shutil
import sys
from pathlib import Path

if len(sys.argv) != 5:
    sys.exit("usage: eco_faults.py ECO_FILE BASE_NETLIST FINAL_NETLIST OUT_FOLDER")
eco_path, base_path, final_path, out = (Path(argument) for argument in sys.argv[1:])
for path in (eco_path, base_path, final_path):
    if not path.is_file():
        sys.exit(f"eco_faults: {path} is missing")

eco_lines = eco_path.read_text().split("\n")
base_lines = base_path.read_text().split("\n")
final_lines = final_path.read_text().split("\n")
rows = [line.split() for line in eco_lines]
spares = {words[1]: words[2] for words in rows if len(words) > 3 and words[0] == "spare"}
connects = [words[1:] for words in rows if len(words) == 4 and words[0] == "connect"]
if not spares or not connects:
    sys.exit(f"eco_faults: {eco_path} lists no spare or no connection")

PLAIN = re.compile(r"[A-Za-z_]\w*$")


def row_number(*words):
    for number, line in enumerate(eco_lines, start=1):
        if line.split()[:len(words)] == list(words):
            return number
    sys.exit(f"eco_faults: no row {' '.join(words)} in {eco_path}")


def spare_of_kind(kind):
    name = next((name for name, listed in spares.items() if listed == kind), None)
    if name is None:
        sys.exit(f"eco_faults: {eco_path} uses no {kind}")
    return name


# ----------------------------------------------------------------------------
# Netlist statements
# ----------------------------------------------------------------------------

def instance_span(lines, name):
    start = next((index for index, line in enumerate(lines)
                  if re.match(rf"^\s*\S+ {re.escape(name)}\s+\(", line)), None)
    if start is None:
        sys.exit(f"eco_faults: no instance {name} in the netlist")
    end = start
    while not lines[end].rstrip().endswith(");"):
        end += 1
    return start, end


def pin_net(lines, name, pin):
    start, end = instance_span(lines, name)
    found = re.search(rf"\.{pin}\(([^()]*)\)", " ".join(lines[start:end + 1]))
    return found.group(1).strip() if found else None


def set_pin_net(lines, name, pin, net):
    start, end = instance_span(lines, name)
    for index in range(start, end + 1):
        changed = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({net})", lines[index])
        if changed != lines[index]:
            lines[index] = changed
            return
    sys.exit(f"eco_faults: {name} has no pin {pin} in the netlist")


# A logic inverter's output net with a plain name, as an earlier change
# would have taken it
def logic_net(lines):
    for index, line in enumerate(lines):
        found = re.match(r"^\s*INVx\S* (\S+)\s+\(", line)
        if not found or found.group(1).startswith(("spare_", "\\")):
            continue
        end = index
        while not lines[end].rstrip().endswith(");"):
            end += 1
        output = re.search(r"\.Y\(([^()]*)\)", " ".join(lines[index:end + 1]))
        if output and PLAIN.match(output.group(1).strip()):
            return output.group(1).strip()
    sys.exit("eco_faults: no logic inverter with a plain output net")


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

def write(fault, expected, eco_text=None, base_text=None, final_text=None, final=False):
    folder = out / fault
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    eco_copy = folder / eco_path.name
    eco_copy.write_text(eco_text if eco_text is not None else "\n".join(eco_lines))
    arguments = [f"--eco {eco_copy}"]
    if base_text is not None:
        (folder / "base.v").write_text(base_text)
        arguments.append(f"--base-netlist {folder / 'base.v'}")
    else:
        arguments.append(f"--base-netlist {base_path}")
    if final_text is not None:
        (folder / final_path.name).write_text(final_text)
        arguments.append(f"--final {folder / final_path.name}")
    elif final:
        arguments.append(f"--final {final_path}")
    (folder / "arguments").write_text(" ".join(arguments) + "\n")
    (folder / "expected").write_text(expected + "\n")
    print(f"eco_faults: {fault}: expects '{expected}'")


# A spare that the base does not hold, named in all its rows
absent = spare_of_kind("nor2")
stand_in = f"{absent}9"
lines = [re.sub(rf"(?<=\s){re.escape(absent)}(?=\s|$)", stand_in, line) for line in eco_lines]
write("missing_spare", f"missing: {stand_in} (line {row_number('spare', absent)}) is not in the base netlist",
      eco_text="\n".join(lines))

# A spare listed as another kind than its master
mislabeled = absent
number = row_number("spare", mislabeled)
lines = list(eco_lines)
lines[number - 1] = re.sub(r"(\s)nor2(\s)", r"\1nand2\2", lines[number - 1], count=1)
write("other_kind", f"kind: {mislabeled} (line {number}) is listed as nand2", eco_text="\n".join(lines))

# A base in which an earlier change took a spare that the ECO file lists
taken = absent
taken_pin = next(pin for instance, pin, _ in connects if instance == taken)
taken_net = logic_net(base_lines)
lines = list(base_lines)
set_pin_net(lines, taken, taken_pin, taken_net)
write("used_spare", f"used: {taken} (line {row_number('spare', taken)}): {taken_pin} is on {taken_net} in the base",
      base_text="\n".join(lines))

# A tapped net whose one connection row was lost
tap_nets = [words[1] for words in rows if len(words) > 2 and words[0] == "tap"]
lonely = next((net for net in tap_nets if sum(1 for row in connects if row[2] == net) == 1), None)
if lonely is None:
    sys.exit(f"eco_faults: every tapped net of {eco_path} takes more than one row")
instance, pin, _ = next(row for row in connects if row[2] == lonely)
number = row_number("connect", instance, pin, lonely)
lines = [line for index, line in enumerate(eco_lines, start=1) if index != number]
write("tap_without_pin", f"tap: {lonely} is tapped and gains no pin", eco_text="\n".join(lines))

# A used spare's input that the ECO file leaves to the tie, open in the
# ECO'd netlist. The pin dropped shares its net with another pin of the
# same spare, so that the net still gains a pin.
pairs = [(instance, pin, net) for instance, pin, net in connects
         if sum(1 for other in connects if other[0] == instance and other[2] == net) > 1]
if not pairs:
    sys.exit(f"eco_faults: no spare of {eco_path} takes one net on two inputs")
instance, pin, net = pairs[-1]
number = row_number("connect", instance, pin, net)
lines = [line for index, line in enumerate(eco_lines, start=1) if index != number]
final = list(final_lines)
if pin_net(final, instance, pin) != net:
    sys.exit(f"eco_faults: {instance}.{pin} is not on {net} in {final_path}")
set_pin_net(final, instance, pin, "")
write("floating_input", f"floating: {instance}.{pin} of a used spare is unconnected in {final_path.name}",
      eco_text="\n".join(lines), final_text="\n".join(final))

# Every load of one tie net moved onto the next tie of its group, in a
# group that the ECO file does not use
ties = {}
for line in final_lines:
    found = re.match(r"^\s*TIE\S* (spare_(\S+)_tie(\d+))\s+\(", line)
    if found:
        ties.setdefault(found.group(2), []).append(found.group(1))
idle = next((group for group in sorted(ties) if len(ties[group]) > 1
             and not any(name.startswith(f"spare_{group}_") for name in spares)), None)
if idle is None:
    sys.exit(f"eco_faults: every group with two tie cells in {final_path} is used")
emptied, kept = sorted(ties[idle])[:2]
emptied_net, kept_net = f"{emptied}_net", f"{kept}_net"
final = list(final_lines)
moved = 0
for index, line in enumerate(final):
    if re.match(r"^\s*(wire|TIE)", line):
        continue
    changed = re.sub(rf"\(\s*{re.escape(emptied_net)}\s*\)", f"({kept_net})", line)
    if changed != line:
        final[index] = changed
        moved += 1
if not moved:
    sys.exit(f"eco_faults: {emptied_net} has no load in {final_path}")
write("idle_tie", f"tie: {emptied} drives nothing in {final_path.name}", final_text="\n".join(final))
