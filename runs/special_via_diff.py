"""Compares two DEF files of one layout: all but the supply wiring, and the supply vias one by one.

Usage: python3 runs/special_via_diff.py BEFORE.def AFTER.def

It prints whether the two files are equal outside their SPECIALNETS section (comment lines
aside), the number of via placements of the supply nets in each, and every placement that only
one of them holds, with its net, place in um and via. It exits 1 where the files differ outside
SPECIALNETS or where a section is missing. The pad ring record (runs/pad_ring_topvia2.rst) was
made with it.
"""

import re
import sys
from collections import Counter


def split(path):
    text = open(path).read()
    start = text.find("\nSPECIALNETS")
    end = text.find("END SPECIALNETS")
    if start < 0 or end < 0:
        raise SystemExit(f"{path}: no SPECIALNETS section")
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not unit:
        raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS line")
    rest = re.sub(r"^#.*\n", "", text[:start] + text[end:], flags=re.M)
    return rest, text[start:end], int(unit.group(1))


def vias(section):
    placements = Counter()
    net = None
    for line in section.splitlines():
        named = re.match(r"\s+- (\S+)", line)
        if named:
            net = named.group(1)
        for via in re.finditer(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line):
            if via.group(3) in (";", "+", "NEW"):
                continue
            placements[(net, int(via.group(1)), int(via.group(2)), via.group(3))] += 1
    return placements


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 1
    before_rest, before_special, unit = split(sys.argv[1])
    after_rest, after_special, _ = split(sys.argv[2])
    same = before_rest == after_rest
    print(f"outside SPECIALNETS: {'equal' if same else 'DIFFERENT'}")
    before, after = vias(before_special), vias(after_special)
    removed, added = before - after, after - before
    print(f"supply via placements: {sum(before.values())} before, {sum(after.values())} after, "
          f"{sum(removed.values())} only before, {sum(added.values())} only after")
    for label, placements in (("only before", removed), ("only after", added)):
        for net, x, y, via in sorted(placements):
            print(f"  {label}: {net} ({x / unit:.3f}, {y / unit:.3f}) {via}")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
