# ============================================================================
# merge_gds.py  --  final DEF and cell layouts merged into one GDS
# ============================================================================

# Run as: klayout -zz -r flow/merge_gds.py -rd def_file=DEF -rd gds_file=GDS
import os

import pya
import sys

# KLayout exits with status 0 on SystemExit, so a failed check prints its
# message and exits with status 1 itself
def stop(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(1)

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
cells = os.path.join(kit, "libs.ref")

lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
    os.path.join(cells, "sg13g2_sram", "lef", "RM_IHPSG13_2P_1024x32_c2_bm_bist.lef"),
    os.path.join(cells, "sg13g2_sram", "lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"),
]
gds_files = [
    os.path.join(cells, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(cells, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(cells, "sg13g2_sram", "gds", "RM_IHPSG13_2P_1024x32_c2_bm_bist.gds"),
    os.path.join(cells, "sg13g2_sram", "gds", "RM_IHPSG13_1P_64x64_c2_bm_bist.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
]

# ============================================================================
# Routed design
# ============================================================================

# The technology's reader settings, with every path absolute: a .lyt finds
# its LEF files from the DEF's folder, and a DEF read from elsewhere would
# lose its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(tech_dir, "sg13g2.map")
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ============================================================================
# Cell layouts
# ============================================================================

# Every cell that the DEF places is an empty frame, filled from the kit's
# own layout of that cell.
placed = {layout.cell(index).name for index in top.each_child_cell()}
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, cell_options)

empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    stop(f"cells without a layout: {' '.join(empty)}")

# Cells of the libraries that the design does not place
top = layout.cell("admiral")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(gds_file, options)
print(f"wrote {gds_file}: {len(placed)} cell kinds")
