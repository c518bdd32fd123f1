import os
import sys

import pya

# Variables from the command line (klayout -rd NAME=VALUE).
def_file = globals().get("def_file")
output = globals().get("output")
if not def_file or not output:
    print("usage: klayout -zz -r gds_merge.py -rd def_file=DEF -rd output=GDS")
    sys.exit(1)

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"
dphy_lef = os.path.abspath(os.environ.get("DPHY_LEF", "views/dphy_rx/dphy_rx.lef"))
bondpad = os.path.abspath("views/bondpad/berkane_bondpad_70")

# TECHNOLOGY
# The kit's layer map puts routing and pins on drawing (datatype 0) and pins also on datatype 2.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.paths_relative_to_cwd = True
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    bondpad + ".lef",
    os.path.join(platform, "lef", sram + ".lef"),
    dphy_lef,
]

# CELL LAYOUTS
# Cells, pads and SRAMs come from the kit's GDS and the bond pads from the project's own. The PHY
# has none and stays a black box with its LEF pins.
lefdef.macro_layout_files = [
    os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
    os.path.join(platform, "gds", "sg13g2_io.gds"),
    bondpad + ".gds",
    os.path.join(platform, "gds", sram + ".gds"),
]
lefdef.macro_resolution_mode = 0
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_cell_outlines = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The PHY's cell is given its LEF pins, so that the router's wires end on metal and the pins carry
# their names. Its obstructions are left out.
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef")]
phy_layout = pya.Layout()
phy_layout.read(dphy_lef, options)
layout.cell("dphy_rx").copy_tree(phy_layout.cell("dphy_rx"))

# Every placed cell must have come with its layout, else the GDS silently misses devices.
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name != "dphy_rx":
        missing.append(cell.name)
if missing:
    print("cells without layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

# PHY KEEP-OUT
# Nothing may be drawn over the PHY, so its outline and 25 um around it carry the kit's NoMetFiller
# layer, which the kit's metal fill leaves free.
phy_margin = 25.0
no_metal_fill = layout.layer(160, 0)
for instance in top.each_inst():
    if instance.cell.name == "dphy_rx":
        top.shapes(no_metal_fill).insert(instance.dbbox().enlarged(phy_margin, phy_margin))

layout.write(output)
print(f"wrote {output}: top {top.name}, {layout.cells()} cells")
