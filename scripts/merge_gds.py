# ----------------------------------------------------------------------------
# merge_gds.py    Routed DEF and the kit's cells into one GDS
# ----------------------------------------------------------------------------

import re
import sys

import pya

# ============================================================================
# Inputs
# ============================================================================

# Given on the command line as -rd NAME=VALUE
SETTINGS = {
    "def_file": None,
    "top": None,
    "out": None,
    "tech": None,
    "lefs": None,
    "gds_files": None,
    "empty": "",
}
for name in SETTINGS:
    if name in globals():
        SETTINGS[name] = globals()[name]
missing = [name for name, value in SETTINGS.items() if value is None]
if missing:
    print(f"ERROR missing settings: {', '.join(missing)}")
    sys.exit(2)

DRAWN, PIN = 0, 251
errors = 0

# ============================================================================
# Routed design
# ============================================================================

# The platform's layer map and reader options, with the LEF files named in
# full: the technology file's own LEF paths count from the DEF's folder, and
# a DEF read elsewhere would lose its vias with only a warning
technology = pya.Technology()
technology.load(SETTINGS["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = SETTINGS["lefs"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(SETTINGS["def_file"], options)
top = layout.cell(SETTINGS["top"])
if top is None:
    print(f"ERROR the DEF holds no cell {SETTINGS['top']}")
    sys.exit(1)

# ============================================================================
# Cells
# ============================================================================

# Cell views from the LEF are cleared, so that the kit's drawn cells take
# their place; vias made by the DEF reader stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in SETTINGS["gds_files"].split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(SETTINGS["top"])
merged_top.copy_tree(top)

# Macros with no drawn view stay empty, as black boxes
allowed = re.compile(SETTINGS["empty"]) if SETTINGS["empty"] else None
boxes = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        boxes.append(cell.name)
    else:
        print(f"ERROR cell {cell.name} has no drawn view")
        errors += 1
for cell in merged.each_cell():
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is placed nowhere")
        errors += 1

# ============================================================================
# Pins
# ============================================================================

# The checks read pins on datatype 251; any top-level pin shape that the
# reader put elsewhere is copied there
copied = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.name.endswith(".PIN") and info.datatype != PIN:
        target = merged.layer(info.layer, PIN)
        merged_top.shapes(target).insert(merged_top.shapes(index))
        copied += merged_top.shapes(index).size()

pins = sum(merged_top.shapes(index).size() for index in merged.layer_indexes()
           if merged.get_info(index).datatype == PIN)
if pins == 0:
    print("ERROR the top cell has no pin shape")
    errors += 1

merged.write(SETTINGS["out"])
print(f"Wrote {SETTINGS['out']}: {sum(1 for _ in merged.each_cell())} cells, "
      f"{pins} top pin shapes, {copied} copied to datatype {PIN}")
if boxes:
    print(f"Black boxes with no drawn view: {', '.join(sorted(boxes))}")
sys.exit(1 if errors else 0)
