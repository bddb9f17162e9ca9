# ============================================================================
# fill_active.py  --  Activ and GatPoly fill around the cells
# ============================================================================

# Run as: klayout -zz -r flow/fill_active.py -rd input_file=GDS -rd output_file=GDS
import pya
import sys

# KLayout exits with status 0 on SystemExit, so a failed check prints its
# message and exits with status 1 itself
def stop(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(1)

# ============================================================================
# Fill tile
# ============================================================================

# Filler datatypes of the layers, and the seal ring whose inside is filled
ACTIV_FILLER   = (1, 22)
GATPOLY_FILLER = (5, 22)
EDGE_SEAL      = (39, 0)

# One Activ square and one GatPoly bar in an 8.6 x 5.4 um tile, in um. Across
# tiles this keeps 1.1 um between the bar and Activ (GFil.d, AFil.c), 1.0 um
# between squares (AFil.b) and between bars (GFil.c), and no shape comes
# nearer than 0.5 um to the tile's edge. Filled area holds 42 % Activ and
# 19 % GatPoly.
TILE_WIDTH  = 8.6
TILE_HEIGHT = 5.4
ACTIV_BOX   = (0.55, 0.50, 4.95, 4.90)
GATPOLY_BOX = (6.05, 0.50, 8.05, 4.90)

# Every cell's own extent plus this margin stays free: it covers the
# 1.0 um to NWell (AFil.d), 1.1 um to Activ, GatPoly, Cont and pSD (AFil.c,
# GFil.d) and 1.1 um to NWell (GFil.e) beyond the shapes that reach the
# cell's edge.
CELL_MARGIN = 1.5
SEAL_MARGIN = 3.0

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu


def box(values):
    return pya.DBox(*values).to_itype(dbu)


tile = layout.create_cell("admiral_active_fill")
tile.shapes(layout.layer(*ACTIV_FILLER)).insert(box(ACTIV_BOX))
tile.shapes(layout.layer(*GATPOLY_FILLER)).insert(box(GATPOLY_BOX))

# ============================================================================
# Area to fill
# ============================================================================

# Inside the seal ring, which itself is left out as a cell
seal_index = layout.find_layer(*EDGE_SEAL)
if seal_index is None:
    stop("no seal ring in the layout")
seal = pya.Region(top.begin_shapes_rec(seal_index)).merged()
if seal.is_empty():
    stop("no seal ring in the layout")
inside = seal.holes().sized(-int(SEAL_MARGIN / dbu))

keep_out = pya.Region()
margin = int(CELL_MARGIN / dbu)
seal_box = seal.bbox()
for inst in top.each_inst():
    extent = inst.bbox()
    if seal_box.inside(extent):
        continue
    keep_out.insert(extent.enlarged(margin, margin))
keep_out.merge()

free = inside - keep_out
print(f"area to fill: {free.area() * dbu * dbu / 1e6:.3f} mm2 in {free.count()} parts")

# ============================================================================
# Fill
# ============================================================================

# Tiles on a fixed origin, so that every shape stays on the manufacturing grid
top.fill_region(free, tile.cell_index(), box((0, 0, TILE_WIDTH, TILE_HEIGHT)), pya.Point(0, 0),
                None, pya.Vector(0, 0), None, pya.Box())

# The tiles come as arrays of instances
tiles = 0
for inst in top.each_inst():
    if inst.cell_index == tile.cell_index():
        tiles += inst.na * inst.nb if inst.is_regular_array() else 1
activ = tiles * (ACTIV_BOX[2] - ACTIV_BOX[0]) * (ACTIV_BOX[3] - ACTIV_BOX[1]) / 1e6
gatpoly = tiles * (GATPOLY_BOX[2] - GATPOLY_BOX[0]) * (GATPOLY_BOX[3] - GATPOLY_BOX[1]) / 1e6
print(f"fill tiles: {tiles}, Activ {activ:.3f} mm2, GatPoly {gatpoly:.3f} mm2")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)
