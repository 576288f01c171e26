#!/usr/bin/env python3
# ============================================================================
# make_patch.py   Functional ECO patch from two synthesized netlists
# ============================================================================
"""Usage: make_patch.py BASE_NETLIST NEW_NETLIST PATCH_TCL REPORT

Registers pair by name, without the cell-type suffix that synthesis adds.
Every net gets a signature, its function as a reduced ordered binary
decision diagram over the leaves: a register output, a port or a macro
pin is a leaf, named alike in both netlists, and a gate applies its
Liberty function. Both netlists share one diagram table, so equal
functions get the same node. Synthesis of the new RTL restructures logic
that did not change, so equal functions, not equal gates, mark equal
nets. A register, macro or
output port whose input signatures differ is changed. Its new fan-in cone
is copied gate by gate until it reaches a net whose signature the base
netlist also holds, which is then taken from the base. Base gates that
drive nothing once the changed pins are rewired are listed as removed.
The sign-off equivalence check then proves the patched netlist.
"""

import glob
import gzip
import os
import re
import sys

# ----------------------------------------------------------------------------
# Cell pin directions from the kit's Liberty
# ----------------------------------------------------------------------------

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


FUNCTIONS = {}
NODE_LIMIT = 4000000


# ----------------------------------------------------------------------------
# Decision diagrams
# ----------------------------------------------------------------------------

class Diagrams:
    """Shared table of reduced ordered decision diagrams. Node 0 is false,
    node 1 is true, and a node is (variable, low child, high child)."""

    def __init__(self):
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.variables = {}

    def node(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        found = self.unique.get(key)
        if found is None:
            found = len(self.nodes)
            if found > NODE_LIMIT:
                raise SystemExit("make_patch: decision diagrams exceed their node limit")
            self.nodes.append(key)
            self.unique[key] = found
        return found

    def variable(self, name):
        if name not in self.variables:
            self.variables[name] = self.node(len(self.variables), 0, 1)
        return self.variables[name]

    def apply(self, operation, left, right):
        if operation == "and":
            if left == 0 or right == 0:
                return 0
            if left == 1:
                return right
            if right == 1 or left == right:
                return left
        elif operation == "or":
            if left == 1 or right == 1:
                return 1
            if left == 0:
                return right
            if right == 0 or left == right:
                return left
        elif operation == "xor":
            if left == 0:
                return right
            if right == 0:
                return left
            if left == right:
                return 0
        if left > right and operation != "not":
            left, right = right, left
        key = (operation, left, right)
        found = self.cache.get(key)
        if found is not None:
            return found
        left_var, left_low, left_high = self.nodes[left]
        right_var, right_low, right_high = self.nodes[right]
        top = min(left_var, right_var)
        if left_var == top:
            a_low, a_high = left_low, left_high
        else:
            a_low = a_high = left
        if right_var == top:
            b_low, b_high = right_low, right_high
        else:
            b_low = b_high = right
        result = self.node(top, self.apply(operation, a_low, b_low), self.apply(operation, a_high, b_high))
        self.cache[key] = result
        return result

    def negate(self, value):
        return self.apply("xor", value, 1)


TABLE = Diagrams()


class Function:
    """A diagram node with the operators that Liberty functions use."""

    __slots__ = ("node",)

    def __init__(self, node):
        self.node = node

    def __and__(self, other):
        return Function(TABLE.apply("and", self.node, other.node))

    def __or__(self, other):
        return Function(TABLE.apply("or", self.node, other.node))

    def __xor__(self, other):
        return Function(TABLE.apply("xor", self.node, other.node))

    def __invert__(self):
        return Function(TABLE.negate(self.node))


def read_directions():
    directions = {}
    files = glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*_LVT_SS_*.lib*")) + \
        glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*_SLVT_SS_*.lib*"))
    if not files:
        raise SystemExit(f"make_patch: no Liberty found in {LIB_DIR}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions[cell] = {}
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    FUNCTIONS.setdefault(cell, {})[pin] = compile_function(match.group(1))
    return directions


def compile_function(text):
    """Liberty function as a Python expression over a dict of pin values."""
    expression = re.sub(r"([A-Za-z_]\w*)", r"v['\1']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, text, "eval")


def leaf_value(identity):
    return TABLE.variable(identity)


def is_sequential(cell):
    return re.match(r"(DFF|SDF|ICG|DHL|DLL|ASYNC)", cell) is not None


def register_key(name):
    return name.split("$")[0]


# ----------------------------------------------------------------------------
# Structural netlist reader
# ----------------------------------------------------------------------------

IDENT = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        items = [item.strip() for item in text[1:-1].split(",")]
    else:
        items = [text]
    nets = []
    for item in items:
        if item.startswith("\\"):
            item = item.split()[0]
        nets.append(item)
    return nets


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.insts = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = {}
        self.macro_pins = {}
        self.read()

    def read(self):
        with open(self.path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = [int(x) for x in re.findall(r"\d+", width)]
                    bits = [f"{name}[{i}]" for i in range(low, high + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        if re.search(r"^\s*assign\b", body, re.M):
            raise SystemExit(f"make_patch: {self.path} holds assign statements, which this reader does not take")
        pattern = re.compile(r"^\s*(\w+)\s+" + IDENT + r"\s*\((.*?)\);", re.M | re.S)
        for cell, name, conns in pattern.findall(body):
            if cell in ("module", "wire", "input", "output", "endmodule"):
                continue
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^)]*\))*)\)", conns):
                pins[pin] = split_nets(value)
            name = name[1:] if name.startswith("\\") else name
            self.insts[name] = (cell, pins)
        for name, (cell, pins) in self.insts.items():
            known = self.directions.get(cell)
            for pin, nets in pins.items():
                width = len(nets)
                for position, net in enumerate(nets):
                    if net == "":
                        continue
                    bit = width - 1 - position
                    if known is not None:
                        if pin not in known:
                            raise SystemExit(f"make_patch: {cell} has no pin {pin} in Liberty")
                        if known[pin] == "output":
                            self.driver[net] = (name, pin)
                        else:
                            self.loads.setdefault(net, []).append((name, pin))
                    else:
                        self.macro_pins.setdefault(net, []).append((name, pin, bit))
                        self.loads.setdefault(net, []).append((name, pin))
        self.signatures = {}

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if re.match(r"\d+'[bh]", current):
                self.signatures[current] = 1 if current.endswith("1") else 0
                stack.pop()
                continue
            if current in self.inputs:
                self.signatures[current] = leaf_value("port:" + current)
                stack.pop()
                continue
            if current not in self.driver:
                pins = sorted(self.macro_pins.get(current, []))
                if not pins:
                    raise SystemExit(f"make_patch: net {current} in {self.path} has no driver")
                self.signatures[current] = leaf_value("macro:" + repr(pins))
                stack.pop()
                continue
            inst, out_pin = self.driver[current]
            cell, pins = self.insts[inst]
            if is_sequential(cell):
                self.signatures[current] = leaf_value(f"reg:{register_key(inst)}:{out_pin}")
                stack.pop()
                continue
            inputs = [(pin, nets[0]) for pin, nets in pins.items() if self.directions[cell][pin] != "output"]
            missing = [n for _, n in inputs if n not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            if cell not in FUNCTIONS or out_pin not in FUNCTIONS[cell]:
                raise SystemExit(f"make_patch: no Liberty function for {cell} {out_pin}")
            values = {pin: Function(self.signatures[n]) for pin, n in inputs}
            result = eval(FUNCTIONS[cell][out_pin], {}, {"v": values})
            self.signatures[current] = result.node if isinstance(result, Function) else (1 if result & 1 else 0)
            stack.pop()
        return self.signatures[net]

    def endpoints(self):
        """Input pins of registers and macros, and output ports, by key."""
        points = {}
        for name, (cell, pins) in self.insts.items():
            known = self.directions.get(cell)
            if known is not None and not is_sequential(cell):
                continue
            key = register_key(name) if known is not None else name
            for pin, nets in pins.items():
                if known is not None and known[pin] == "output":
                    continue
                width = len(nets)
                for position, net in enumerate(nets):
                    if net == "":
                        continue
                    if known is None and (name, pin) not in self.loads.get(net, []):
                        continue
                    points[(key, pin, width - 1 - position)] = (name, net)
        for port in self.outputs:
            points[("port", port, 0)] = ("port", port)
        return points


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    base_path, new_path, patch_path, report_path = sys.argv[1:]
    directions = read_directions()
    base = Netlist(base_path, directions)
    new = Netlist(new_path, directions)

    base_by_signature = {}
    for net in list(base.driver) + sorted(base.inputs) + list(base.macro_pins):
        base_by_signature.setdefault(base.signature(net), net)

    base_points = base.endpoints()
    new_points = new.endpoints()
    changed = []
    for point, (inst, net) in sorted(new_points.items()):
        # A macro pin alone on its net is a macro output, not an endpoint
        if point[0] != "port" and new.directions.get(new.insts[inst][0]) is None:
            if net in new.macro_pins and net not in new.driver and net not in new.inputs:
                owners = [p for p in new.macro_pins[net] if p[0] == inst and p[1] == point[1]]
                if owners and len(new.macro_pins[net]) == 1:
                    continue
        signature = new.signature(net) if point[0] != "port" else new.signature(point[1])
        if point not in base_points:
            changed.append((point, inst, net, "new"))
            continue
        base_inst, base_net = base_points[point]
        base_signature = base.signature(base_net) if point[0] != "port" else base.signature(point[1])
        if signature != base_signature:
            changed.append((point, inst, net, "changed"))
    removed_points = sorted(set(base_points) - set(new_points))
    if removed_points:
        raise SystemExit(f"make_patch: endpoints removed by the new RTL, which this patch does not handle: {removed_points[:5]}")

    # Copy each changed endpoint's cone until it meets a base signature
    gates = []
    gate_names = {}
    references = {}
    new_registers = {}

    def base_reference(base_net):
        if base_net in base.inputs:
            return ["port", base_net]
        if base_net in base.driver:
            return ["pin", *base.driver[base_net], base_net]
        owner = base.macro_pins[base_net][0]
        pin = owner[1] if len(base.insts[owner[0]][1][owner[1]]) == 1 else f"{owner[1]}[{owner[2]}]"
        return ["pin", owner[0], pin, base_net]

    def reference(net):
        if net in references:
            return references[net]
        signature = new.signature(net)
        if signature in base_by_signature:
            ref = base_reference(base_by_signature[signature])
            references[net] = ref
            return ref

        # The complement of a base net costs one inverter
        complement = TABLE.negate(signature)
        if complement in base_by_signature:
            name = f"eco_{len(gates):03d}"
            output_net = f"eco_net_{len(gates):03d}"
            gates.append((name, "INVx1_ASAP7_75t_L", [("A", base_reference(base_by_signature[complement]))], "Y", output_net, None))
            ref = ["net", output_net]
            references[net] = ref
            return ref
        inst, out_pin = new.driver[net]
        cell, pins = new.insts[inst]
        if is_sequential(cell):
            new_registers[inst] = cell
            ref = ["register", inst, out_pin]
            references[net] = ref
            return ref
        inputs = []
        for pin, nets in sorted(pins.items()):
            if directions[cell][pin] == "output":
                continue
            inputs.append((pin, reference(nets[0])))
        name = f"eco_{len(gates):03d}"
        output_net = f"eco_net_{len(gates):03d}"
        gates.append((name, cell, inputs, out_pin, output_net, inst))
        ref = ["net", output_net]
        references[net] = ref
        return ref

    connections = []
    for point, inst, net, kind in changed:
        if point[0] == "port":
            raise SystemExit(f"make_patch: output port {point[1]} changed, which this patch does not handle")
        connections.append((inst, point[1], point[2], reference(net), kind))

    # Base registers on the same synthesized clock net, those of the same
    # unit first, give a new register its clock leaf in the layout
    def clock_siblings(inst, clock_net):
        unit = inst.split(".")[0]
        siblings = []
        for name, (cell, pins) in new.insts.items():
            if name == inst or not is_sequential(cell) or cell.startswith("ICG"):
                continue
            if pins.get("CLK", [None])[0] != clock_net or name not in base.insts:
                continue
            siblings.append(name)
        same_unit = sorted(name for name in siblings if name.split(".")[0] == unit)
        chosen = same_unit or sorted(siblings)
        if not chosen:
            raise SystemExit(f"make_patch: no base register shares the clock of {inst}")
        return chosen

    # New registers' own inputs
    pending = sorted(new_registers)
    done = set()
    register_inputs = {}
    while pending:
        inst = pending.pop()
        if inst in done:
            continue
        done.add(inst)
        cell, pins = new.insts[inst]
        register_inputs[inst] = []
        for pin, nets in sorted(pins.items()):
            if directions[cell][pin] == "output":
                continue
            if pin == "CLK":
                register_inputs[inst].append((pin, ["clock", clock_siblings(inst, nets[0])]))
                continue
            register_inputs[inst].append((pin, reference(nets[0])))
        pending.extend(sorted(set(new_registers) - done))

    # Base gates that lose their last load
    rewired = {}
    for inst, pin, bit, ref, kind in connections:
        if kind == "changed":
            base_inst = base_points[(register_key(inst), pin, bit)][0]
            base_net = base_points[(register_key(inst), pin, bit)][1]
            rewired.setdefault(base_net, []).append((base_inst, pin))
    used = set()
    for name, cell, inputs, out_pin, output_net, origin in gates:
        for pin, ref in inputs:
            if ref[0] == "pin":
                used.add(ref[3])
    for inst, inputs in register_inputs.items():
        for pin, ref in inputs:
            if ref[0] == "pin":
                used.add(ref[3])
    removed = []
    live_loads = {net: [load for load in loads if load not in rewired.get(net, [])] for net, loads in base.loads.items()}
    frontier = sorted(rewired)
    while frontier:
        net = frontier.pop()
        if live_loads.get(net) or net in used or net in base.outputs or net not in base.driver:
            continue
        inst, _ = base.driver[net]
        cell, pins = base.insts[inst]
        if is_sequential(cell) or inst in removed:
            continue
        removed.append(inst)
        for pin, nets in pins.items():
            if directions[cell][pin] == "output":
                continue
            loads = live_loads.get(nets[0], [])
            if (inst, pin) in loads:
                loads.remove((inst, pin))
            frontier.append(nets[0])

    write_patch(patch_path, base_path, new_path, gates, connections, new_registers, register_inputs, removed, base)
    with open(report_path, "w") as handle:
        handle.write(f"changed_endpoints {len(connections)}\n")
        for inst, pin, bit, ref, kind in connections:
            handle.write(f"  {kind:8s} {inst} {pin} {bit}\n")
        handle.write(f"new_registers {len(new_registers)}\n")
        for inst in sorted(new_registers):
            handle.write(f"  {inst} {new_registers[inst]}\n")
        handle.write(f"new_gates {len(gates)}\n")
        handle.write(f"removed_gates {len(removed)}\n")
        for inst in removed:
            handle.write(f"  {inst} {base.insts[inst][0]}\n")


def tcl_ref(ref):
    return "{" + " ".join(_quote(item) for item in ref) + "}"


def _quote(item):
    if isinstance(item, list):
        return "{" + " ".join(_quote(element) for element in item) + "}"
    item = str(item)
    if re.search(r"[\s{}\[\]$\\]", item):
        return "{" + item + "}"
    return item


def write_patch(path, base_path, new_path, gates, connections, new_registers, register_inputs, removed, base):
    lines = [
        "# " + "=" * 76,
        "# " + os.path.basename(path) + "   Functional patch of the top level",
        "# " + "=" * 76,
        "# Generated by eco/make_patch.py from the base and new synthesis",
        "# netlists. Regenerate it with make eco-patch rather than editing it.",
        "",
        "# References: {pin INST PIN NET} is a base cell's pin, {port NAME} a",
        "# port, {net NAME} a patch net and {register INST PIN} a new register.",
        "",
        "# New registers, as synthesis names them",
    ]
    for inst in sorted(new_registers):
        lines.append(f"patch_register {_quote(inst)} {new_registers[inst]}")
    lines.append("")
    lines.append("# New gates of the changed cones")
    for name, cell, inputs, out_pin, output_net, origin in gates:
        pins = " ".join(f"{pin} {tcl_ref(ref)}" for pin, ref in inputs)
        lines.append(f"patch_gate {name} {cell} {out_pin} {output_net} {{{pins}}}")
    lines.append("")
    lines.append("# Inputs of the new registers")
    for inst in sorted(register_inputs):
        for pin, ref in register_inputs[inst]:
            lines.append(f"patch_connect {_quote(inst)} {pin} {tcl_ref(ref)}")
    lines.append("")
    lines.append("# Changed inputs of base registers and macros")
    for inst, pin, bit, ref, kind in connections:
        if kind != "changed":
            continue
        lines.append(f"patch_connect {_quote(inst)} {pin} {tcl_ref(ref)}")
    lines.append("")
    lines.append("# Base gates that the patch replaces")
    for inst in removed:
        lines.append(f"patch_remove {_quote(inst)} {base.insts[inst][0]}")
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
