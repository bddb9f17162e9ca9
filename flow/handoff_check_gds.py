# ============================================================================
# handoff_check_gds.py  --  reads the hand-off GDS back against its abstract
# ============================================================================

# Run as: klayout -zz -r flow/handoff_check_gds.py -rd gds_file=GDS -rd lef_file=LEF
import re

import pya

layout = pya.Layout()
layout.read(gds_file)

tops = [cell.name for cell in layout.top_cells()]
if tops != ["admiral"]:
    raise RuntimeError(f"GDS top cells are {tops}, one cell admiral expected")

with open(lef_file) as handle:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.MULTILINE)
if size is None:
    raise RuntimeError(f"{lef_file} gives no macro size")
lef_width, lef_height = float(size.group(1)), float(size.group(2))

# The seal ring is drawn on the die's edge, so the drawn box equals the die
box = layout.top_cell().dbbox()
if abs(box.width() - lef_width) > 0.01 or abs(box.height() - lef_height) > 0.01:
    raise RuntimeError(f"GDS outline {box.width():.3f} x {box.height():.3f} um differs from the abstract's {lef_width} x {lef_height} um")

print(f"gds       {'admiral.gds':28s} {box.width():8.1f} x {box.height():8.1f} um, as the abstract, {layout.cells()} cells")
