import math
import sys
import time

import pya

# Variables from the command line (klayout -zz -r fill.py -rd NAME=VALUE).
input_file = globals().get("input")
output = globals().get("output")
if not input_file or not output:
    print("usage: klayout -zz -r fill.py -rd input=GDS -rd output=GDS [-rd phy=CELL]")
    sys.exit(1)
phy_cell = globals().get("phy", "dphy_rx")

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
SEAL_MARGIN = 5.0                # Seal.b is 4.9 um
METAL_SPACE = 0.42               # MFil.b, MFil.c
TRANS_SPACE = 1.0                # MFil.d
WINDOW = 800.0
STEP = 400.0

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
# One tile holds an Activ stripe and a GatPoly stripe that do not overlap, so no dummy gate is formed.
# Tiles abut along a row and their stripes join, which stays within the 5 um filler width. Each open
# polygon gets its own tile origin, and those polygons lie at least two FEOL spacings apart.
TILE_WIDTH = 1.0
ACTIV_HEIGHT = 4.9
POLY_GAP = 0.42
POLY_HEIGHT = 2.0
TILE_HEIGHT = ACTIV_HEIGHT + POLY_GAP + POLY_HEIGHT + POLY_GAP

feol_tile = layout.create_cell("berkane_fill_activ_poly")
feol_tile.shapes(layer(ACTIV[0], FILLER)).insert(pya.DBox(0, 0, TILE_WIDTH, ACTIV_HEIGHT))
feol_tile.shapes(layer(GATPOLY[0], FILLER)).insert(
    pya.DBox(0, ACTIV_HEIGHT + POLY_GAP, TILE_WIDTH, ACTIV_HEIGHT + POLY_GAP + POLY_HEIGHT))

# Only the top cell's own shapes can lie outside the cell outlines.
feol_shapes = pya.Region()
for number, datatype in (ACTIV, GATPOLY, (6, 0), (14, 0), (31, 0), (32, 0), TRANS):
    feol_shapes.insert(top.shapes(layer(number, datatype)))
feol_blocked = (cells.sized(um(FEOL_SPACE)) + openings.sized(um(BOND_PAD_SPACE)) + phy_keep_out
                + feol_shapes.sized(um(FEOL_SPACE)) + flat(ACTIV[0], NOFILL) + flat(GATPOLY[0], NOFILL))
feol_region = inner - feol_blocked
feol_area = feol_region.area() * dbu * dbu
top.fill_region(feol_region, feol_tile.cell_index(), pya.Box(0, 0, um(TILE_WIDTH), um(TILE_HEIGHT)), None)
log("Activ and poly fill: %.3f mm2 open" % (feol_area / 1e6))

# DENSITY WINDOWS
# The kit's windows step from the chip's lower left, with an extra column and row that end at the
# right and upper edges. Areas are summed over 80 um tiles, which both grids share.
chip = top.bbox()
TILE = 80.0
THREADS = 4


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
# The kit's own metal fill leaves too little once the PHY's keep-out takes a tenth of the die (Metal2
# fell to 32% globally), so Metal1 to Metal5 are filled here instead, with smaller squares after
# larger ones. The PHY and the kit's nofill layers stay out, and the squares keep the kit's
# spacings to metal and TRANS.
# Squares stand on lattices anchored on the tile grid, so every square is on the manufacturing
# grid and squares of one lattice keep their spacing. Each size goes in on its own lattice and
# then on one shifted by half a pitch, and each lattice fills only what the ones before it left,
# less the fill spacing around their squares. Every pitch divides the tile.
SQUARES = [(3.6, 0.9), (2.0, 0.5), (1.0, 0.5)]
SQUARE_TILE = 90.0

metal_blocked = (phy_keep_out + flat(*NO_METAL_FILL) + flat(*TRANS).sized(um(TRANS_SPACE))).merged()
scratch_area = layout.insert_layer(pya.LayerInfo())
scratch_blocked = layout.insert_layer(pya.LayerInfo())
scratch_lattice = layout.insert_layer(pya.LayerInfo())
top.shapes(scratch_area).insert(inner)
top.shapes(scratch_blocked).insert(metal_blocked)
frame = inner.bbox().to_dtype(dbu)
origin_x = math.floor(frame.left / SQUARE_TILE) * SQUARE_TILE
origin_y = math.floor(frame.bottom / SQUARE_TILE) * SQUARE_TILE

lattices = []
for size, space in SQUARES:
    pitch = size + space
    if abs(SQUARE_TILE / pitch - round(SQUARE_TILE / pitch)) > 1e-9:
        print("square pitch %.2f um does not divide the %.0f um tile" % (pitch, SQUARE_TILE))
        sys.exit(1)
    square = layout.create_cell("berkane_fill_lattice_square_%d" % len(lattices))
    square.shapes(scratch_lattice).insert(pya.Box(0, 0, um(size), um(size)))
    columns = int(math.ceil((frame.right - origin_x) / pitch)) + 2
    rows = int(math.ceil((frame.top - origin_y) / pitch)) + 2
    for shift in (0.0, pitch / 2):
        lattice = layout.create_cell("berkane_fill_lattice_%d" % len(lattices))
        corner = pya.Vector(um(origin_x - shift), um(origin_y - shift))
        lattice.insert(pya.CellInstArray(square.cell_index(), pya.Trans(corner),
                                         pya.Vector(um(pitch), 0), pya.Vector(0, um(pitch)), columns, rows))
        lattices.append((lattice, space))

# The worker threads read the lattices, so their instance trees are sorted here first.
layout.update()

for level, number in METALS.items():
    # The processor reads the area and keep-outs from scratch layers, because it took region inputs as empty.
    processor = pya.TilingProcessor()
    processor.input("drawn", layout, top.cell_index(), layer(number, 0))
    processor.input("filler", layout, top.cell_index(), layer(number, FILLER))
    processor.input("nofill", layout, top.cell_index(), layer(number, NOFILL))
    processor.input("slit", layout, top.cell_index(), layer(number, SLIT))
    processor.input("area", layout, top.cell_index(), scratch_area)
    processor.input("blocked", layout, top.cell_index(), scratch_blocked)
    for index, (lattice, space) in enumerate(lattices):
        processor.input("lattice%d" % index, layout, lattice.cell_index(), scratch_lattice)
        processor.var("margin%d" % index, um(space))
    processor.var("space", um(METAL_SPACE))
    processor.var("half_space", um(METAL_SPACE / 2))
    processor.dbu = dbu
    processor.frame = pya.DBox(origin_x, origin_y, frame.right, frame.top)
    processor.tile_size(SQUARE_TILE, SQUARE_TILE)
    processor.tile_origin(origin_x, origin_y)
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
        script += " open = open - squares%d.sized(margin%d);" % (index, index)
    processor.queue(script)
    processor.execute("metal fill")
    top.shapes(layer(number, FILLER)).insert(top.shapes(scratch_fill))
    layout.delete_layer(scratch_fill)

    values, total = densities(number)
    log("Metal%d: %.1f%% global, windows %.1f%% to %.1f%%" % (level, 100 * total, 100 * min(values), 100 * max(values)))

for name, number in (("Activ", ACTIV[0]), ("GatPoly", GATPOLY[0])):
    values, total = densities(number)
    log("%s: %.1f%% global, windows %.1f%% to %.1f%%" % (name, 100 * total, 100 * min(values), 100 * max(values)))

for lattice, space in lattices:
    layout.delete_cell_rec(lattice.cell_index())
layout.delete_layer(scratch_area)
layout.delete_layer(scratch_blocked)
layout.delete_layer(scratch_lattice)

if len(layout.top_cells()) != 1:
    print("fill left more than one top cell: " + " ".join(cell.name for cell in layout.top_cells()))
    sys.exit(1)

layout.write(output)
log("wrote %s" % output)
