#!/usr/bin/env python3

import argparse
import re
import sys

CHAIN_COUNT = 4
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "p2c"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*([^(){}]*?)\s*\)")


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    driver = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        master, name, body = match.groups()
        pins = {pin: net for pin, net in CONNECTION.findall(body) if net}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
    return cells, driver


def trace(chain, cells, driver):
    """Walk from scan_out back to scan_in; return (flops, inversions) or raise ValueError."""
    pad_in = f"u_pad_scan_in_{chain}"
    pad_out = f"u_pad_scan_out_{chain}"
    if pad_out not in cells or "c2p" not in cells[pad_out][1]:
        raise ValueError(f"no pad {pad_out} with a c2p connection")
    net = cells[pad_out][1]["c2p"]
    flops = 0
    inversions = 0
    seen = set()
    while True:
        if net not in driver:
            raise ValueError(f"cut after {flops} flops from the end: nothing drives {net}")
        name, pin = driver[net]
        if name in seen:
            raise ValueError(f"loop through {name}")
        seen.add(name)
        master, pins = cells[name]
        if name == pad_in:
            return flops, inversions
        if "SCD" in pins:
            flops += 1
            net = pins["SCD"]
        elif re.match(r"sg13g2_(buf|dlygate)", master):
            net = pins.get("A")
        elif master.startswith("sg13g2_inv"):
            inversions += 1
            net = pins.get("A")
        elif master.startswith("sg13g2_dll"):
            net = pins.get("D")
        else:
            raise ValueError(f"cut after {flops} flops from the end: {net} comes from {master} {name}.{pin}")
        if net is None:
            raise ValueError(f"{name} has its data input open")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("plusargs", help="file for the bench's +chainN_length and +chainN_invert")
    args = parser.parse_args()

    try:
        cells, driver = read_netlist(args.netlist)
    except OSError as error:
        print(f"FAIL  cannot read the netlist: {error}")
        return 1
    scan_flops = sum(1 for name, (master, pins) in cells.items() if "SCD" in pins and not name.startswith("spare_"))

    # Spare flops stay out of the chains, with scan data and enable tied low.
    spares = [name for name, (master, pins) in cells.items() if "SCD" in pins and name.startswith("spare_")]
    spare_failed = False
    for name in spares:
        for pin in ("SCD", "SCE"):
            source = driver.get(cells[name][1].get(pin))
            if source is None or source[1] != "L_LO":
                print(f"FAIL  spare flop {name}: {pin} is not tied low")
                spare_failed = True
    if spares and not spare_failed:
        print(f"spare flops: {len(spares)}, out of the chains with SCD and SCE tied low")
    lines = []
    total = 0
    failed = False
    for chain in range(CHAIN_COUNT):
        try:
            flops, inversions = trace(chain, cells, driver)
        except ValueError as error:
            print(f"FAIL  chain {chain}: {error}")
            failed = True
            continue
        total += flops
        print(f"chain {chain}: {flops} flops, {inversions} inversions")
        lines.append(f"+chain{chain}_length={flops}")
        lines.append(f"+chain{chain}_invert={inversions % 2}")
    if not failed and total != scan_flops:
        print(f"FAIL  the chains hold {total} of {scan_flops} scan flops")
        failed = True
    if failed or spare_failed:
        return 1
    with open(args.plusargs, "w") as output:
        output.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
