import argparse
import csv
import re
import sys

LANE = r"g_lane\[\d+\]\.u_lane"

# UNITS OF THE CORE
# Each pattern names an instance directly under u_core, and a group takes that instance with
# everything inside it. The top levels themselves are "." (the chip) and "u_core".
GROUPS = [
    ("receiver", [r"u_csi_rx", r"u_input_fifo"]),
    ("line buffers", [r"u_line_store"]),
    ("window", [r"u_patch_window"]),
    ("lanes", [LANE]),
    ("column sums", [r"u_colsum_store"]),
    ("accumulators and normalization", [r"u_lane_channel", r"u_nlm_normalize"]),
    ("tables", [r"u_vst", r"u_ivst", r"u_weight_table"]),
    ("output", [r"u_output_queue", r"u_output_fifo", r"u_video_out"]),
    ("SPI and registers", [r"u_spi_slave", r"u_reg_file"]),
    ("frame control", [r"u_frame_control"]),
    ("clocks, resets and synchronizers",
     [r"u_clock_mux_\w+", r"u_reset_\w+", r"u_sync_\w+", r"g_event\[\d+\]\.u_sync_event"]),
    ("core and chip top levels", [r"\.", r"u_core"]),
]
MACROS_ROW = "macros and pads"
COLUMNS = ["instance", "module", "cells", "flops", "macros"]


def fail(message):
    sys.exit("unit_size: " + message)


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    rows = list(csv.reader(text.splitlines(), delimiter="\t"))
    if not rows or rows[0] != COLUMNS:
        fail("%s: header is not %s" % (path, " ".join(COLUMNS)))
    instances = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            fail("%s:%d: %d fields, not %d" % (path, number, len(row), len(COLUMNS)))
        instance, module = row[0], row[1]
        try:
            cells, flops, macros = (int(value) for value in row[2:])
        except ValueError:
            fail("%s:%d: counts are not whole numbers" % (path, number))
        if instance in instances:
            fail("%s:%d: %s listed twice" % (path, number, instance))
        if min(cells, flops, macros) < 0 or flops + macros > cells:
            fail("%s:%d: flops and macros do not fit in the cells of %s" % (path, number, instance))
        instances[instance] = dict(module=module, cells=cells, flops=flops, macros=macros)
    if not instances:
        fail("%s: no instances" % path)
    return instances


# The unit of an instance is the pattern that its first level under u_core matches.
def unit_of(instance):
    if instance in (".", "u_core"):
        return instance
    parts = instance.split("/")
    if parts[0] != "u_core" or len(parts) < 2:
        fail("%s lies outside the core" % instance)
    return parts[1]


def module_name(module):
    return re.sub(r"(__[0-9a-f]+|\$v?\d+)$", "", module)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--made-by", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    instances = read_report(options.report)

    # GROUPING
    totals = {name: dict(cells=0, flops=0, modules=set()) for name, _ in GROUPS}
    matched = {pattern: set() for _, patterns in GROUPS for pattern in patterns}
    macros = 0
    for instance, counts in instances.items():
        unit = unit_of(instance)
        groups = [(name, pattern) for name, patterns in GROUPS for pattern in patterns
                  if re.fullmatch(pattern, unit)]
        if len(groups) != 1:
            fail("%s falls in %d groups" % (instance, len(groups)))
        name, pattern = groups[0]
        matched[pattern].add(unit)
        totals[name]["cells"] += counts["cells"] - counts["macros"]
        totals[name]["flops"] += counts["flops"]
        if instance not in (".", "u_core"):
            totals[name]["modules"].add(module_name(counts["module"]))
        macros += counts["macros"]

    # COMPLETENESS
    for pattern, units in matched.items():
        if not units:
            fail("no instance for %s in %s" % (pattern, options.report))
    lanes = len(matched[LANE])
    if lanes != options.lanes:
        fail("%d lanes in %s, not %d" % (lanes, options.report, options.lanes))
    if macros == 0:
        fail("no macros or pads in %s" % options.report)

    # TABLE
    rows = []
    for name, _ in GROUPS:
        total = totals[name]
        modules = " ".join(sorted(total["modules"])) or "glue and buffers"
        rows.append([name, modules, total["cells"], total["flops"]])
    rows.append([MACROS_ROW, "SRAMs, D-PHY and pad cells", macros, 0])
    rows.append(["total", "", sum(row[2] for row in rows), sum(row[3] for row in rows)])
    if rows[-1][2] != sum(counts["cells"] for counts in instances.values()):
        fail("groups do not add up to the report's cells")

    with open(options.output, "w", newline="") as file:
        file.write("# %s, from %s\n" % (options.made_by, options.report))
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["group", "modules", "cells", "flops"])
        writer.writerows(rows)


if __name__ == "__main__":
    main()
