# ============================================================================
# fill_shapes.py  --  metal fill rectangles of the final GDS
# ============================================================================

# Run as: klayout -zz -r flow/fill_shapes.py -rd gds_file=GDS -rd def_file=DEF -rd shapes_file=TXT
import os
import re
import sys

import pya


# KLayout ends with status 0 on SystemExit, even with a message, so every
# stop goes through here
def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(1)


# GDS layer of each metal and the datatypes of drawn metal and fill
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWN, FILLER = 0, 22

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
sram_lef = os.path.join(kit, "libs.ref", "sg13g2_sram", "lef")

lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_2P_1024x32_c2_bm_bist.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"),
]

# ============================================================================
# Routed database
# ============================================================================

# The database is read with the settings of the GDS merge, so that its wires
# land on the layers and datatypes that the merge gave them.
technology = pya.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(tech_dir, "sg13g2.map")
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

routed = pya.Layout()
routed.read(def_file, options)
routed_top = routed.top_cell()

with open(def_file) as stream:
    units = next((int(match.group(1)) for match in map(re.compile(r"UNITS DISTANCE MICRONS (\d+)").search, stream)
                  if match), None)
if units is None:
    fail(f"{def_file}: no UNITS DISTANCE MICRONS")

# ============================================================================
# Filled GDS
# ============================================================================

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
if top.name != routed_top.name:
    fail(f"{gds_file}: top cell {top.name}, where the database holds {routed_top.name}")
scale = layout.dbu * units
if abs(scale - round(scale)) > 1e-9:
    fail(f"{gds_file}: database unit {layout.dbu} um is not a whole number of DEF units")
scale = round(scale)


def top_metal(source, cell, layer):
    index = source.find_layer(layer, DRAWN)
    return pya.Region() if index is None else pya.Region(cell.shapes(index))


# Every wire of the database must lie in the GDS where the database puts it.
# This ties the fill to the layout that is extracted.
for name, layer in METALS.items():
    wires = top_metal(routed, routed_top, layer)
    wires.transform(pya.ICplxTrans(routed.dbu / layout.dbu))
    missing = wires - top_metal(layout, top, layer)
    if not missing.is_empty():
        box = missing.bbox()
        fail(f"{name}: {missing.area() * layout.dbu ** 2:.3f} um2 of the database's wiring is not in "
                         f"{gds_file}, first near ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f})")
    print(f"{name}: {wires.count()} wire shapes of the database found in the GDS")

# ============================================================================
# Fill rectangles in DEF units
# ============================================================================

total = 0
with open(shapes_file, "w") as output:
    for name, layer in METALS.items():
        index = layout.find_layer(layer, FILLER)
        if index is None:
            print(f"{name}: no fill")
            continue
        count = 0
        area = 0
        for polygon in pya.Region(top.begin_shapes_rec(index)).each():
            if not polygon.is_box():
                box = polygon.bbox()
                fail(f"{name}: fill shape at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) "
                                 "is not a rectangle")
            box = polygon.bbox()
            output.write(f"{name} {box.left * scale} {box.bottom * scale} {box.right * scale} {box.top * scale}\n")
            count += 1
            area += box.area()
        total += count
        print(f"{name}: {count} fill rectangles, {area * layout.dbu ** 2 / 1e6:.3f} mm2")

if total == 0:
    fail(f"{gds_file}: no metal fill")
print(f"wrote {shapes_file}: {total} fill rectangles")
