# =============================================================================
# merge_gds.py
# Routed DEF streamed with cell and SRAM layouts
# =============================================================================
#
# Run as: klayout -zz -r scripts/merge_gds.py -rd def_file=DEF -rd out=GDS

import os
import sys

import pya

platform_dir = os.environ["PLATFORM_DIR"]
lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["SRAM_LEF_FILES"].split()
gds_files = [os.path.join(platform_dir, "gds", "sky130_fd_sc_hd.gds")] + [
    os.path.join(os.environ["SRAM_DIR"], "gds", name + ".gds") for name in os.environ["SRAM_MACROS"].split()
]

# -----------------------------------------------------------------------------
# Routed layout
# -----------------------------------------------------------------------------

# The LEF paths are given in full, because the technology's own are taken
# from the DEF's folder and would drop the vias.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sky130hd.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# -----------------------------------------------------------------------------
# Cell and SRAM layouts
# -----------------------------------------------------------------------------

# Each abstract made from a LEF macro is replaced by the layout of that name.
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, replace)

missing = []
for cell_index in top.called_cells():
    cell = layout.cell(cell_index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        missing.append(cell.name)
if missing:
    sys.exit("merge_gds: no layout for " + ", ".join(sorted(missing)))

# Library cells that the design does not use
for cell in [layout.cell(index) for index in layout.each_top_cell()]:
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# -----------------------------------------------------------------------------
# Pins in metal
# -----------------------------------------------------------------------------

# A pin shape that the router covered only in part leaves a stub of pin type
# alone at the die edge, where a top wire that ends there would stop short of
# metal. Each pin shape of the top cell is drawn in metal too, so that the
# GDS that sign-off checks is the one that the top takes.
METAL_LAYERS = [67, 68, 69, 70, 71, 72]  # li1, met1 to met5
PIN_TYPE = 16
DRAWING_TYPE = 20

copied = 0
for number in METAL_LAYERS:
    pin_layer = layout.find_layer(number, PIN_TYPE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING_TYPE)
    for shape in top.shapes(pin_layer).each():
        top.shapes(drawing_layer).insert(shape)
        copied += 1
if copied == 0:
    sys.exit("merge_gds: no pin shapes in " + def_file)

layout.write(out)
print(f"merge_gds: wrote {out}, top cell {top.name}, {len(list(top.each_inst()))} instances, "
      f"{copied} pin shapes drawn in metal")
