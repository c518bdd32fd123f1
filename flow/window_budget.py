"""Budget of the video output window from the window reports of one or more layouts."""
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
PATH_LINE = re.compile(r"^\s*(?:[-0-9.]+\s+)?(?:[-0-9.]+\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
PATH_LINE_PORT = re.compile(r"^\s*(?:[-0-9.]+\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([\^v])\s+(\S+)\s+\((in|out)\)")


def parse(path):
    text = open(path).read()
    paths = text.split("Startpoint: ")[1:]
    result = {}
    for block, side in zip(paths[:2], ["setup", "hold"]):
        if "Path Type: " + ("max" if side == "setup" else "min") not in block:
            sys.exit("%s: unexpected path order" % path)
        edge_time = float(re.search(r"([-0-9.]+)\s+clock clk_host \((rise|fall) edge\)", block).group(1))
        pins = []
        for line in block.split("data arrival time")[0].splitlines():
            match = PATH_LINE.match(line) or PATH_LINE_PORT.match(line)
            if match:
                slew, delay, time, _, pin, cell = match.groups()
                pins.append((pin, float(slew), float(delay), float(time), cell))
        latency = float(re.search(r"([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)", block).group(1))
        uncertainty = float(re.search(r"([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty", block).group(1))
        slack = float(re.search(r"([-0-9.]+)\s+slack", block).group(1))
        endpoint = re.search(r"Endpoint: (\S+)", block).group(1)
        edge = re.search(r"clock clk_host \((rise|fall) edge\)", block).group(1)
        result[side] = dict(edge_time=edge_time, pins=pins, latency=latency, uncertainty=uncertainty,
                            slack=slack, endpoint=endpoint, edge=edge)
    chain = {}
    for line in text.split("vid_clk select path")[1].splitlines()[1:]:
        fields = line.split()
        if len(fields) != 5:
            break
        chain[fields[0]] = [float(value) for value in fields[1:]]
    if not chain:
        sys.exit("%s: no vid_clk select path" % path)
    return result, chain


def budget(side, data, chain):
    pins = data["pins"]
    start = data["edge_time"]
    # Host rise times the hold case and host fall the setup case; the clock takes the other bound.
    index = (0 if side == "hold" else 2) + (1 if side == "hold" else 0)
    shared = [entry for entry in pins if entry[0] in chain]
    common_pin = shared[-1][0]
    data_common = shared[-1][3] - start
    clock_common = chain[common_pin][index] - (0 if side == "hold" else 10.0)
    select = list(chain)[-1]
    clock_select = chain[select][index] - (0 if side == "hold" else 10.0)
    pad = [entry for entry in pins if entry[4].startswith("sg13g2_IOPadOut") and entry[0].endswith("/pad")][0]
    c2p = [entry for entry in pins if entry[0].endswith("/c2p")][0]
    data_total = pins[-1][3] - start
    clock_total = data["latency"]
    late, early = (data_total, clock_total) if side == "setup" else (clock_total, data_total)
    derate = late - late / 1.05 + early / 0.95 - early
    return dict(common_pin=re.sub(r"^ddr_clock_|[0-9]+/X$", "", common_pin), data_common=data_common, clock_common=clock_common,
                data_separate=data_total - data_common - pad[2], data_pad=pad[2], c2p_slew=c2p[1],
                clock_separate=clock_select - clock_common, clock_rest=clock_total - clock_select,
                data_total=data_total, clock_total=clock_total, derate=derate,
                uncertainty=abs(data["uncertainty"]), slack=data["slack"], endpoint=data["endpoint"])


def parse_edges(path, corner):
    text = open(path).read()
    edges = {}
    for edge in ["rise", "fall"]:
        match = re.search(r"^window edge paths %s at (\S+)$(.*?)^window edge %s %s setup ([-0-9.]+) hold ([-0-9.]+) "
                          r"sum ([-0-9.]+) ns at (\S+)$" % (edge, corner, edge), text, re.M | re.S)
        if not match:
            sys.exit("%s: no complete %s edge section for %s" % (path, edge, corner))
        pin, paths, setup, hold, total, summary_pin = match.groups()
        blocks = paths.split("Startpoint: ")[1:]
        if len(blocks) != 2 or summary_pin != pin:
            sys.exit("%s: %s edge section does not hold one setup and one hold path to %s" % (path, edge, pin))
        clock = {}
        for block, side, kind in zip(blocks, ["setup", "hold"], ["max", "min"]):
            launch = re.search(r"clock clk_host \((rise|fall) edge\)", block)
            latency = re.search(r"([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)", block)
            slack = re.search(r"([-0-9.]+)\s+slack", block)
            if ("Path Type: " + kind not in block or "Endpoint: " + pin + " " not in block or not launch
                    or launch.group(1) != edge or not latency or not slack):
                sys.exit("%s: %s edge %s path is incomplete" % (path, edge, side))
            clock[side] = float(latency.group(1))
            if abs(float(slack.group(1)) - float(setup if side == "setup" else hold)) > 0.0005:
                sys.exit("%s: %s edge %s slack differs from its summary line" % (path, edge, side))
        # vid_clk is early in setup and late in hold, so its derates take from both slacks.
        derate = clock["setup"] / 0.95 - clock["setup"] + clock["hold"] - clock["hold"] / 1.05
        edges[edge] = dict(pin=pin, setup=float(setup), hold=float(hold), floor=float(total), derate=derate)
    return edges


def floor_tables(layouts):
    widths = [12, 9, 12, 9, 9, 9, 15]
    titles = ["run", "host edge", "data pin", "setup", "hold", "floor", "vid_clk derate"]
    rule = "  ".join("=" * width for width in widths)
    tables = {}
    for corner in CORNERS:
        for layout in layouts:
            label, folder = layout.split("=")
            tables[corner, label] = parse_edges("%s/window_%s.log" % (folder, corner), corner)

    for corner in CORNERS:
        print("%s, floor per host edge (ns)" % corner)
        print()
        print(rule)
        print("  ".join("%-*s" % (width, title) for width, title in zip(widths, titles)).rstrip())
        print(rule)
        for layout in layouts:
            label = layout.split("=")[0]
            edges = tables[corner, label]
            for edge in ["rise", "fall"]:
                entry = edges[edge]
                values = [label, edge, entry["pin"]] + ["%.3f" % entry[key] for key in ["setup", "hold", "floor", "derate"]]
                print("  ".join("%-*s" % (width, value) for width, value in zip(widths, values)).rstrip())
        print(rule)
        print()


def main():
    layouts = sys.argv[1:]
    if layouts[:1] == ["--edges"]:
        if len(layouts) < 2:
            sys.exit("usage: window_budget.py --edges LABEL=FLOW_DIR ...")
        floor_tables(layouts[1:])
        return
    if not layouts:
        sys.exit("usage: window_budget.py LABEL=FLOW_DIR ...")
    rows = [("data pin", "endpoint"), ("host clock edge", None), ("shared path to", "common_pin"),
            ("shared path, data side (ns)", "data_common"), ("shared path, clock side (ns)", "clock_common"),
            ("data after it, to c2p (ns)", "data_separate"), ("input slew at data pad c2p (ns)", "c2p_slew"),
            ("data pad (ns)", "data_pad"), ("clock after it, to its select (ns)", "clock_separate"),
            ("clock select to pin: mux, driver, pad (ns)", "clock_rest"), ("data at pin (ns)", "data_total"),
            ("vid_clk at pin (ns)", "clock_total"), ("derate, 5% both ways (ns)", "derate"),
            ("uncertainty (ns)", "uncertainty"), ("slack (ns)", "slack")]
    for corner in CORNERS:
        for side in ["setup", "hold"]:
            columns = []
            for layout in layouts:
                label, folder = layout.split("=")
                result, chain = parse("%s/window_%s.log" % (folder, corner))
                entry = budget(side, result[side], chain)
                entry["edge"] = result[side]["edge"]
                columns.append((label, entry))
            print("%s, %s" % (corner, side))
            print()
            width = 44
            header = "=" * width + "  " + "  ".join("=" * 12 for _ in columns)
            print(header)
            print("%-*s  %s" % (width, "term", "  ".join("%-12s" % label for label, _ in columns)))
            print(header)
            for title, key in rows:
                values = []
                for _, entry in columns:
                    value = entry["edge"] if key is None else entry[key]
                    values.append("%-12s" % (("%.3f" % value) if isinstance(value, float) else value))
                print("%-*s  %s" % (width, title, "  ".join(values)))
            print(header)
            print()


main()
