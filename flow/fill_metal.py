# ============================================================================
# fill_metal.py  --  Metal1 to Metal5 fill where the kit's fill falls short
# ============================================================================

# Run as: klayout -zz -r flow/fill_metal.py -rd input_file=GDS -rd output_file=GDS
import math
import pya
import sys

# KLayout exits with status 0 on SystemExit, so a failed check prints its
# message and exits with status 1 itself
def stop(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(1)

# ============================================================================
# Rules
# ============================================================================

# GDS layer of each metal, and the datatypes that stop the fill
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWN, PIN, FILLER, NO_FILL, SLIT = 0, 2, 22, 23, 24
TRANS           = (26, 0)
NO_METAL_FILLER = (160, 0)
EDGE_SEAL       = (39, 0)

# Spacings in um: 0.42 to drawn metal (MFil.c) and 1.0 to TRANS (MFil.d).
# Fill keeps 0.6 to other fill, above the 0.42 of MFil.b, because the
# kit's rule table gives 0.6 for MFil_b.
METAL_SPACE  = 0.42
FILLER_SPACE = 0.6
TRANS_SPACE  = 1.0

# Fill rectangles in um, in the order they are tried. Every side lies
# between 1.0 (MFil.a1) and 5.0 (MFil.a2). Bars of 1.0 um fit the channels
# between parallel wires, where the kit's squares on a fixed grid rarely
# land. The kit's own squares already take the open areas.
SHAPES = [(1.0, 4.0), (4.0, 1.0), (2.0, 2.0), (1.0, 1.0)]

# Density windows of MFil.h (800 um, stepped by 400 um), built from
# 200 um tiles. In every window under 30 %, the tiles under 30 % get fill,
# which leaves a margin over the 25 % limit and evens out the density.
TILE        = 200.0
WINDOW      = 800.0
STEP        = 400.0
FILL_BELOW  = 0.30
RULE_LIMIT  = 0.25

# Blocks of at least this size on both sides (I/O cells, bond pads,
# memories) keep their own layout and get no fill, nor does the seal ring.
BLOCK_SIZE   = 50.0
BLOCK_MARGIN = 1.0
SEAL_MARGIN  = 3.0

GRID    = 0.005
THREADS = 4

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


def layer_shapes(layer):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    return top.begin_shapes_rec(index)


class TileStore(pya.TileOutputReceiver):
    """Keeps each tile's result, so that the fill order does not depend on threads."""

    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.tiles[(ix, iy)] = obj.dup() if isinstance(obj, pya.Region) else obj


def tiling(frame, columns, rows, inputs, border):
    tiles = pya.TilingProcessor()
    tiles.dbu = dbu
    tiles.scale_to_dbu = False
    tiles.threads = THREADS
    tiles.frame = frame
    tiles.tile_size(TILE, TILE)
    tiles.tile_origin(frame.left, frame.bottom)
    tiles.tiles(columns, rows)
    tiles.tile_border(border, border)
    for name, shapes in inputs.items():
        tiles.input(name, shapes)
    return tiles


# ============================================================================
# Area to fill
# ============================================================================

seal_index = layout.find_layer(*EDGE_SEAL)
if seal_index is None:
    stop("no seal ring in the layout")
seal = pya.Region(top.begin_shapes_rec(seal_index)).merged()
inside = seal.holes().sized(-to_dbu(SEAL_MARGIN))

blocks = pya.Region()
seal_box = seal.bbox()
for inst in top.each_inst():
    extent = inst.bbox()
    if seal_box.inside(extent):
        continue
    if min(extent.width(), extent.height()) >= to_dbu(BLOCK_SIZE):
        blocks.insert(extent.enlarged(to_dbu(BLOCK_MARGIN), to_dbu(BLOCK_MARGIN)))
blocks.merge()

area = inside - blocks
print(f"area open to fill: {area.area() * dbu * dbu / 1e6:.3f} mm2, {blocks.count()} blocks left out")

# ============================================================================
# Density windows
# ============================================================================

die = top.dbbox()
columns = math.ceil(die.width() / TILE)
rows = math.ceil(die.height() / TILE)


def tile_box(ix, iy):
    return pya.DBox(die.left + ix * TILE, die.bottom + iy * TILE,
                    die.left + (ix + 1) * TILE, die.bottom + (iy + 1) * TILE) & die


# Window starts in tiles. The kit's last window ends at the die's edge, and
# the tile grid puts one as near to it as it can.
span = int(WINDOW / TILE)
stride = int(STEP / TILE)
starts_x = sorted(set(list(range(0, max(columns - span, 0) + 1, stride)) + [max(columns - span, 0)]))
starts_y = sorted(set(list(range(0, max(rows - span, 0) + 1, stride)) + [max(rows - span, 0)]))
windows = [[(ix, iy) for ix in range(x, x + span) for iy in range(y, y + span)]
           for x in starts_x for y in starts_y]

inputs = {}
for name, layer in METALS.items():
    inputs[f"{name}_metal"] = layer_shapes((layer, DRAWN))
    inputs[f"{name}_filler"] = layer_shapes((layer, FILLER))
covered = {name: TileStore() for name in METALS}
tiles = tiling(die, columns, rows, inputs, 0.0)
for name in METALS:
    tiles.output(f"{name}_covered", covered[name])
    tiles.queue(f"_output({name}_covered, (({name}_metal + {name}_filler) & _tile).area)")
tiles.execute("metal coverage")


def coverage(name, window, added=None):
    metal = sum(covered[name].tiles[key] for key in window)
    if added is not None:
        metal += sum(added.get(key, 0) for key in window)
    return metal / sum(tile_box(*key).area() / dbu ** 2 for key in window)


# ============================================================================
# Free space
# ============================================================================

# Every fill rectangle is placed with a footprint of half the fill spacing
# around it, and footprints never overlap, so fill keeps FILLER_SPACE to
# itself. Metal, fill and TRANS are grown by the rest of their spacing.
half_space = FILLER_SPACE / 2


def free_space(layer, selected):
    target = pya.Region()
    for key in selected:
        target.insert(tile_box(*key).to_itype(dbu))
    target = target.merged() & area
    frame = pya.DBox()
    for key in selected:
        frame += tile_box(*key)
    inputs = {
        "metal": layer_shapes((layer, DRAWN)),
        "pin": layer_shapes((layer, PIN)),
        "slit": layer_shapes((layer, SLIT)),
        "filler": layer_shapes((layer, FILLER)),
        "no_fill": layer_shapes((layer, NO_FILL)),
        "no_filler": layer_shapes(NO_METAL_FILLER),
        "trans": layer_shapes(TRANS),
        "target": target,
    }
    free = TileStore()
    tiles = tiling(frame, math.ceil(frame.width() / TILE), math.ceil(frame.height() / TILE),
                   inputs, 2 * TRANS_SPACE)
    tiles.var("metal_grow", to_dbu(METAL_SPACE - half_space))
    tiles.var("filler_grow", to_dbu(FILLER_SPACE - half_space))
    tiles.var("trans_grow", to_dbu(TRANS_SPACE - half_space))
    tiles.output("free", free)
    tiles.queue("_output(free, (_tile & target) - (metal + pin + slit).sized(metal_grow)"
                " - filler.sized(filler_grow) - trans.sized(trans_grow) - no_fill - no_filler)")
    tiles.execute("free space")
    return [free.tiles[key] for key in sorted(free.tiles)]


# ============================================================================
# Fill
# ============================================================================

# One cell holds this fill, so that it can be told from the kit's
fill_top = layout.create_cell("admiral_metal_fill")
top.insert(pya.CellInstArray(fill_top.cell_index(), pya.Trans()))

for name, layer in METALS.items():
    low = [window for window in windows if coverage(name, window) < FILL_BELOW]
    if not low:
        print(f"{name}: every window at {FILL_BELOW * 100:.0f} % or more")
        continue
    selected = sorted(set(key for window in low for key in window if coverage(name, [key]) < FILL_BELOW))

    index = layout.layer(layer, FILLER)
    holder = layout.create_cell(f"admiral_{name}_fill")
    fill_top.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))
    cells = []
    for width, height in SHAPES:
        cell = layout.create_cell(f"admiral_{name}_fill_{width:g}x{height:g}")
        cell.shapes(index).insert(pya.DBox(half_space, half_space, half_space + width, half_space + height))
        footprint = pya.DBox(0, 0, width + FILLER_SPACE, height + FILLER_SPACE).to_itype(dbu)
        cells.append((cell, footprint))

    # Each shape fills what the ones before it left. Gaps where a shape does
    # not fit at all come back as untouched polygons, not as remaining
    # parts, so both go on to the next shape. The pattern origin is chosen
    # per gap.
    for free in free_space(layer, selected):
        for cell, footprint in cells:
            if free.is_empty():
                break
            rest = pya.Region()
            untouched = pya.Region()
            holder.fill_region(free, cell.cell_index(), footprint, None, rest, pya.Vector(), untouched)
            free = rest + untouched

    added_area = {}
    for key in selected:
        box = tile_box(*key).to_itype(dbu)
        added_area[key] = (pya.Region(holder.begin_shapes_rec_touching(index, box)) & pya.Region(box)).area()
    before = min(coverage(name, window) for window in low)
    after = min(coverage(name, window, added_area) for window in low)
    print(f"{name}: {len(low)} windows under {FILL_BELOW * 100:.0f} %, {len(selected)} tiles filled with "
          f"{sum(added_area.values()) * dbu * dbu / 1e6:.3f} mm2, lowest window {before * 100:.1f} % -> {after * 100:.1f} %")
    if after < RULE_LIMIT:
        stop(f"{name}: a density window stays under {RULE_LIMIT * 100:.0f} %")

# ============================================================================
# Checks and output
# ============================================================================

# Per-gap origins must still put every shape on the manufacturing grid
grid = to_dbu(GRID)
off_grid = 0
for holder in fill_top.each_child_cell():
    for inst in layout.cell(holder).each_inst():
        points = [inst.trans.disp]
        if inst.is_regular_array():
            points += [inst.a, inst.b]
        off_grid += sum(1 for point in points if point.x % grid or point.y % grid)
if off_grid:
    stop(f"{off_grid} fill instances off the {GRID} um grid")

# No time stamps, so that the same input gives the same file
options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(output_file, options)
