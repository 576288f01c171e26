#!/usr/bin/env python3
# ============================================================================
# spare_faults.py   Deliberate faults: broken spare cells of a layout
# ============================================================================

# Bad inputs on purpose, never design files. Each fault is a folder with a
# copy of the level's final DEF, netlist and spare step records, one of
# them broken, and a file naming the finding that the check must print.
# Given an ECO file, only the fault of a used spare is written, on the
# level that the ECO changed.

import re
import shutil
import sys
from pathlib import Path

arguments = sys.argv[1:]
eco_file = None
if "--eco" in arguments:
    position = arguments.index("--eco")
    if position + 1 >= len(arguments):
        sys.exit("spare_faults: --eco needs a file")
    eco_file = Path(arguments[position + 1])
    del arguments[position:position + 2]
if len(arguments) < 4:
    sys.exit("usage: spare_faults.py LEVEL BUILD_LEVEL_FOLDER FINAL_FOLDER OUT_FOLDER [--eco FILE] [LEF...]")
level, records, final, out = arguments[0], Path(arguments[1]), Path(arguments[2]), Path(arguments[3])

# Sizes of the blocks among the LEF macros
sizes = {}
blocks = set()
for lef in arguments[4:]:
    for text in re.split(r"^MACRO ", Path(lef).read_text(), flags=re.M)[1:]:
        name = text.split()[0]
        size = re.search(r"^\s*SIZE (\S+) BY (\S+)", text, re.M)
        if size and re.search(r"^\s*CLASS BLOCK", text, re.M):
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            blocks.add(name)

def_lines = (final / f"{level}.def").read_text().split("\n")
verilog_lines = (final / f"{level}.v").read_text().split("\n")
inserted = [line.split() for line in (records / "spares_inserted.txt").read_text().splitlines()[1:] if line.strip()]
if not inserted:
    sys.exit(f"spare_faults: no spare in {records / 'spares_inserted.txt'}")

PLAIN = re.compile(r"[A-Za-z_]\w*$")


def spare(kind):
    group = inserted[0][2]
    name = f"spare_{group}_{kind}"
    if not any(row[0] == name for row in inserted):
        sys.exit(f"spare_faults: no {name} among the inserted spares")
    return name


# ----------------------------------------------------------------------------
# Netlist statements
# ----------------------------------------------------------------------------

def instance_span(lines, name):
    start = next((index for index, line in enumerate(lines)
                  if re.match(rf"^\s*\S+ {re.escape(name)}\s+\(", line)), None)
    if start is None:
        sys.exit(f"spare_faults: no instance {name} in the netlist")
    end = start
    while not lines[end].rstrip().endswith(");"):
        end += 1
    return start, end


def statement_net(text, pin):
    found = re.search(rf"\.{pin}\(([^()]*)\)", text)
    return found.group(1).strip() if found else None


def pin_net(lines, name, pin):
    start, end = instance_span(lines, name)
    return statement_net(" ".join(lines[start:end + 1]), pin)


def set_pin_net(lines, name, pin, net):
    start, end = instance_span(lines, name)
    for index in range(start, end + 1):
        changed = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({net})", lines[index])
        if changed != lines[index]:
            lines[index] = changed
            return
    lines[end] = lines[end].rstrip()[:-2] + f",\n    .{pin}({net}));"


# A logic cell of the given master prefix whose named pins are on nets with
# plain names, so that both views spell them alike. A cell that the fault
# edits must have a plain name too.
def logic_cell(lines, prefix, pins, edited=True):
    for index, line in enumerate(lines):
        found = re.match(rf"^\s*({prefix}\S*) (\S+)\s+\(", line)
        if not found or found.group(2).startswith("spare_") or (edited and found.group(2).startswith("\\")):
            continue
        end = index
        while not lines[end].rstrip().endswith(");"):
            end += 1
        nets = [statement_net(" ".join(lines[index:end + 1]), pin) for pin in pins]
        if all(net and PLAIN.match(net) for net in nets):
            return found.group(2), nets
    sys.exit(f"spare_faults: no {prefix} cell with plain nets on {', '.join(pins)}")


# ----------------------------------------------------------------------------
# DEF statements
# ----------------------------------------------------------------------------

def def_section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


def def_component(lines, name):
    start, end = def_section(lines, "COMPONENTS")
    for index in range(start, end):
        if re.match(rf"^\s*- {re.escape(name)} ", lines[index]):
            return index
    sys.exit(f"spare_faults: no component {name} in the DEF")


def def_unhook(lines, name, pin):
    start, end = def_section(lines, "NETS")
    token = f" ( {name} {pin} )"
    for index in range(start, end):
        if token in lines[index]:
            lines[index] = lines[index].replace(token, "", 1)
            return
    sys.exit(f"spare_faults: no connection {name} {pin} in the DEF")


def def_hook(lines, net, name, pin):
    start, end = def_section(lines, "NETS")
    for index in range(start, end):
        if lines[index].startswith(f"    - {net} ") or lines[index] == f"    - {net}":
            lines[index] = lines[index].replace(f"- {net}", f"- {net} ( {name} {pin} )", 1)
            return
    sys.exit(f"spare_faults: no net {net} in the DEF")


def def_add_net(lines, net, members):
    start, _ = def_section(lines, "NETS")
    count = int(lines[start].split()[1]) + 1
    lines[start] = f"NETS {count} ;"
    lines.insert(start + 1, f"    - {net} " + " ".join(f"( {name} {pin} )" for name, pin in members)
                 + " + USE SIGNAL ;")


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

def write(fault, expected, def_text=None, verilog_text=None, inserted_text=None, chains_text=None,
          chains=True, arguments=""):
    folder = out / fault
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    (folder / f"{level}.def").write_text(def_text if def_text is not None else "\n".join(def_lines))
    (folder / f"{level}.v").write_text(verilog_text if verilog_text is not None else "\n".join(verilog_lines))
    (folder / "spares_inserted.txt").write_text(inserted_text if inserted_text is not None else inserted_source)
    shutil.copyfile(records / "spare_groups.txt", folder / "spare_groups.txt")
    if chains:
        (folder / "4_cts_scan_chains.txt").write_text(chains_text if chains_text is not None else chains_source)
    (folder / "expected").write_text(expected + "\n")
    (folder / "arguments").write_text(arguments + "\n")
    print(f"spare_faults: {fault}: expects '{expected}'")


def units():
    return next(int(line.split()[3]) for line in def_lines if line.startswith("UNITS DISTANCE MICRONS"))


# The spare is placed at x, y in the DEF and in the spare step's record, so
# that only the place itself is at fault
def place_at(name, x, y):
    lines = list(def_lines)
    index = def_component(lines, name)
    lines[index] = re.sub(r"\( (-?\d+) (-?\d+) \)", f"( {x} {y} )", lines[index], count=1)
    record = inserted_source.split("\n")
    for number, line in enumerate(record):
        words = line.split()
        if words and words[0] == name:
            record[number] = line.replace(f" {words[3]} ", f" {x / units():.3f} ", 1) \
                .replace(f" {words[4]} ", f" {y / units():.3f} ", 1)
    return "\n".join(lines), "\n".join(record)


def component_place(name):
    found = re.search(r"\( (-?\d+) (-?\d+) \)", def_lines[def_component(def_lines, name)])
    return int(found.group(1)), int(found.group(2))


inserted_source = (records / "spares_inserted.txt").read_text()
chains_source = (records / "4_cts_scan_chains.txt").read_text()
group = inserted[0][2]

# A used spare's first connection moved onto the net of another of the
# ECO's connections, as a swapped input would be
if eco_file is not None:
    rows = [line.split() for line in eco_file.read_text().splitlines()]
    used = {words[1] for words in rows if len(words) > 3 and words[0] == "spare"}
    connects = [words[1:] for words in rows if len(words) == 4 and words[0] == "connect" and words[1] in used]
    if not connects:
        sys.exit(f"spare_faults: {eco_file} connects no spare")
    swapped, pin, net = connects[0]
    other = next((row[2] for row in connects if row[2] != net and PLAIN.match(row[2])), None)
    if other is None or not PLAIN.match(net):
        sys.exit(f"spare_faults: {eco_file} has no two plain nets to swap")
    if pin_net(verilog_lines, swapped, pin) != net:
        sys.exit(f"spare_faults: {swapped}.{pin} is not on {net} in {final / f'{level}.v'}")
    lines = list(def_lines)
    def_unhook(lines, swapped, pin)
    def_hook(lines, other, swapped, pin)
    verilog = list(verilog_lines)
    set_pin_net(verilog, swapped, pin, other)
    write("wrong_connection", f"eco: {swapped}.{pin} is on {other}, the ECO file gives {net}",
          def_text="\n".join(lines), verilog_text="\n".join(verilog), arguments=f"--eco {eco_file}")
    sys.exit(0)

moved = spare("nor21")
lines = list(def_lines)
index = def_component(lines, moved)
lines[index] = re.sub(r"\( (-?\d+) ", lambda found: f"( {int(found.group(1)) + 1080} ", lines[index], count=1)
write("moved", f"moved: {moved} ", def_text="\n".join(lines))

resized = spare("nand22")
lines = list(def_lines)
index = def_component(lines, resized)
lines[index] = lines[index].replace(" NAND2x1_ASAP7_75t_L ", " NAND2x2_ASAP7_75t_L ", 1)
verilog = list(verilog_lines)
start, _ = instance_span(verilog, resized)
verilog[start] = verilog[start].replace("NAND2x1_ASAP7_75t_L ", "NAND2x2_ASAP7_75t_L ", 1)
write("resized", f"master: {resized} ", def_text="\n".join(lines), verilog_text="\n".join(verilog))

removed = spare("xor21")
lines = list(def_lines)
del lines[def_component(lines, removed)]
start, _ = def_section(lines, "COMPONENTS")
lines[start] = f"COMPONENTS {int(lines[start].split()[1]) - 1} ;"
for pin in ("A", "B"):
    def_unhook(lines, removed, pin)
verilog = list(verilog_lines)
start, end = instance_span(verilog, removed)
del verilog[start:end + 1]
write("removed", f"missing: {removed} ", def_text="\n".join(lines), verilog_text="\n".join(verilog))

untied = spare("nand21")
_, (logic_net,) = logic_cell(verilog_lines, "INVx", ["Y"], edited=False)
lines = list(def_lines)
def_unhook(lines, untied, "A")
def_hook(lines, logic_net, untied, "A")
verilog = list(verilog_lines)
set_pin_net(verilog, untied, "A", logic_net)
write("untied", f"inputs: {untied}.A is on {logic_net}", def_text="\n".join(lines), verilog_text="\n".join(verilog))

loaded = spare("inverter1")
load, (load_net,) = logic_cell(verilog_lines, "INVx", ["A"])
lines = list(def_lines)
def_unhook(lines, load, "A")
def_add_net(lines, "spare_fault_load", [(loaded, "Y"), (load, "A")])
verilog = list(verilog_lines)
set_pin_net(verilog, loaded, "Y", "spare_fault_load")
set_pin_net(verilog, load, "A", "spare_fault_load")
wire = next(index for index, line in enumerate(verilog) if line.lstrip().startswith("wire "))
verilog.insert(wire, " wire spare_fault_load;")
write("loaded", f"outputs: {loaded}.Y drives spare_fault_load", def_text="\n".join(lines),
      verilog_text="\n".join(verilog))

clocked = spare("flop1")
register, (clock_net,) = logic_cell(verilog_lines, "(?:SDF|DFF)", ["CLK"], edited=False)
lines = list(def_lines)
def_unhook(lines, clocked, "CLK")
def_hook(lines, clock_net, clocked, "CLK")
verilog = list(verilog_lines)
set_pin_net(verilog, clocked, "CLK", clock_net)
write("clocked", f"clock: {clocked}.CLK is on {clock_net}", def_text="\n".join(lines),
      verilog_text="\n".join(verilog))

verilog = list(verilog_lines)
end = max(index for index, line in enumerate(verilog) if line.startswith("endmodule"))
verilog.insert(end, " spare cells follow here;")
write("unparsed", "input: ", verilog_text="\n".join(verilog))

write("no_chains", "input: ", chains=False)

# Into a channel between two placement regions, or else two hardened
# blocks, side by side, on the spare's own row where the channel reaches it
crossing = spare("and41")
_, row_y = component_place(crossing)
bounds = []
if any(line.startswith("REGIONS ") for line in def_lines):
    bounds = [[int(value) for value in re.findall(r"-?\d+", line.split(None, 2)[2])]
              for line in def_lines[slice(*def_section(def_lines, "REGIONS"))][1:]]
for line in def_lines[slice(*def_section(def_lines, "COMPONENTS"))]:
    found = re.match(r"^\s*- \S+ (\S+) .*\( (-?\d+) (-?\d+) \) (N|S|FN|FS) ;", line)
    if found and found.group(1) in blocks and not found.group(1).startswith("fakeram"):
        x, y = int(found.group(2)), int(found.group(3))
        width, height = sizes[found.group(1)]
        bounds.append([x, y, x + round(width * units()), y + round(height * units())])
gaps = [(left[2], right[0], max(left[1], right[1]), min(left[3], right[3]))
        for left in bounds for right in bounds
        if 0 < right[0] - left[2] < 10 * units() and max(left[1], right[1]) < min(left[3], right[3])]
if not gaps:
    sys.exit("spare_faults: no channel between regions or blocks in the DEF")
left_x, right_x, bottom, top = gaps[0]
channel_y = row_y if bottom <= row_y < top else (bottom + top) // 2
def_text, inserted_text = place_at(crossing, (left_x + right_x) // 2, channel_y)
write("channel", f"channel: {crossing} ", def_text=def_text, inserted_text=inserted_text)

over = spare("or41")
block = next(line.split()[1] for line in def_lines[slice(*def_section(def_lines, "COMPONENTS"))]
             if re.match(r"^\s*- \S+ (fakeram|mxu_strip)\S* ", line))
block_x, block_y = component_place(block)
def_text, inserted_text = place_at(over, block_x + 2 * units(), block_y + 2 * units())
write("macro", f"macro: {over} ", def_text=def_text, inserted_text=inserted_text)

# The whole group moves 30 um, towards the middle of the die
shift = 30 * units()
die_width = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+)", "\n".join(def_lines[:20])).group(1))
members = [row[0] for row in inserted if row[2] == group]
if sum(component_place(name)[0] for name in members) / len(members) > die_width / 2:
    shift = -shift
lines = list(def_lines)
record = inserted_source.split("\n")
for name in members:
    index = def_component(lines, name)
    lines[index] = re.sub(r"\( (-?\d+) ", lambda found: f"( {int(found.group(1)) + shift} ", lines[index], count=1)
for number, line in enumerate(record):
    words = line.split()
    if words and words[0] in members:
        record[number] = line.replace(f" {words[3]} ", f" {float(words[3]) + shift / units():.3f} ", 1)
write("reach", f"reach: group {group} ", def_text="\n".join(lines), inserted_text="\n".join(record))

flop = spare("flop2")
write("scan", f"scan: spare flop {flop} ", chains_text=chains_source.rstrip("\n") + f"\n0 {flop}\n")

# One more load on the group's first tie net
tie_net = f"spare_{group}_tie1_net"
lines = list(def_lines)
def_unhook(lines, flop, "SI")
def_hook(lines, tie_net, flop, "SI")
verilog = list(verilog_lines)
set_pin_net(verilog, flop, "SI", tie_net)
write("fanout", f"fanout: {tie_net} ", def_text="\n".join(lines), verilog_text="\n".join(verilog))

# Bounds above the real ones stand for a layout with too few spares, which
# would otherwise take hundreds of cells removed. Every layout that passes
# the real bounds fails these.
write("share", "share: ", arguments="--share 3.5 7.0")

# A placement blockage laid over one spare, as a keep-out that grew
covered = spare("xnor21")
cover_x, cover_y = component_place(covered)
lines = list(def_lines)
corner = units() // 10
blockage = f"    - PLACEMENT RECT ( {cover_x} {cover_y} ) ( {cover_x + corner} {cover_y + corner} ) ;"
if any(line.startswith("BLOCKAGES ") for line in lines):
    start, _ = def_section(lines, "BLOCKAGES")
    lines[start] = f"BLOCKAGES {int(lines[start].split()[1]) + 1} ;"
    lines.insert(start + 1, blockage)
else:
    start, _ = def_section(lines, "COMPONENTS")
    lines[start:start] = ["BLOCKAGES 1 ;", blockage, "END BLOCKAGES"]
write("keep_out", f"keep-out: {covered} ", def_text="\n".join(lines))
