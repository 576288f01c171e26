#!/usr/bin/env python3
# ============================================================================
# mask_changes.py   Routing and cut layers that a layout change re-cuts
# ============================================================================
"""Usage: mask_changes.py BASE.def FINAL.def [REPORT]

Compares the signal wiring (NETS) and the special wiring (SPECIALNETS) of
two DEF files of one design, net by net, and lists for each metal and cut
layer the nets and shapes that were added or removed. A via counts on its
cut layer and on the two metal layers it joins. Fails if a file has no
NETS section or a wiring line cannot be read.
"""

import re
import sys
from collections import defaultdict

VIA_LAYERS = re.compile(r"VIA(\d)(\d)")


def wiring(path):
    """Wiring items of each net: (layer, text) for segments and vias."""
    items = defaultdict(set)
    section = None
    name = None
    layer = None
    found = set()
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                section = line.split()[0]
                found.add(section)
                continue
            if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = section + ":" + stripped.split()[1]
                layer = None
            for word, rest in re.findall(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+|NEW)\s+(M\d+|Pad)\s*(.*?)(?=\s+NEW\s|$)", stripped):
                layer = word
                points = rest.strip().rstrip(";").strip()
                via = None
                match = re.search(r"\)\s+(\S+)\s*$", points)
                if match and match.group(1) not in ("*",) and not match.group(1).startswith("("):
                    via = match.group(1)
                    points = points[:match.start() + 1]
                if re.search(r"\(", points):
                    items[name].add((layer, points))
                if via:
                    items[name].add(("via:" + via, points))
    if "NETS" not in found:
        raise SystemExit(f"mask_changes: no NETS section in {path}")
    return items


def layers_of(item):
    layer, _ = item
    if not layer.startswith("via:"):
        return [layer]
    match = VIA_LAYERS.search(layer)
    if not match:
        raise SystemExit(f"mask_changes: via {layer[4:]} names no layers")
    low, high = int(match.group(1)), int(match.group(2))
    return [f"V{low}", f"M{low}", f"M{high}"]


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    base = wiring(sys.argv[1])
    final = wiring(sys.argv[2])
    nets = defaultdict(set)
    shapes = defaultdict(lambda: [0, 0])
    for name in set(base) | set(final):
        before = base.get(name, set())
        after = final.get(name, set())
        if before == after:
            continue
        for index, group in enumerate((after - before, before - after)):
            for item in group:
                for layer in layers_of(item):
                    nets[layer].add(name)
                    shapes[layer][index] += 1
    lines = ["# layer nets shapes_added shapes_removed"]
    order = sorted(nets, key=lambda layer: (int(layer[1:]) if layer[1:].isdigit() else 99, layer[0] == "V"))
    for layer in order:
        lines.append(f"{layer:6s} {len(nets[layer]):5d} {shapes[layer][0]:7d} {shapes[layer][1]:7d}")
    changed = sorted({name for group in nets.values() for name in group})
    lines.append(f"# {len(changed)} nets changed: " + " ".join(name.split(":", 1)[1] for name in changed))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as stream:
            stream.write(text)


if __name__ == "__main__":
    main()
