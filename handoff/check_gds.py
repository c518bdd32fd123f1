import collections
import re
import sys

import pya

# Variables from the command line (klayout -rd NAME=VALUE).
gds_file = globals().get("gds")
def_file = globals().get("def_file")
if not gds_file or not def_file:
    print("usage: klayout -zz -r check_gds.py -rd gds=GDS -rd def_file=DEF")
    sys.exit(1)

failures = 0


def fail(message):
    global failures
    print("FAIL  " + message)
    failures += 1


# ROUTED LAYOUT
placed = collections.Counter()
in_components = False
with open(def_file) as layout_def:
    for line in layout_def:
        if line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                placed[match.group(2)] += 1
if not placed:
    print(f"no components in {def_file}")
    sys.exit(1)

# GDS
# Each placed instance is a reference to its master's cell in the top cell. Vias, fill and the
# seal ring are references of other cells, which the layout does not list.
layout = pya.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "berkane_chip":
    fail("top cells " + " ".join(cell.name for cell in tops) + ", not berkane_chip alone")
    sys.exit(1)
top = tops[0]
drawn = collections.Counter()
for instance in top.each_inst():
    drawn[instance.cell.name] += instance.size()

differ = [f"{master} {drawn[master]} of {count}" for master, count in sorted(placed.items()) if drawn[master] != count]
if differ:
    fail("instances differ from the routed layout: " + ", ".join(differ[:10]))
else:
    print(f"pass  {sum(placed.values())} instances of {len(placed)} masters, as the routed layout")

for name in ("sealring", "dphy_rx"):
    if drawn[name] == 0:
        fail(f"no {name} in the top cell")
others = sorted(name for name in drawn if name not in placed and not name.startswith("VIA"))
print("      other cells in the top: " + ", ".join(f"{name} {drawn[name]}" for name in others))
box = top.dbbox()
print(f"      die {box.width():.1f} x {box.height():.1f} um")

if failures:
    print(f"GDS check: {failures} failures")
    sys.exit(1)
print("GDS check: passed")
