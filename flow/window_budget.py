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


def main():
    layouts = sys.argv[1:]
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
