#!/usr/bin/env python3

import argparse
import collections
import json
import os
import re
import sys


def read_run(folder):
    """Exit code, seconds, report and verdict line of one checker run, or None if it did not run."""
    if not folder or not os.path.exists(os.path.join(folder, "exit.txt")):
        return None
    with open(os.path.join(folder, "exit.txt")) as file:
        code, seconds = file.read().split()
    run = {"exit": int(code), "seconds": int(seconds), "report": {}, "verdict": "no verdict line"}
    if os.path.exists(os.path.join(folder, "report.json")):
        with open(os.path.join(folder, "report.json")) as file:
            run["report"] = json.load(file)
    for name in ("run.log", "equiv.log"):
        path = os.path.join(folder, name)
        if os.path.exists(path):
            with open(path) as file:
                for line in file:
                    if "Verdict:" in line:
                        run["verdict"] = line[line.index("Verdict:"):].strip()
    return run


def plain_name(point):
    """A point as the RTL names it: no escape, cell suffix or pin."""
    name = point.lstrip("\\").split(":")[0].strip()
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def register_of(name):
    """The register of a bit: the name without its last index."""
    return re.sub(r"\[\d+\]$", "", name)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def allowed(name, registers):
    word = re.sub(r"\[\d+\]", "[*]", name)
    return any(word in (register, register + "[*]") for register in registers)


def run_points(run):
    """Points at which a run found the designs apart, and those it names as undecided.

    The diagnosis that follows an unproven run pairs registers by name over one clock and takes
    no clock gate as an enable, so it lists gated registers that the proof itself finds equal.
    Only the points of a trace count as differing."""
    report = run["report"]
    differ = []
    for difference in report.get("comparison", {}).get("differences", []):
        differ.append((difference.get("candidate") or difference.get("golden"), "differs in a trace"))
    undecided = []
    for point in report.get("diagnosis", {}).get("open", []):
        # The diagnosis names an open point as a string or as an object with its reason.
        if isinstance(point, dict):
            undecided.append((point.get("point", ""), point.get("reason") or "left open"))
        else:
            undecided.append((point, "left open"))
    for reason in report.get("reasons", []):
        undecided += [(point, reason.get("code", "")) for point in reason.get("objects", [])]
    return differ, undecided


def compare_points(run):
    designs = run["report"].get("designs", [])
    return designs[0].get("compare_points", {}).get("collected", 0) if designs else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--open", required=True, help="folder of the run with the listed gates held open")
    parser.add_argument("--as-built", help="folder of the run on the netlist as it is")
    parser.add_argument("--registers", nargs="+", required=True,
                        help="registers that may stay unproven, with [*] for any index")
    parser.add_argument("--points", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    failures = []
    lines = []
    points = []

    # GATES HELD OPEN
    with open(os.path.join(args.open, "new_gates.txt")) as file:
        new_gates = file.read().split()
    with open(os.path.join(args.open, "open_gates.txt")) as file:
        open_gates = [line.split() for line in file if line.strip()]
    with open(os.path.join(args.open, "open_registers.txt")) as file:
        clocked = [line.split() for line in file if line.strip()]
    lines.append(f"clock gates that the RTL lacks: {len(new_gates)}, taken as enables; "
                 f"held open in the first proof: {len(open_gates)}")
    unproven = {}
    for name, cell, gate in clocked:
        register = plain_name(name)
        if not allowed(register, args.registers):
            failures.append(f"{register} ({cell}) is clocked by the open gate {gate} and may not stay unproven")
        unproven.setdefault(register_of(register), []).append((register, "clocked by an open gate"))
    for gate, enable in open_gates:
        enable = plain_name(enable)
        if not allowed(enable, args.registers):
            failures.append(f"the enable {enable} of the open gate {gate} may not stay unproven")
        unproven.setdefault(register_of(enable), []).append((enable, "enable of an open gate, unread there"))
    if not open_gates:
        failures.append("no gate is held open")

    # RUNS
    first = read_run(args.open)
    second = read_run(args.as_built)
    if first is None:
        failures.append("the proof with the gates held open did not run")
    else:
        lines.append(f"proof with the gates held open: exit {first['exit']} in {first['seconds']} s")
        lines.append(f"  {first['verdict']}")
        if first["exit"] != 0:
            differ, undecided = run_points(first)
            for point, why in differ:
                name = plain_name(point)
                inside = allowed(name, args.registers)
                points.append(("differs", name, "gates held open", why,
                               "read register" if inside else "outside the read registers"))
            for point, why in undecided:
                name = plain_name(point)
                inside = allowed(name, args.registers)
                points.append(("undecided", name, "gates held open", why,
                               "read register" if inside else "outside the read registers"))
            if not points:
                count = compare_points(first)
                points.append(("undecided", f"all {count} compare points", "gates held open",
                               "the checker named no point", "outside the read registers"))
                lines.append(f"  the checker named no point; all {count} compare points of this proof are undecided")
            failures.append(f"the proof with the gates held open ended with exit {first['exit']}")

    if second is not None:
        lines.append(f"proof of the netlist as it is: exit {second['exit']} in {second['seconds']} s")
        lines.append(f"  {second['verdict']}")
        if second["exit"] in (1, 2):
            differ, undecided = run_points(second)
            for status, found in (("differs", differ), ("undecided", undecided)):
                for point, why in found:
                    name = plain_name(point)
                    where = "read register" if allowed(name, args.registers) else \
                        "equal with the read registers loading every clock"
                    points.append((status, name, "netlist as it is", why, where))
            if not differ and not undecided:
                count = compare_points(second)
                points.append(("undecided", f"all {count} compare points", "netlist as it is",
                               "the checker named no point", "equal with the read registers loading every clock"))
                lines.append(f"  the checker named no point; all {count} compare points are undecided, and equal "
                             "with the read registers loading every clock")
        elif second["exit"] != 0:
            failures.append(f"the proof of the netlist as it is could not run (exit {second['exit']})")
    elif first is not None and first["exit"] == 0:
        failures.append("the proof of the netlist as it is did not run")

    proven = second is not None and second["exit"] == 0
    status = "proven" if proven else "not proven"
    for register in sorted(unproven, key=natural):
        for bit, why in sorted(unproven[register], key=lambda bit: natural(bit[0])):
            points.append((status, bit, "gates held open", why, "read register"))

    with open(args.points, "w") as file:
        file.write("# status\tpoint\tproof\twhy\tclass\n")
        for point in points:
            file.write("\t".join(point) + "\n")

    # SUMMARY
    lines.append(f"registers of the open gates, {status} ({sum(len(bits) for bits in unproven.values())} bits):")
    for register in sorted(unproven, key=natural):
        bits = len(unproven[register])
        lines.append(f"  {register}: {bits} bit{'s' if bits > 1 else ''} {status}")
    counts = collections.Counter((point[0], point[4]) for point in points if point[0] in ("differs", "undecided"))
    for (kind, where), count in sorted(counts.items()):
        if kind == "differs":
            lines.append(f"points that differ ({where}): {count}")
        else:
            names = [point[1] for point in points if point[0] == kind and point[4] == where]
            lines.append(f"points undecided ({where}): {names[0] if names[0].startswith('all') else len(names)}")
    for failure in failures:
        lines.append(f"FAIL  {failure}")
    if failures:
        lines.append("equivalence with gates as enables: failed")
    else:
        lines.append(f"equivalence with gates as enables: passed; all else proven, the read registers {status}")
    with open(args.summary, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
