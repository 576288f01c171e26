# ============================================================================
# layout_files.py   Readers for DEF, LEF, netlist, spare plan and ECO
# ============================================================================

import re
from collections import defaultdict
from pathlib import Path


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path.read_text()


# DEF names the orientations as N, FS and so on, the database as R0, MX
ORIENT_NAMES = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
SIDEWAYS = {"W", "E", "FE", "FW"}


# ----------------------------------------------------------------------------
# Spare plan
# ----------------------------------------------------------------------------

# Groups at the logic take the full mix, grid groups the light one
MIX_OF_KIND = {"anchor": "full", "grid": "light"}


class Plan:
    def __init__(self):
        self.mixes = {}
        self.settings = {}
        self.anchors = {}

    def mix(self, group_kind):
        return self.mixes[MIX_OF_KIND[group_kind]]

    def kinds(self):
        found = []
        for entries in self.mixes.values():
            found += [kind for kind, _, _ in entries if kind not in found]
        return found


PLAN_SETTINGS = ("tie_master", "tie_fanout", "grid_pitch", "grid_reach", "clear_box", "logic_reach")


def read_plan(path, level):
    plan = Plan()
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "mix" and len(words) == 5 and words[4].isdigit():
            plan.mixes.setdefault(words[1], []).append((words[2], words[3], int(words[4])))
        elif words[0] == "setting" and len(words) == 3:
            plan.settings[words[1]] = words[2]
        elif words[0] == "anchor" and len(words) >= 4:
            if words[1] == level:
                plan.anchors[words[2]] = words[3:]
        else:
            raise Unreadable(f"{path} line {number} is not a plan line: {line.strip()!r}")
    missing = [name for name in PLAN_SETTINGS if name not in plan.settings]
    if missing:
        raise Unreadable(f"{path} has no setting {', '.join(missing)}")
    for name in MIX_OF_KIND.values():
        if name not in plan.mixes:
            raise Unreadable(f"{path} gives no {name} mix")
    if not plan.anchors:
        raise Unreadable(f"{path} gives no group for {level}")
    try:
        plan.tie_fanout = int(plan.settings["tie_fanout"])
        plan.logic_reach = float(plan.settings["logic_reach"])
    except ValueError as error:
        raise Unreadable(f"{path}: {error}")
    plan.tie_master = plan.settings["tie_master"]
    return plan


# Register patterns match as the flow's string match does, with brackets
# taken literally
def pattern_regex(patterns):
    parts = []
    for pattern in patterns:
        text = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
        parts.append(f"(?:{text})")
    return re.compile("^(?:" + "|".join(parts) + ")$")


# ----------------------------------------------------------------------------
# Spare step records
# ----------------------------------------------------------------------------

def read_table(path, header, converters):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split() != header:
        raise Unreadable(f"{path} does not start with the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if not words:
            continue
        if len(words) != len(header):
            raise Unreadable(f"{path} line {number} has {len(words)} fields, {len(header)} expected")
        try:
            rows.append([convert(word) for convert, word in zip(converters, words)])
        except ValueError:
            raise Unreadable(f"{path} line {number} is not a row: {line.strip()!r}")
    if not rows:
        raise Unreadable(f"{path} holds no rows")
    return rows


def read_groups(path):
    rows = read_table(path, ["group", "kind", "x", "y", "logic_x", "logic_y", "registers"],
                      [str, str, float, float, float, float, int])
    groups = {}
    for group, kind, x, y, logic_x, logic_y, registers in rows:
        if kind not in ("anchor", "grid"):
            raise Unreadable(f"{path}: group {group} is of kind {kind!r}")
        groups[group] = {"kind": kind, "x": x, "y": y, "logic_x": logic_x,
                         "logic_y": logic_y, "registers": registers}
    return groups


def read_inserted(path):
    rows = read_table(path, ["instance", "master", "group", "x", "y", "orient"],
                      [str, str, str, float, float, str])
    inserted = {}
    for instance, master, group, x, y, orient in rows:
        if orient not in ORIENT_NAMES:
            raise Unreadable(f"{path}: {instance} has orientation {orient!r}")
        inserted[instance] = {"master": master, "group": group, "x": x, "y": y,
                              "orient": ORIENT_NAMES[orient]}
    return inserted


def read_chains(path):
    members = set()
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if not line.strip():
            continue
        found = re.fullmatch(r"\s*(\d+)\s+(\S+)\s*", line)
        if not found:
            raise Unreadable(f"{path} line {number} is not a chain entry: {line.strip()!r}")
        members.add(plain(found.group(2)))
    if not members:
        raise Unreadable(f"{path} names no flop")
    return members


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.size_text = None
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        layer = None
        in_port = in_properties = False
        for number, line in enumerate(read_text(path).splitlines(), start=1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "PROPERTYDEFINITIONS" or in_properties:
                in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif keyword == "MACRO" and macro is None:
                macro = macros.setdefault(words[1], Macro(words[1]))
            elif macro is None:
                continue
            elif keyword == "END" and len(words) > 1 and pin is not None and words[1] == pin.name:
                pin = None
            elif keyword == "END" and len(words) > 1 and pin is None and words[1] == macro.name:
                macro = None
            elif pin is None and keyword == "CLASS":
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif pin is None and keyword == "SIZE":
                try:
                    macro.size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f"{path} line {number} is not a SIZE: {line.strip()!r}")
                macro.size_text = (words[1], words[3])
            elif pin is None and keyword == "PIN":
                pin = macro.pins.setdefault(words[1], Pin(words[1]))
            elif pin is not None and keyword == "DIRECTION":
                pin.direction = words[1]
            elif pin is not None and keyword == "USE":
                pin.use = words[1]
            elif pin is not None and keyword == "PORT":
                in_port = True
            elif pin is not None and in_port and keyword == "END":
                in_port = False
                layer = None
            elif pin is not None and in_port and keyword == "LAYER":
                layer = words[1]
            elif pin is not None and in_port and keyword == "RECT":
                numbers = [word for word in words[1:] if word not in (";", "MASK")]
                if layer is None or len(numbers) != 4:
                    raise Unreadable(f"{path} line {number} is not a pin rectangle: {line.strip()!r}")
                pin.shapes.append((layer, tuple(numbers)))
    return macros


def counted_master(macro):
    kind = macro.kind.split()
    if not kind or kind[0] == "BLOCK" or kind[:2] in (["CORE", "SPACER"], ["CORE", "WELLTAP"]):
        return False
    return not macro.name.startswith(("TAPCELL", "FILLER"))


def signal_pins(macro, direction):
    return [pin.name for pin in macro.pins.values()
            if pin.direction == direction and pin.use not in ("POWER", "GROUND")]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.name = ""
        self.units = 0
        self.components = {}
        self.blockages = []
        self.regions = {}
        self.nets = {}


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = None
        self.orient = None


def statements(lines, start, section, path):
    text = []
    for index in range(start, len(lines)):
        line = lines[index]
        if line.startswith("END " + section):
            if text:
                raise Unreadable(f"{path}: {section} ends inside a statement")
            return index
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    raise Unreadable(f"{path}: {section} has no end")


def read_def(path):
    lines = read_text(path).splitlines()
    design = Design()
    sections = set()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if not words:
            index += 1
            continue
        keyword = words[0]
        if keyword == "DESIGN":
            design.name = words[1]
        elif keyword == "UNITS" and len(words) >= 4:
            design.units = int(words[3])
        elif keyword in ("COMPONENTS", "BLOCKAGES", "REGIONS", "NETS"):
            sections.add(keyword)
            for statement in statements(lines, index + 1, keyword, path):
                read_statement(design, keyword, statement, path)
            while not lines[index].startswith("END " + keyword):
                index += 1
        index += 1
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            raise Unreadable(f"{path} has no {section} section")
    if not design.components or not design.nets:
        raise Unreadable(f"{path} has an empty COMPONENTS or NETS section")
    if design.units <= 0:
        raise Unreadable(f"{path} gives no distance units")
    return design


PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_statement(design, section, statement, path):
    words = statement.split()
    if words[0] != "-":
        raise Unreadable(f"{path}: {section} statement not understood: {statement[:80]!r}")
    if section == "COMPONENTS":
        component = Component(plain(words[1]), words[2])
        found = PLACEMENT.search(statement)
        if found:
            component.status = found.group(1)
            component.x, component.y = int(found.group(2)), int(found.group(3))
            component.orient = found.group(4)
        design.components[component.name] = component
    elif section == "BLOCKAGES":
        if words[1] == "PLACEMENT":
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                design.blockages.append(tuple(int(value) for value in box))
    elif section == "REGIONS":
        points = [int(value) for value in re.findall(r"-?\d+", statement.split("+")[0].split(None, 2)[2])]
        design.regions[plain(words[1])] = [tuple(points[i:i + 4]) for i in range(0, len(points), 4)]
    else:
        head = statement.split(" + ")[0]
        members = []
        for owner, pin in CONNECTION.findall(head):
            members.append(("PIN", plain(pin)) if owner == "PIN" else (plain(owner), plain(pin)))
        design.nets[plain(words[1])] = members


def component_box(design, macros, component):
    macro = macros.get(component.master)
    if macro is None or macro.size is None:
        raise Unreadable(f"no LEF size for {component.master}")
    width, height = (round(value * design.units) for value in macro.size)
    if component.orient in SIDEWAYS:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.instances = {}
        self.nets = defaultdict(list)
        self.ports = {}


TOKEN = re.compile(r"(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def tokens(text):
    found = []
    for match in TOKEN.finditer(text):
        escaped, name, number, mark = match.groups()
        if escaped:
            found.append(("name", escaped[1:]))
        elif name:
            found.append(("name", name))
        elif number:
            found.append(("number", number))
        else:
            found.append(("mark", mark))
    return found


class Cursor:
    def __init__(self, items, where):
        self.items = items
        self.index = 0
        self.where = where

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] is None or (kind and item[0] != kind) or (value and item[1] != value):
            raise Unreadable(f"{self.where}: expected {value or kind}, found {item[1]!r}")
        self.index += 1
        return item[1]

    def at(self, value):
        return self.peek() == ("mark", value)


def bit_range(cursor):
    cursor.take("mark", "[")
    first = int(cursor.take("number"))
    last = first
    if cursor.at(":"):
        cursor.take("mark", ":")
        last = int(cursor.take("number"))
    cursor.take("mark", "]")
    step = 1 if last >= first else -1
    return list(range(first, last + step, step))


# One expression of a connection, as the list of its net bits (None for a
# constant)
def expression(cursor):
    kind, value = cursor.peek()
    if kind == "mark" and value == "{":
        cursor.take()
        bits = expression(cursor)
        while cursor.at(","):
            cursor.take()
            bits += expression(cursor)
        cursor.take("mark", "}")
        return bits
    if kind == "number":
        cursor.take()
        return [None]
    name = cursor.take("name")
    if cursor.at("["):
        return [f"{name}[{bit}]" for bit in bit_range(cursor)]
    return [name]


def read_netlist(path, module_name):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", read_text(path), flags=re.S)
    found = re.search(r"^\s*module\s+\\?" + re.escape(module_name) + r"\b(.*?)^\s*endmodule\b",
                      text, re.S | re.M)
    if not found:
        raise Unreadable(f"{path} has no module {module_name}")
    netlist = Netlist()
    where = f"{path} module {module_name}"
    items = tokens(found.group(1))
    statement = []
    first = True
    for item in items:
        if item == ("mark", ";"):
            if first:
                first = False
            else:
                read_netlist_statement(netlist, Cursor(statement, where))
            statement = []
        else:
            statement.append(item)
    if statement:
        raise Unreadable(f"{where}: text after the last statement")
    if not netlist.instances:
        raise Unreadable(f"{where} holds no instance")
    return netlist


def read_netlist_statement(netlist, cursor):
    keyword = cursor.take("name")
    if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
        bits = bit_range(cursor) if cursor.at("[") else None
        while True:
            name = cursor.take("name")
            if keyword in ("input", "output", "inout"):
                for bit in [f"{name}[{bit}]" for bit in bits] if bits else [name]:
                    netlist.ports[bit] = keyword
                    netlist.nets[bit].append(("PIN", bit))
            if not cursor.at(","):
                break
            cursor.take()
    elif keyword == "assign":
        left = expression(cursor)
        cursor.take("mark", "=")
        right = expression(cursor)
        for one, other in zip(left, right):
            if one is not None and other is not None:
                netlist.nets[one].append(("assign", other))
                netlist.nets[other].append(("assign", one))
    else:
        name = cursor.take("name")
        pins = {}
        cursor.take("mark", "(")
        while not cursor.at(")"):
            cursor.take("mark", ".")
            pin = cursor.take("name")
            cursor.take("mark", "(")
            bits = [] if cursor.at(")") else expression(cursor)
            cursor.take("mark", ")")
            for index, net in enumerate(bits):
                bit_pin = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                pins[bit_pin] = net
                if net is not None:
                    netlist.nets[net].append((name, bit_pin))
            if cursor.at(","):
                cursor.take()
        cursor.take("mark", ")")
        netlist.instances[name] = (keyword, pins)
    if cursor.peek()[0] is not None:
        raise Unreadable(f"{cursor.where}: statement not understood near {cursor.peek()[1]!r}")


# ----------------------------------------------------------------------------
# ECO file
# ----------------------------------------------------------------------------

class Eco:
    def __init__(self):
        self.spares = {}
        self.taps = {}
        self.connects = []
        self.moves = []
        self.clocks = []


# Fewest and most words of each row, None for free text at the end
ECO_ROWS = {"spare": (4, None), "tap": (3, None), "connect": (4, 4), "move": (5, 5), "clock": (3, None)}


def read_eco(path):
    eco = Eco()
    pins = {}
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        fewest, most = ECO_ROWS.get(words[0], (None, None))
        if fewest is None or len(words) < fewest or (most and len(words) > most):
            raise Unreadable(f"{path} line {number} is not an ECO row: {line.strip()!r}")
        row, name = words[0], words[1]
        if row == "spare":
            if name in eco.spares:
                raise Unreadable(f"{path} line {number} lists {name} a second time")
            eco.spares[name] = {"kind": words[2], "function": " ".join(words[3:]), "line": number}
        elif row == "tap":
            if name in eco.taps:
                raise Unreadable(f"{path} line {number} taps {name} a second time")
            eco.taps[name] = {"carries": " ".join(words[2:]), "line": number}
        elif row == "connect":
            instance, pin, net = words[1:]
            if pins.get((instance, pin), net) != net:
                raise Unreadable(f"{path} line {number} connects {instance}.{pin} to a second net")
            pins[(instance, pin)] = net
            eco.connects.append({"instance": instance, "pin": pin, "net": net, "line": number})
        elif row == "move":
            instance, pin, source, target = words[1:]
            eco.moves.append({"instance": instance, "pin": pin, "from": source, "to": target, "line": number})
        else:
            eco.clocks.append({"instance": name, "net": words[2], "reason": " ".join(words[3:]), "line": number})
    if not eco.spares:
        raise Unreadable(f"{path} lists no spare")
    return eco


# Pin and net of every connection that the ECO file makes, a clock row
# giving the flop's clock pin
def eco_connections(eco, masters, macros):
    wanted = {(row["instance"], row["pin"]): row["net"] for row in eco.connects}
    for row in eco.clocks:
        macro = macros.get(masters.get(row["instance"]))
        clocks = [pin.name for pin in macro.pins.values() if pin.use == "CLOCK"] if macro else []
        for pin in clocks:
            wanted.setdefault((row["instance"], pin), row["net"])
    for row in eco.moves:
        wanted[(row["instance"], row["pin"])] = row["to"]
    return wanted
