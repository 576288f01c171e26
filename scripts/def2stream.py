# ============================================================================
# def2stream.py   Stream a routed DEF and its blocks to GDS
# ============================================================================
#
# klayout -zz -r scripts/def2stream.py -rd def=IN.def -rd gds=OUT.gds
#   [-rd lefs="MACRO.lef ..."] [-rd blocks="BLOCK.gds ..."]

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

# The kit's SRAM views have no layout: they stay black boxes in the GDS
allowed_empty = re.compile(r"^fakeram.*")


def words(name):
    return [word for word in globals().get(name, "").split() if word]


def fail(message):
    print(f"def2stream: {message}", file=sys.stderr)
    sys.exit(1)


for name in ("def", "gds"):
    if name not in globals():
        fail(f"-rd {name}=... is missing")
def_path = os.path.abspath(globals()["def"])
gds_path = os.path.abspath(globals()["gds"])
if gds_path.startswith(os.path.abspath(platform)):
    fail(f"refusing to write into the platform: {gds_path}")

# ----------------------------------------------------------------------------
# Read the DEF with the platform's layer map
# ----------------------------------------------------------------------------

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# LEF paths are given in full, because the technology file's own paths count
# from the DEF's folder and a miss drops every via with a warning only
lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
] + [os.path.abspath(lef) for lef in words("lefs")]
for lef in lef_files:
    if not os.path.exists(lef):
        fail(f"no LEF {lef}")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"def2stream: read {def_path}, top cell {top.name}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The abstracts that the LEFs gave are cleared, and the cells' own layouts,
# read into the same layout, fill them by name and stay instances
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

cell_gds = [
    os.path.join(gds_dir, "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(gds_dir, "asap7sc7p5t_28_SL_220121a.gds"),
]
kit_cells = set()
for library in cell_gds:
    if not os.path.exists(library):
        fail(f"no GDS {library}")
    layout.read(library)
    library_layout = pya.Layout()
    library_layout.read(library)
    kit_cells.update(cell.name for cell in library_layout.each_cell())
    print(f"def2stream: merged {library}")

# ----------------------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------------------

# A block's GDS holds the kit's cells too, and via cells whose names can
# equal the top's. Every cell of the block other than kit cells and SRAM
# views is renamed under the block's name, and the block then replaces its
# cleared abstract, so that kit cells stay shared instances.
for path in [os.path.abspath(block) for block in words("blocks")]:
    if not os.path.exists(path):
        fail(f"no GDS {path}")
    block_layout = pya.Layout()
    block_layout.read(path)
    block_top = block_layout.top_cell()
    target = layout.cell(block_top.name)
    if target is None or target.cell_index() not in top.called_cells():
        fail(f"{path}: block {block_top.name} is not placed in {def_path}")
    for index in block_top.called_cells():
        cell = block_layout.cell(index)
        if cell.name not in kit_cells and not allowed_empty.match(cell.name):
            cell.name = f"{block_top.name}_{cell.name}"

    renamed = gds_path + f".{block_top.name}.tmp.gds"
    block_options_out = pya.SaveLayoutOptions()
    block_options_out.gds2_write_timestamps = False
    block_layout.write(renamed, block_options_out)
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(renamed, block_options)
    os.remove(renamed)
    print(f"def2stream: merged block {block_top.name} from {path}")

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA") and not allowed_empty.match(cell.name):
        missing.append(cell.name)
if missing:
    fail(f"cells without a layout: {' '.join(sorted(missing))}")

top_cells = [cell for cell in layout.top_cells()]
if len(top_cells) != 1:
    for cell in top_cells:
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

save = pya.SaveLayoutOptions()
save.format = "GDS2"

# No time stamps, so that the same layout always gives the same file
save.gds2_write_timestamps = False
layout.write(gds_path, save)
print(f"def2stream: wrote {gds_path}")
