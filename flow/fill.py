import math
import os
import sys
import time

import pya

# Variables from the command line (klayout -zz -r fill.py -rd NAME=VALUE).
input_file = globals().get("input")
output = globals().get("output")
if not input_file or not output:
    print("usage: klayout -zz -r fill.py -rd input=GDS -rd output=GDS [-rd phy=CELL] [-rd free_rounds=N]")
    sys.exit(1)
phy_cell = globals().get("phy", "dphy_rx")
# Rounds of free-form fill in windows still under the minimum: the first on the 5 um cells, each
# further one on the cells shifted by a share of their pitch.
free_rounds = int(globals().get("free_rounds", "1"))

start = time.time()
layout = pya.Layout()
layout.read(input_file)
if len(layout.top_cells()) != 1:
    print("expected one top cell, found " + " ".join(cell.name for cell in layout.top_cells()))
    sys.exit(1)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def flat(number, datatype):
    return pya.Region(top.begin_shapes_rec(layer(number, datatype)))


def log(text):
    print("%6.1f s  %s" % (time.time() - start, text))


# LAYERS
ACTIV = (1, 0)
GATPOLY = (5, 0)
EDGESEAL = (39, 0)
DFPAD = (41, 0)
PASSIV = (9, 0)
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
FILLER = 22
NOFILL = 23
SLIT = 24
METALS = {1: 8, 2: 10, 3: 30, 4: 50, 5: 67}
ROUTING = {number for number in METALS.values()} | {19, 29, 49, 66, 125, 126, 133, 134}

# RULES
FEOL_SPACE = 1.1                 # AFil.c, GFil.d: filler to Cont, GatPoly, Activ, pSD
BOND_PAD_SPACE = 11.2            # Pad.d1R: pad opening to Activ
PHY_MARGIN = 25.0
PHY_CLEARANCE = 1.0              # MFil.d, the widest metal fill spacing
SEAL_MARGIN = 5.0                # Seal.b is 4.9 um
METAL_SPACE = 0.42               # MFil.b, MFil.c
TRANS_SPACE = 1.0                # MFil.d
WINDOW = 800.0
STEP = 400.0
MINIMUM = 0.25                   # AFil.g2, MFil.h

# KEEP-OUTS
# Placed cells carry their own Activ and poly, so each is kept out whole with its bounding box, which
# also covers its NWell. Vias and the kit's metal fill are routing and stay open. The seal ring bounds
# the fill from outside instead.
routing_only = {}
seal_cells = set()


def is_routing(cell):
    for index in layout.layer_indexes():
        if cell.bbox_per_layer(index).empty():
            continue
        if layout.get_info(index).layer not in ROUTING:
            return False
    return True


edgeseal = layer(*EDGESEAL)
dfpad = layer(*DFPAD)
passiv = layer(*PASSIV)
cells = pya.Region()
openings = pya.Region()
phy = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    index = cell.cell_index()
    if index not in routing_only:
        routing_only[index] = is_routing(cell)
        if not cell.bbox_per_layer(edgeseal).empty():
            seal_cells.add(index)
    if routing_only[index] or index in seal_cells:
        continue
    box = instance.bbox()
    cells.insert(box)
    if cell.name == phy_cell:
        phy.insert(box)
    elif not cell.bbox_per_layer(dfpad).empty():
        openings.insert(pya.Region(cell.begin_shapes_rec(passiv)).transformed(instance.cplx_trans))
if phy.is_empty():
    print("no instance of the PHY cell %s" % phy_cell)
    sys.exit(1)
cells.merge()

inner = flat(*EDGESEAL).merged().holes().sized(-um(SEAL_MARGIN))
if inner.is_empty():
    print("no seal ring (EdgeSeal) found")
    sys.exit(1)
phy_keep_out = phy.sized(um(PHY_MARGIN))
log("keep-outs: %d cell outlines, %d pad openings" % (cells.count(), openings.count()))

# ACTIV AND POLY FILL
# Tiles abut into horizontal Activ stripes 4.9 um wide, 0.42 um apart, crossed by vertical GatPoly
# stripes. The kit allows poly filler over Activ filler (GFil.j), and only this keeps GatPoly
# above its global minimum while Activ fills 92% of the open area. Each tile's poly stands 0.21 um
# past its Activ, so the last tile of a column still has its 0.18 um end cap. Each open polygon
# gets its own tile origin, and those polygons lie at least two FEOL spacings apart. Narrow tiles
# of Activ alone, 4.9, 3 and then 1 um high, take what the wide ones left, 0.42 um from their ends.
TILE_WIDTH = 4.0
TILE_HEIGHT = 5.32
ACTIV_HEIGHT = 4.9
POLY_WIDTH = 1.0
NARROW_WIDTH = 1.0
NARROW_HEIGHTS = [4.9, 3.0, 1.0]
ACTIV_SPACE = 0.42               # AFil.b

feol_tile = layout.create_cell("berkane_fill_activ_poly")
activ_bottom = (TILE_HEIGHT - ACTIV_HEIGHT) / 2
feol_tile.shapes(layer(ACTIV[0], FILLER)).insert(pya.DBox(0, activ_bottom, TILE_WIDTH, activ_bottom + ACTIV_HEIGHT))
poly_left = (TILE_WIDTH - POLY_WIDTH) / 2
feol_tile.shapes(layer(GATPOLY[0], FILLER)).insert(pya.DBox(poly_left, 0, poly_left + POLY_WIDTH, TILE_HEIGHT))

# Only the top cell's own shapes can lie outside the cell outlines.
feol_shapes = pya.Region()
for number, datatype in (ACTIV, GATPOLY, (6, 0), (14, 0), (31, 0), (32, 0), TRANS):
    feol_shapes.insert(top.shapes(layer(number, datatype)))
feol_blocked = (cells.sized(um(FEOL_SPACE)) + openings.sized(um(BOND_PAD_SPACE)) + phy_keep_out
                + feol_shapes.sized(um(FEOL_SPACE)) + flat(ACTIV[0], NOFILL) + flat(GATPOLY[0], NOFILL))
feol_region = inner - feol_blocked
feol_area = feol_region.area() * dbu * dbu
remaining = pya.Region()
top.fill_region(feol_region, feol_tile.cell_index(), pya.Box(0, 0, um(TILE_WIDTH), um(TILE_HEIGHT)), None,
                remaining, pya.Vector(um(ACTIV_SPACE), 0), None)
for height in NARROW_HEIGHTS:
    narrow_tile = layout.create_cell("berkane_fill_activ")
    narrow_tile.shapes(layer(ACTIV[0], FILLER)).insert(pya.DBox(0, ACTIV_SPACE / 2, NARROW_WIDTH, ACTIV_SPACE / 2 + height))
    rest = pya.Region()
    top.fill_region(remaining, narrow_tile.cell_index(), pya.Box(0, 0, um(NARROW_WIDTH), um(height + ACTIV_SPACE)), None,
                    rest, pya.Vector(um(ACTIV_SPACE), 0), None)
    remaining = rest
log("Activ and poly fill: %.3f mm2 open" % (feol_area / 1e6))

# DENSITY WINDOWS
# The kit's windows step from the chip's lower left, with an extra column and row that end at the
# right and upper edges. Areas are summed over 80 um tiles, which both grids share.
chip = top.bbox()
TILE = 80.0
THREADS = int(os.environ.get("THREADS", "4"))


class Areas(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, column, row, tile, value, unit, clip):
        self.areas[(tile.left, tile.bottom)] = value


def starts(low, high):
    positions = list(range(low, high - um(WINDOW) + 1, um(STEP)))
    if positions[-1] + um(WINDOW) < high:
        positions.append(high - um(WINDOW))
    return positions


windows = [pya.Box(x, y, x + um(WINDOW), y + um(WINDOW))
           for x in starts(chip.left, chip.right) for y in starts(chip.bottom, chip.top)]


def tile_areas(number):
    """Layer area of every 80 um tile, on each tile grid that a window needs."""
    areas = {}
    origins = {((window.left - chip.left) % um(TILE), (window.bottom - chip.bottom) % um(TILE)) for window in windows}
    for offset_x, offset_y in origins:
        processor = pya.TilingProcessor()
        processor.input("drawn", layout, top.cell_index(), layer(number, 0))
        processor.input("filler", layout, top.cell_index(), layer(number, FILLER))
        processor.input("slit", layout, top.cell_index(), layer(number, SLIT))
        processor.dbu = dbu
        processor.frame = pya.DBox(chip.left * dbu + offset_x * dbu, chip.bottom * dbu + offset_y * dbu,
                                   chip.right * dbu, chip.top * dbu)
        processor.tile_size(TILE, TILE)
        processor.tile_origin(chip.left * dbu + offset_x * dbu, chip.bottom * dbu + offset_y * dbu)
        processor.threads = THREADS
        receiver = Areas()
        processor.output("areas", receiver)
        processor.queue("_output(areas, (((drawn + filler) - slit) & _tile).area)")
        processor.execute("density")
        areas.update(receiver.areas)
    return areas


def densities(number):
    areas = tile_areas(number)
    values = []
    for window in windows:
        total = 0
        for x in range(window.left, window.right, um(TILE)):
            for y in range(window.bottom, window.top, um(TILE)):
                total += areas[(x, y)]
        values.append(total / window.area())
    return values, sum(value for (x, y), value in areas.items()
                       if (x - chip.left) % um(TILE) == 0 and (y - chip.bottom) % um(TILE) == 0) / chip.area()


# METAL FILL
# The kit's own metal fill leaves too little once the PHY takes a tenth of the die (Metal2 fell to
# 32% globally), so Metal1 to Metal5 are filled here instead, at the kit's own limits: squares of
# 1 to 5 um, 0.42 um apart and from metal, 1 um from TRANS.
# Squares stand on lattices anchored on the tile grid, so every square is on the manufacturing
# grid and squares of one lattice keep their spacing. Each size goes in on its own lattice and
# then on one shifted by half a pitch, and each lattice fills only what the ones before it left,
# less the fill spacing around their squares. The first pitches divide the tile and start half a
# gap into it, so no square is lost on a tile edge. The others lose the squares that cross one.
# Over the whole chip the squares are at most 2.29 um, which fill 71% of open space, because 5 um
# squares (85%) lifted Metal5 over its 60% global maximum and eleven windows over their 75%. The
# windows still under 25% after that, all beside the PHY, are cleared and filled again with 5 um
# squares first. On Metal1 these start with 5 x 2.5 um bars between the row rails, where square
# lattices seldom fit. Last come 1 x 5 um bars along each layer's routing direction, in four
# phases across it, for the channels between wires.
SQUARE_TILE = 86.72
BASE_SQUARES = [2.29, 1.0]
DENSE_SQUARES = [5.0, 2.29, 1.0]
RAIL_BARS = [(5.0, 2.5), (2.29, 2.5)]
CHANNEL_BAR = (1.0, 5.0)
FILL_WIDTH = 1.0                 # MFil.a1
FILL_SIZE = 5.0                  # MFil.a2
SLICES = (pya.Polygon.TD_simple, pya.Polygon.TD_vtrapezoids)    # horizontal and vertical slabs
VERTICAL = {2, 4}
ROW_HEIGHT = 3.78
RAIL_HALF_WIDTH = 0.22

# Metal fill may stand in the PHY's keep-out band, which only keeps cells away, and stops 1 um
# short of the PHY's outline so that the PHY's own metal keeps every fill spacing. The merged GDS
# marks the whole band with NoMetFiller for the kit's TopMetal fill, so the marker is cut back here
# to what the metal fill leaves free.
phy_metal_keep_out = phy.sized(um(PHY_CLEARANCE))
no_metal_fill = layer(*NO_METAL_FILL)
marker = pya.Region(top.shapes(no_metal_fill))
top.shapes(no_metal_fill).clear()
top.shapes(no_metal_fill).insert((marker - phy_keep_out) + phy_metal_keep_out)
metal_blocked = (phy_metal_keep_out + flat(*NO_METAL_FILL) + flat(*TRANS).sized(um(TRANS_SPACE))).merged()
scratch_area = layout.insert_layer(pya.LayerInfo())
scratch_blocked = layout.insert_layer(pya.LayerInfo())
scratch_lattice = layout.insert_layer(pya.LayerInfo())
top.shapes(scratch_blocked).insert(metal_blocked)
frame = inner.bbox().to_dtype(dbu)
origin_x = math.floor(frame.left / SQUARE_TILE) * SQUARE_TILE
origin_y = math.floor(frame.bottom / SQUARE_TILE) * SQUARE_TILE

# The rows' rails lie on the row edges, which any placed filler cell gives.
row_edge = None
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_fill_"):
        row_edge = instance.trans.disp.y * dbu % ROW_HEIGHT
        break
if row_edge is None:
    print("no placed filler cell to find the rows")
    sys.exit(1)


def lattice_cell(width, height, pitch_x, pitch_y, corner_x, corner_y):
    bar = layout.create_cell("berkane_fill_bar")
    bar.shapes(scratch_lattice).insert(pya.Box(0, 0, um(width), um(height)))
    lattice = layout.create_cell("berkane_fill_lattice")
    columns = int(math.ceil((frame.right - corner_x) / pitch_x)) + 2
    rows = int(math.ceil((frame.top - corner_y) / pitch_y)) + 2
    lattice.insert(pya.CellInstArray(bar.cell_index(), pya.Trans(pya.Vector(um(corner_x), um(corner_y))),
                                     pya.Vector(um(pitch_x), 0), pya.Vector(0, um(pitch_y)), columns, rows))
    return lattice


def square_lattices(sizes):
    lattices = []
    for size in sizes:
        pitch = size + METAL_SPACE
        for shift in (METAL_SPACE / 2, METAL_SPACE / 2 - pitch / 2):
            lattices.append(lattice_cell(size, size, pitch, pitch, origin_x + shift, origin_y + shift))
    return lattices


def bar_lattices():
    lattices = []
    first_row = origin_y + row_edge - ROW_HEIGHT
    bottom = first_row + RAIL_HALF_WIDTH + METAL_SPACE
    for width, height in RAIL_BARS:
        pitch = width + METAL_SPACE
        for shift in (METAL_SPACE / 2, METAL_SPACE / 2 - pitch / 2):
            lattices.append(lattice_cell(width, height, pitch, ROW_HEIGHT, origin_x + shift, bottom))
    return lattices


def channel_lattices(vertical):
    lattices = []
    width, length = CHANNEL_BAR
    across = width + METAL_SPACE
    along = length + METAL_SPACE
    for phase in range(4):
        offset = METAL_SPACE / 2 + phase * across / 4
        if vertical:
            lattices.append(lattice_cell(width, length, across, along, origin_x + offset, origin_y + METAL_SPACE / 2))
        else:
            lattices.append(lattice_cell(length, width, along, across, origin_x + METAL_SPACE / 2, origin_y + offset))
    return lattices


base_lattices = square_lattices(BASE_SQUARES)
rail_lattices = bar_lattices()
dense_squares = square_lattices(DENSE_SQUARES)
channels = {vertical: channel_lattices(vertical) for vertical in (False, True)}
dense_lattices = {level: (rail_lattices if level == 1 else []) + dense_squares + channels[level in VERTICAL] for level in METALS}
cut_pitch = FILL_SIZE + METAL_SPACE
cells_lattice = lattice_cell(FILL_SIZE, FILL_SIZE, cut_pitch, cut_pitch, origin_x + METAL_SPACE / 2, origin_y + METAL_SPACE / 2)


def fill_metal(number, lattices, box):
    """Fill the scratch area within box with each lattice in turn."""
    # The processor reads the area and keep-outs from scratch layers, because it took region inputs as empty.
    processor = pya.TilingProcessor()
    processor.input("drawn", layout, top.cell_index(), layer(number, 0))
    processor.input("filler", layout, top.cell_index(), layer(number, FILLER))
    processor.input("nofill", layout, top.cell_index(), layer(number, NOFILL))
    processor.input("slit", layout, top.cell_index(), layer(number, SLIT))
    processor.input("area", layout, top.cell_index(), scratch_area)
    processor.input("blocked", layout, top.cell_index(), scratch_blocked)
    for index, lattice in enumerate(lattices):
        processor.input("lattice%d" % index, layout, lattice.cell_index(), scratch_lattice)
    processor.var("space", um(METAL_SPACE))
    processor.var("half_space", um(METAL_SPACE / 2))
    processor.dbu = dbu
    processor.frame = box
    processor.tile_size(SQUARE_TILE, SQUARE_TILE)
    processor.tile_origin(box.left, box.bottom)
    processor.tile_border(1.0, 1.0)
    processor.threads = THREADS
    scratch_fill = layout.insert_layer(pya.LayerInfo())
    processor.output("fill", layout, top.cell_index(), scratch_fill)

    # The open space stops half a spacing short of the tile edge, so that squares on either side
    # of it keep their spacing.
    script = "var open = (area & _tile.sized(-half_space)) - blocked - drawn.sized(space) - filler.sized(space) - nofill - slit;"
    for index in range(len(lattices)):
        script += " var squares%d = lattice%d.inside(open);" % (index, index)
        script += " _output(fill, squares%d);" % index
        script += " open = open - squares%d.sized(space);" % index
    processor.queue(script)
    # The worker threads read the scratch layers, so their shapes are sorted here first.
    layout.update()
    processor.execute("metal fill")
    top.shapes(layer(number, FILLER)).insert(top.shapes(scratch_fill))
    layout.delete_layer(scratch_fill)


# FREE-FORM FILL
# Where the lattices still leave a window low, its fill is cleared again and the open space itself
# becomes the fill, and the dense lattices then take what it left. The open space is cut
# into the 5 um cells of a lattice whose 0.42 um gaps fall on the tile edges, so no piece exceeds
# MFil.a2 and pieces of different cells keep their spacing. Each cell's pieces are split into
# rectangles, once in horizontal and once in vertical slabs, and a rectangle is kept only if it is
# at least 1 um on both sides and 0.42 um clear of the rectangles already kept in its cell, largest
# first. Each cell keeps the slicing that gives it more metal. This drops the slivers and necks
# that an opening alone leaves. With free_rounds above one, a window that is still low gets further
# rounds on the cells shifted by a share of their pitch along both axes, which take the open
# space across the gaps of the rounds before, and keep their spacing to the fill already there.
def box_gap(first, second):
    across = max(0, second.left - first.right, first.left - second.right)
    along = max(0, second.bottom - first.top, first.bottom - second.top)
    return math.hypot(across, along)


def covered(rectangles):
    return sum(rectangle.area() for rectangle in rectangles)


def free_fill(number, box, offset):
    """Free-form fill on the 5 um cells, shifted by offset along both axes."""
    lattice = cells_lattice
    if offset:
        lattice = lattice_cell(FILL_SIZE, FILL_SIZE, cut_pitch, cut_pitch, origin_x + METAL_SPACE / 2 + offset,
                               origin_y + METAL_SPACE / 2 + offset)
    processor = pya.TilingProcessor()
    processor.input("drawn", layout, top.cell_index(), layer(number, 0))
    processor.input("filler", layout, top.cell_index(), layer(number, FILLER))
    processor.input("nofill", layout, top.cell_index(), layer(number, NOFILL))
    processor.input("slit", layout, top.cell_index(), layer(number, SLIT))
    processor.input("area", layout, top.cell_index(), scratch_area)
    processor.input("blocked", layout, top.cell_index(), scratch_blocked)
    processor.input("cells", layout, lattice.cell_index(), scratch_lattice)
    processor.var("space", um(METAL_SPACE))
    processor.var("half_space", um(METAL_SPACE / 2))
    processor.var("half_width", um(FILL_WIDTH / 2))
    processor.dbu = dbu
    processor.frame = box
    processor.tile_size(SQUARE_TILE, SQUARE_TILE)
    processor.tile_origin(box.left, box.bottom)
    processor.tile_border(1.0, 1.0)
    processor.threads = THREADS
    scratch_fill = layout.insert_layer(pya.LayerInfo())
    processor.output("fill", layout, top.cell_index(), scratch_fill)
    processor.queue("var open = (area & _tile.sized(-half_space)) - blocked - drawn.sized(space) - filler.sized(space) - nofill - slit;"
                    " open = open.sized(-half_width).sized(half_width) & cells;"
                    " _output(fill, open.sized(-half_width).sized(half_width));")
    layout.update()
    processor.execute("free-form fill")
    pieces = pya.Region(top.shapes(scratch_fill))
    layout.delete_layer(scratch_fill)
    if offset:
        layout.delete_cell_rec(lattice.cell_index())

    slabs = {}
    for piece in pieces.each():
        middle = piece.bbox().center()
        key = (math.floor((middle.x * dbu - origin_x - offset) / cut_pitch),
               math.floor((middle.y * dbu - origin_y - offset) / cut_pitch))
        for mode in SLICES:
            for part in piece.decompose_trapezoids(mode):
                rectangle = part.bbox()
                if part.is_box() and min(rectangle.width(), rectangle.height()) >= um(FILL_WIDTH):
                    slabs.setdefault((key, mode), []).append(rectangle)
    best = {}
    for (key, mode), candidates in slabs.items():
        chosen = []
        for rectangle in sorted(candidates, key=lambda candidate: (-candidate.area(), candidate.left, candidate.bottom)):
            if all(box_gap(rectangle, other) >= um(METAL_SPACE) for other in chosen):
                chosen.append(rectangle)
        if key not in best or covered(chosen) > covered(best[key]):
            best[key] = chosen
    kept = pya.Region()
    for chosen in best.values():
        for rectangle in chosen:
            kept.insert(rectangle)
    top.shapes(layer(number, FILLER)).insert(kept)
    return kept.area() * dbu * dbu


def low_zone(values):
    low = pya.Region()
    for window, value in zip(windows, values):
        if value < MINIMUM:
            low.insert(window)
    return low.merged() & inner


def clear_fill(number, zone):
    """Take out the fill inside the zone and make the zone the area to fill."""
    filler = layer(number, FILLER)
    squares = pya.Region(top.shapes(filler))
    top.shapes(filler).clear()
    top.shapes(filler).insert(squares.outside(zone) + squares.overlapping(zone).not_inside(zone))
    top.shapes(scratch_area).clear()
    top.shapes(scratch_area).insert(zone)


def zone_box(zone):
    """The zone's bounding box, widened to the first round's tile grid."""
    outline = zone.bbox().to_dtype(dbu)
    left = origin_x + math.floor((outline.left - origin_x) / SQUARE_TILE) * SQUARE_TILE
    bottom = origin_y + math.floor((outline.bottom - origin_y) / SQUARE_TILE) * SQUARE_TILE
    return pya.DBox(left, bottom, outline.right, outline.top)


whole = pya.DBox(origin_x, origin_y, frame.right, frame.top)
for level, number in METALS.items():
    top.shapes(scratch_area).insert(inner)
    fill_metal(number, base_lattices, whole)
    values, total = densities(number)

    low = low_zone(values)
    if not low.is_empty():
        clear_fill(number, low)
        fill_metal(number, dense_lattices[level], zone_box(low))
        values, total = densities(number)

    low = low_zone(values)
    if not low.is_empty():
        clear_fill(number, low)
        added = free_fill(number, zone_box(low), 0.0)
        fill_metal(number, dense_lattices[level], zone_box(low))
        values, total = densities(number)
        log("Metal%d: free-form fill %.0f um2" % (level, added))

    # A further round fills only what the rounds before it left open, so it keeps their spacing.
    for round_index in range(1, free_rounds):
        low = low_zone(values)
        if low.is_empty():
            break
        top.shapes(scratch_area).clear()
        top.shapes(scratch_area).insert(low)
        added = free_fill(number, zone_box(low), round_index * cut_pitch / free_rounds)
        values, total = densities(number)
        log("Metal%d: free-form fill round %d %.0f um2" % (level, round_index + 1, added))
    top.shapes(scratch_area).clear()
    log("Metal%d: %.1f%% global, windows %.1f%% to %.1f%%" % (level, 100 * total, 100 * min(values), 100 * max(values)))

for name, number in (("Activ", ACTIV[0]), ("GatPoly", GATPOLY[0])):
    values, total = densities(number)
    log("%s: %.1f%% global, windows %.1f%% to %.1f%%" % (name, 100 * total, 100 * min(values), 100 * max(values)))

for lattice in base_lattices + rail_lattices + dense_squares + channels[False] + channels[True] + [cells_lattice]:
    layout.delete_cell_rec(lattice.cell_index())
layout.delete_layer(scratch_area)
layout.delete_layer(scratch_blocked)
layout.delete_layer(scratch_lattice)

if len(layout.top_cells()) != 1:
    print("fill left more than one top cell: " + " ".join(cell.name for cell in layout.top_cells()))
    sys.exit(1)

layout.write(output)
log("wrote %s" % output)
