import sys

import pya

# Variables from the command line (klayout -rd NAME=VALUE).
gds_file = globals().get("gds")
cell_name = globals().get("cell")
output = globals().get("output")
if not gds_file or not cell_name or not output:
    print("usage: klayout -zz -r drop_instance.py -rd gds=GDS -rd cell=CELL -rd output=GDS")
    sys.exit(1)

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
for instance in top.each_inst():
    if instance.cell.name == cell_name and instance.size() == 1:
        print(f"dropped {cell_name} at {instance.dcplx_trans.disp}")
        instance.delete()
        break
else:
    print(f"no single {cell_name} in {top.name}")
    sys.exit(1)
layout.write(output)
