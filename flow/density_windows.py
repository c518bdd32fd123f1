import sys

import pya

# Variables from the command line (klayout -zz -r density_windows.py -rd NAME=VALUE).
gds = globals().get("gds")
output = globals().get("output")
if not gds or not output:
    print("usage: klayout -zz -r density_windows.py -rd gds=GDS -rd output=TABLE [-rd phy=CELL] [-rd threads=N]"
          " [-rd layers='Activ Metal1 ...']")
    sys.exit(1)
phy_cell = globals().get("phy", "dphy_rx")
threads = int(globals().get("threads", "3"))

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(number, datatype, box=None, cells_only=False):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    if box is None:
        found = top.begin_shapes_rec(index)
    else:
        found = top.begin_shapes_rec_overlapping(index, box)
    if cells_only:
        found.min_depth = 1
        found.unselect_cells("berkane_fill*")
    region = pya.Region(found)
    return region if box is None else region & pya.Region(box)


# RULES
MINIMUM = 0.25                   # AFil.g2, MFil.h
WINDOW = 800.0                   # AFil.g_w, MFil.h_w
STEP = 400.0
FILL_SPACE = 0.42                # AFil.b, AFil.c1, MFil.b, MFil.c
FILL_WIDTH = 1.0                 # AFil.a1, MFil.a1
FEOL_SPACE = 1.1                 # AFil.c, GFil.d
BOND_PAD_SPACE = 11.2            # Pad.d1R
TRANS_SPACE = 1.0                # AFil.e, MFil.d
PHY_MARGIN = 25.0                # Activ fill stays out of the keep-out band
PHY_METAL_CLEARANCE = 1.0        # metal fill may come this close to the PHY
SEAL_MARGIN = 5.0

# Densest fill each layer allows: metal squares of 5 um (MFil.a2 bounds both sides), Activ
# stripes 5 um wide (AFil.a bounds the width only), each at 0.42 um spacing.
METAL_CEILING = (5.0 / (5.0 + FILL_SPACE)) ** 2
ACTIV_CEILING = 5.0 / (5.0 + FILL_SPACE)

LAYERS = [("Activ", 1), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
LAYERS = [layer for layer in LAYERS if layer[0] in globals().get("layers", "Activ Metal1 Metal2 Metal3 Metal4 Metal5").split()]
FILLER = 22
NOFILL = 23
SLIT = 24
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
EDGESEAL = (39, 0)
PASSIV = (9, 0)
DFPAD = (41, 0)
ROUTING = {8, 10, 30, 50, 67, 19, 29, 49, 66, 125, 126, 133, 134}

# WINDOWS
# Placed like the kit's density deck: 800 um windows in 400 um steps from the lower left, and one
# more column and row that end on the chip's right and upper edges.
chip = top.bbox()


def starts(low, high):
    positions = list(range(low, high - um(WINDOW) + 1, um(STEP)))
    if positions[-1] + um(WINDOW) < high:
        positions.append(high - um(WINDOW))
    return positions


windows = [pya.Box(x, y, x + um(WINDOW), y + um(WINDOW))
           for x in starts(chip.left, chip.right) for y in starts(chip.bottom, chip.top)]

# OUTLINES
phy = pya.Region()
cells = pya.Region()
openings = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    numbers = {layout.get_info(index).layer for index in layout.layer_indexes()
               if not cell.bbox_per_layer(index).empty()}
    if numbers <= ROUTING or EDGESEAL[0] in numbers or cell.name.startswith("berkane_fill"):
        continue
    cells.insert(instance.bbox())
    if cell.name == phy_cell:
        phy.insert(instance.bbox())
    elif DFPAD[0] in numbers:
        passiv = layout.find_layer(*PASSIV)
        openings.insert(pya.Region(cell.begin_shapes_rec(passiv)).transformed(instance.cplx_trans))
if phy.is_empty():
    print("no instance of the PHY cell %s" % phy_cell)
    sys.exit(1)
cells.merge()
inner = shapes(*EDGESEAL).merged().holes().sized(-um(SEAL_MARGIN))
if inner.is_empty():
    print("no seal ring (EdgeSeal) found")
    sys.exit(1)

# LAYER AREA PER WINDOW
# The kit counts drawing, filler and (for Activ) mask shapes, less slits, merged.
class Areas(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, column, row, tile, value, unit, clip):
        self.areas[(tile.left, tile.bottom)] = value


def window_areas(number):
    """Layer area of every window, summed over 80 um tiles that both window grids share."""
    tile = 80.0
    areas = {}
    for offset_x, offset_y in {((w.left - chip.left) % um(tile), (w.bottom - chip.bottom) % um(tile)) for w in windows}:
        processor = pya.TilingProcessor()
        for name, datatype in (("drawn", 0), ("filler", FILLER), ("mask", 20), ("slit", SLIT)):
            index = layout.find_layer(number, datatype)
            if index is None:
                index = layout.insert_layer(pya.LayerInfo(number, datatype))
            processor.input(name, layout, top.cell_index(), index)
        processor.dbu = dbu
        corner = pya.DPoint((chip.left + offset_x) * dbu, (chip.bottom + offset_y) * dbu)
        processor.frame = pya.DBox(corner.x, corner.y, chip.right * dbu, chip.top * dbu)
        processor.tile_size(tile, tile)
        processor.tile_origin(corner.x, corner.y)
        processor.threads = threads
        receiver = Areas()
        processor.output("areas", receiver)
        mask = " + mask" if number == 1 else ""
        processor.queue("_output(areas, (((drawn + filler%s) - slit) & _tile).area)" % mask)
        processor.execute("density")
        areas.update(receiver.areas)
    return [sum(areas[(x, y)] for x in range(w.left, w.right, um(tile)) for y in range(w.bottom, w.top, um(tile)))
            for w in windows]


# BEST REACHABLE
# The layer as drawn stays, and every part of the window that fill may still take is credited at
# the layer's ceiling. Nothing is counted inside the PHY's outline.
def fixed_shapes(name, number, box):
    """The layer less the project's own fill: drawing, mask and the filler inside the kit's cells."""
    region = shapes(number, 0, box) + shapes(number, FILLER, box, cells_only=True)
    if name == "Activ":
        region += shapes(number, 20, box)
    return (region - shapes(number, SLIT, box) - phy).merged()


def free_area(name, number, box, fixed):
    window = pya.Region(box) & inner
    if name == "Activ":
        blocked = (cells.sized(um(FEOL_SPACE)) + phy.sized(um(PHY_MARGIN)) + openings.sized(um(BOND_PAD_SPACE))
                   + fixed.sized(um(FILL_SPACE)) + shapes(5, 0, box).sized(um(FEOL_SPACE))
                   + shapes(*TRANS, box=box).sized(um(TRANS_SPACE)) + shapes(number, NOFILL, box))
    else:
        no_metal_fill = shapes(*NO_METAL_FILL, box=box) - phy.sized(um(PHY_MARGIN))
        blocked = (phy.sized(um(PHY_METAL_CLEARANCE)) + no_metal_fill + shapes(number, NOFILL, box)
                   + shapes(number, SLIT, box) + fixed.sized(um(FILL_SPACE))
                   + shapes(*TRANS, box=box).sized(um(TRANS_SPACE)))
    free = window - blocked
    # Parts narrower than the least fill width can take no fill.
    half = um(FILL_WIDTH / 2)
    return free.sized(-half).sized(half).area()


table = []
for name, number in LAYERS:
    areas = window_areas(number)
    ceiling = ACTIV_CEILING if name == "Activ" else METAL_CEILING
    for window, area in zip(windows, areas):
        if area >= MINIMUM * window.area():
            continue
        phy_area = (pya.Region(window) & phy).area()
        fixed = fixed_shapes(name, number, window)
        best = fixed.area() + ceiling * free_area(name, number, window, fixed)
        needed = (MINIMUM * window.area() - area) / phy_area if phy_area else None
        table.append((name, window, area / window.area(), phy_area / window.area(), best / window.area(), needed))
    print("%s: %d windows under %.0f%%" % (name, sum(1 for row in table if row[0] == name), 100 * MINIMUM))

# TABLE
with open(output, "w") as report:
    report.write("%-7s  %-22s  %7s  %9s  %7s  %11s\n" % ("layer", "window um", "density", "PHY share", "best", "PHY needs"))
    for name, window, density, share, best, needed in table:
        place = "(%d, %d)-(%d, %d)" % (window.left * dbu, window.bottom * dbu, window.right * dbu, window.top * dbu)
        need = "%.1f%%" % (100 * needed) if needed is not None else "-"
        report.write("%-7s  %-22s  %6.1f%%  %8.1f%%  %6.1f%%  %11s\n"
                     % (name, place, 100 * density, 100 * share, 100 * best, need))
print("wrote %s" % output)
