# ============================================================================
# no_fill.py  --  no-fill layers over the clock wires
# ============================================================================

# Run as: klayout -zz -r flow/no_fill.py -rd input_file=GDS -rd wires_file=TXT -rd output_file=GDS
import sys

import pya


# KLayout exits with status 0 on SystemExit, so a failed check prints its
# message and exits with status 1 itself
def stop(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(1)


# GDS layer of each metal, bottom to top, and the no-fill datatype that both
# the kit's fill and flow/fill_metal.py leave empty
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWN, NO_FILL = 0, 23
ORDER = list(METALS)

# Keep-out in um from each listed wire: on its own layer, where fill would
# otherwise stand 0.42 um beside it, and on the layers just above and below,
# where fill would lie over it
SAME_LAYER     = 2.0
ADJACENT_LAYER = 1.0

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu

# ============================================================================
# Wires
# ============================================================================

wires = {name: pya.Region() for name in METALS}
counts = {}
with open(wires_file) as stream:
    for number, line in enumerate(stream, 1):
        fields = line.split()
        if len(fields) != 6 or fields[1] not in METALS:
            stop(f"{wires_file}:{number}: unreadable line '{line.strip()}'")
        try:
            left, bottom, right, top_edge = (float(value) for value in fields[2:])
        except ValueError:
            stop(f"{wires_file}:{number}: unreadable line '{line.strip()}'")
        wires[fields[1]].insert(pya.DBox(left, bottom, right, top_edge).to_itype(dbu))
        counts[fields[0]] = counts.get(fields[0], 0) + 1
if not counts:
    stop(f"{wires_file}: no wires")

# Each wire must lie on drawn metal of the GDS, so that the list belongs to
# this layout
for name, region in wires.items():
    if region.is_empty():
        continue
    index = layout.find_layer(METALS[name], DRAWN)
    drawn = pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))
    outside = region - drawn
    if not outside.is_empty():
        box = outside.bbox()
        stop(f"{name}: {outside.area() * dbu * dbu:.3f} um2 of listed wire is not drawn, "
             f"first near ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})")

# ============================================================================
# No-fill shapes
# ============================================================================

for position, name in enumerate(ORDER):
    blocked = wires[name].sized(int(round(SAME_LAYER / dbu)))
    for neighbour in ORDER[max(position - 1, 0):position + 2]:
        if neighbour != name:
            blocked += wires[neighbour].sized(int(round(ADJACENT_LAYER / dbu)))
    blocked.merge()
    if blocked.is_empty():
        continue
    top.shapes(layout.layer(METALS[name], NO_FILL)).insert(blocked)
    print(f"{name}: {blocked.area() * dbu * dbu / 1e6:.3f} mm2 kept free of fill")

print("wire segments: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))

options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(output_file, options)
