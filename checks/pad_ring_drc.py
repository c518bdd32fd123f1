"""The kit's DRC decks on the pad ring of a chip GDS, window by window, and its top vias whole.

Usage: python3 checks/pad_ring_drc.py --gds CHIP.gds --out DIR [--jobs N] [--depth UM]
                                      [--window UM] [--margin UM] [--at X,Y]

The kit's KLayout decks take too long on the whole die with every rule, so this check cuts the
band from the die edge to DEPTH um inside it (the seal ring, the bond pads, the pad cells, the
supply ring and its joints to the pads) into windows and runs both of the kit's decks, the main
rules (ihp-sg13g2.drc) and the extra ones (sg13g2_maximal.drc), on each window. Each window is
cut with MARGIN um more on every side, and a marker counts in the window whose inner box holds
its centre, so shapes cut at a window's edge break no rule that is counted. The density rules
are left out: a window is not a die, and the density windows are the sign-off's. A second run
takes the kit's main deck with its top-via, top-metal and seal ring tables on the whole die, which
holds every TopVia1 and TopVia2 of the layout to the kit's rules, and the seal ring, which no
window holds whole (rule Seal.n is not counted in the windows).

It prints one line per window and per whole-die table set and "pad ring DRC: passed" only when
every run ended with its report read and no marker counted. A run that fails to start, ends
without its report or leaves a line of the report unread fails the check.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

KIT_DRC = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
KIT_PAD_CELLS = re.compile(r"^sg13g2_(IOPad|Corner|Filler)")
WHOLE_DIE_TABLES = ["topvia1", "topmetal1", "topvia2", "topmetal2", "sealring"]
# Rules that a window can't judge, left to the whole-die run: Seal.n asks for an unbroken ring,
# which every window cuts.
WINDOW_SKIPPED_RULES = {"Seal.n": "needs the whole seal ring, which the whole-die run holds"}


def cut_windows(gds, out, depth, window, margin):
    """Write one GDS per window of the band; returns [(name, inner box in um, path)]."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    die = top.dbbox()
    # The die's outline is the seal ring's outer edge, which the bounding box of the top cell gives.
    x0, y0, x1, y1 = die.left, die.bottom, die.right, die.top
    boxes = []

    def split(start, end):
        count = max(1, round((end - start) / window))
        # Window edges fall on whole um, so that a cut shape keeps to the kit's grid.
        edges = [start] + [round(start + i * (end - start) / count) for i in range(1, count)] + [end]
        return list(zip(edges[:-1], edges[1:]))

    # South and north bands span the whole width; west and east bands fill the height between them.
    for a, b in split(x0, x1):
        boxes.append(("south", (a, y0, b, y0 + depth)))
        boxes.append(("north", (a, y1 - depth, b, y1)))
    for a, b in split(y0 + depth, y1 - depth):
        boxes.append(("west", (x0, a, x0 + depth, b)))
        boxes.append(("east", (x1 - depth, a, x1, b)))
    windows = []
    counts = {}
    for side, (a, b, c, d) in boxes:
        counts[side] = counts.get(side, 0) + 1
        name = f"{side}{counts[side]:02d}"
        cut = db.DBox(a - margin, b - margin, c + margin, d + margin)
        clipped = layout.clip(top.cell_index(), cut)
        part = db.Layout()
        part.dbu = layout.dbu
        target = part.create_cell(f"window_{name}")
        # The clipped cell shares the children that lie whole inside the window with the chip, so
        # it is copied out and left in place.
        target.copy_tree(layout.cell(clipped))
        path = os.path.join(out, f"window_{name}.gds")
        part.write(path)
        windows.append((name, (a, b, c, d), path))
    return windows


def write_kit_reference(gds, path):
    """One placement of each of the kit's pad, corner and pad filler cells that the chip holds,
    300 um apart, in their own cells as the chip has them; returns (top cell name, cell names)."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    kept = []
    for instance in list(top.each_inst()):
        name = instance.cell.name
        if KIT_PAD_CELLS.match(name) and name not in kept:
            kept.append(name)
            instance.trans = db.Trans(instance.trans.rot, instance.trans.is_mirror(),
                                      db.Vector(round(len(kept) * 300 / layout.dbu), 0))
        else:
            instance.delete()
    if not kept:
        raise RuntimeError("the GDS holds none of the kit's pad cells")
    for layer in layout.layer_indexes():
        top.shapes(layer).clear()
    top.name = "kit_pad_cells"
    used = set(top.called_cells()) | {top.cell_index()}
    layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used])
    layout.write(path)
    return top.name, kept


def run_kit_drc(path, topcell, run_dir, extra_args):
    # A report left from an earlier run must not be read as this run's.
    shutil.rmtree(run_dir, ignore_errors=True)
    os.makedirs(run_dir)
    command = [sys.executable, os.path.join(KIT_DRC, "run_drc.py"), f"--path={path}", f"--topcell={topcell}",
               f"--run_dir={run_dir}", "--no_density"] + extra_args
    with open(os.path.join(run_dir, "run.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    return status


def read_markers(run_dir):
    """[(rule, cell, centre x, centre y, key)] of every marker of every .lyrdb in run_dir, one for
    each placement of the cell that holds it, in the window's coordinates, with the key (rule, cell,
    centre in the cell) that finds the same marker in another run; raises on a report or marker
    that it can't read."""
    import klayout.db as db
    import klayout.rdb as rdb

    reports = sorted(name for name in os.listdir(run_dir) if name.endswith(".lyrdb"))
    if not reports:
        raise RuntimeError(f"no report in {run_dir}")
    markers = []
    for report in reports:
        database = rdb.ReportDatabase("")
        database.load(os.path.join(run_dir, report))
        top_name = database.top_cell_name

        def placements(cell_id, depth=0):
            """Every transformation from the cell into the top cell."""
            cell = database.cell_by_id(cell_id)
            if cell.name() == top_name:
                return [db.DCplxTrans()]
            if depth > 20:
                raise RuntimeError(f"{report}: references of {cell.name()} do not reach {top_name}")
            result = []
            for reference in cell.each_reference():
                for above in placements(reference.parent_cell_id, depth + 1):
                    result.append(above * reference.trans)
            if not result:
                raise RuntimeError(f"{report}: cell {cell.name()} has no reference to {top_name}")
            return result

        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            cell_id = item.cell_id()
            box = db.DBox()
            for value in item.each_value():
                if value.is_polygon():
                    box += value.polygon().bbox()
                elif value.is_box():
                    box += value.box()
                elif value.is_edge():
                    box += value.edge().bbox()
                elif value.is_edge_pair():
                    box += value.edge_pair().bbox()
                elif value.is_path():
                    box += value.path().bbox()
                elif not (value.is_float() or value.is_string() or value.is_text()):
                    raise RuntimeError(f"{report}: unread value of a {rule} marker: {value}")
            if box.empty():
                raise RuntimeError(f"{report}: marker of {rule} without a shape")
            cell_name = database.cell_by_id(cell_id).name()
            local = (rule, cell_name, round(box.center().x, 3), round(box.center().y, 3))
            for trans in placements(cell_id):
                centre = trans * box.center()
                markers.append((rule, cell_name, centre.x, centre.y, local))
    return reports, markers


def completed(run_dir):
    """The runner's log must say that every deck it started has finished."""
    text = open(os.path.join(run_dir, "run.log"), errors="replace").read()
    return "Total DRC Run time" in text


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--depth", type=float, default=360.0)
    parser.add_argument("--window", type=float, default=900.0)
    parser.add_argument("--margin", type=float, default=20.0)
    parser.add_argument("--at", help="X,Y in um: run only the window that holds this point, and no whole-die run")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    import klayout.db as db
    layout = db.Layout()
    layout.read(args.gds)
    topcell = layout.top_cell().name
    del layout

    windows = cut_windows(args.gds, args.out, args.depth, args.window, args.margin)
    for rule, reason in WINDOW_SKIPPED_RULES.items():
        print(f"note: {rule} is not counted in a window: it {reason}")
    print(f"pad ring DRC: {len(windows)} windows of the band {args.depth:g} um deep from the die edge, "
          f"{args.margin:g} um margins, {args.jobs} at a time")
    jobs = [(name, box, path, f"window_{name}", os.path.join(args.out, name), []) for name, box, path in windows]
    if args.at:
        x, y = (float(value) for value in args.at.split(","))
        jobs = [job for job in jobs if job[1][0] <= x < job[1][2] and job[1][1] <= y < job[1][3]]
        if not jobs:
            print(f"FAIL  no window holds ({x:g}, {y:g})")
            return 1
    else:
        jobs.append(("whole-die", None, args.gds, topcell, os.path.join(args.out, "whole_die"),
                     [f"--table={table}" for table in WHOLE_DIE_TABLES] + ["--disable_extra_rules"]))
    # The kit's pad cells alone, one of each that the chip holds: what they give on their own is
    # the kit's, and is not counted where it recurs in the chip.
    reference_gds = os.path.join(args.out, "kit_pad_cells.gds")
    reference_top, reference_cells = write_kit_reference(args.gds, reference_gds)
    reference_dir = os.path.join(args.out, "kit_pad_cells")
    jobs.insert(0, ("kit-pad-cells", None, reference_gds, reference_top, reference_dir, []))
    failed = 0
    counted = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_kit_drc, path, cell, run_dir, extra): (name, box, run_dir)
                   for name, box, path, cell, run_dir, extra in jobs}
        results = {}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    kit_keys = None
    order = sorted(results.items(), key=lambda item: (item[0][0] != "kit-pad-cells", item[0][0]))
    for (name, box, run_dir), status in order:
        if not completed(run_dir):
            print(f"FAIL  {name}: the kit's runner did not finish (exit {status}, see {run_dir}/run.log)")
            failed += 1
            continue
        try:
            reports, markers = read_markers(run_dir)
        except RuntimeError as error:
            print(f"FAIL  {name}: {error}")
            failed += 1
            continue
        if name == "kit-pad-cells":
            kit_keys = {marker[4] for marker in markers}
            rules = {}
            for marker in markers:
                rules[marker[0]] = rules.get(marker[0], 0) + 1
            listed = ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())) or "none"
            print(f"note: the kit's {len(reference_cells)} pad, corner and pad filler cells of the chip, one of each on "
                  f"their own, give {len(markers)} markers ({listed}); these are not counted where they recur")
            continue
        if kit_keys is None:
            print(f"FAIL  {name}: no reference run of the kit's pad cells to judge it by")
            failed += 1
            continue
        own = [m for m in markers if m[4] in kit_keys]
        markers = [m for m in markers if m[4] not in kit_keys]
        if box is None:
            inside = markers
            margin_note = ""
        else:
            skipped = [m for m in markers if m[0] in WINDOW_SKIPPED_RULES]
            markers = [m for m in markers if m[0] not in WINDOW_SKIPPED_RULES]
            inside = [m for m in markers if box[0] <= m[2] < box[2] and box[1] <= m[3] < box[3]]
            margin_note = f", {len(markers) - len(inside)} in the margins"
            if skipped:
                margin_note += f", {len(skipped)} of {'/'.join(sorted(set(m[0] for m in skipped)))} left to the whole die"
        if own:
            margin_note += f", {len(own)} of the kit's pad cells"
        rules = {}
        for rule, cell, x, y, _ in inside:
            rules.setdefault(rule, []).append((x, y, cell))
        place = "whole die" if box is None else "({:.0f}, {:.0f}) to ({:.0f}, {:.0f}) um".format(*box)
        if inside:
            failed += 1
            listed = "; ".join(f"{rule} {len(points)} at ({points[0][0]:.2f}, {points[0][1]:.2f}) in {points[0][2]}"
                               for rule, points in sorted(rules.items()))
            print(f"FAIL  {name} {place}: {len(inside)} markers{margin_note}: {listed}")
        else:
            print(f"pass  {name} {place}: no marker{margin_note} ({len(reports)} reports)")
        for rule, points in rules.items():
            counted[rule] = counted.get(rule, 0) + len(points)
    if counted:
        print("markers by rule: " + ", ".join(f"{rule} {count}" for rule, count in sorted(counted.items())))
    if failed:
        print(f"pad ring DRC: FAILED in {failed} of {len(jobs)} runs")
        return 1
    if args.at:
        print(f"pad ring DRC: partial, {len(jobs)} of {len(windows)} windows and no whole-die run")
        return 1
    print("pad ring DRC: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
