import argparse
import csv
import json
import math
import os
import re
import sys
import textwrap
import time
from collections import Counter, defaultdict, deque

CLASS_FIGURES = [
    "power_mw",
    "internal_power_mw",
    "switching_power_mw",
    "leakage_power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "macro_power_mw",
    "pad_power_mw",
]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

TOP_GROUP = "core and chip top levels"
MACRO_GROUP = "macros and pads"
SPARE_GROUP = "spare cells"
PHYSICAL_GROUP = "physical cells"
NO_DOMAIN = "none (pads, ties and physical)"

PAD_CELL = re.compile(r"sg13g2_IOPad\w+|berkane_bondpad_\w+")
MACRO_CELL = re.compile(r"RM_IHPSG13_\w+|dphy_rx")
PHYSICAL_CELL = re.compile(r"sg13g2_(fill|decap|antenna|Filler|Corner|tap)\w*")
TIE_CELL = re.compile(r"sg13g2_tie(lo|hi)")
CLOCK_TREE_NAME = re.compile(r"clkbuf_|clkload")

# Each root is an output pin that starts a clock, with the domain it names.
ROOTS = [
    ("u_pad_clk_core", "p2c", "clk_core"),
    ("u_pad_clk_host", "p2c", "clk_host"),
    ("u_pad_spi_sck", "p2c", "clk_spi"),
    ("u_dphy", "BYTE_CLK", "clk_byte"),
]
TEST_MODE_PIN = ("u_pad_test_mode", "p2c")
CLOCK_MUX_MODULE = "clock_mux"

QUIET_LIMIT = 0.25
GATED_LIMIT = 0.9
TOLERANCE_W = 1e-6
STARTED = time.time()


def fail(message):
    sys.exit("power_breakdown: " + message)


def progress(message):
    print("power_breakdown: %6.1f s  %s" % (time.time() - STARTED, message), file=sys.stderr)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))


def counted(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


def listing(names, limit=20):
    names = sorted(names)
    text = ", ".join(names[:limit])
    if len(names) > limit:
        text += " and %d more" % (len(names) - limit)
    return text


# SIGN-OFF FIGURES

def read_figures(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail("%s is not JSON (%s)" % (path, error))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail("%s has no figures" % path)
    missing = [name for name in CLASS_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail("%s lacks %s" % (path, ", ".join(missing)))
    return report.get("version", "?"), {name: float(figures[name]) for name in CLASS_FIGURES}


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != INSTANCE_COLUMNS:
        fail("%s: header is not %s" % (path, " ".join(INSTANCE_COLUMNS)))
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(INSTANCE_COLUMNS):
            fail("%s:%d: %d fields, not %d" % (path, number, len(fields), len(INSTANCE_COLUMNS)))
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail("%s:%d: power is not a number" % (path, number))
        if not all(math.isfinite(value) for value in values):
            fail("%s:%d: power is not finite" % (path, number))
        if fields[0] in instances:
            fail("%s:%d: %s listed twice" % (path, number, fields[0]))
        instances[fields[0]] = (fields[1], *values)
    if not instances:
        fail("%s: no instances" % path)
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            fail("%s:%d: cannot read %s" % (path, number, line[:80]))
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail("%s:%d: activity is not a number" % (path, number))
    if not activity:
        fail("%s: no activity" % path)
    return activity


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.state_pins = set()


def read_liberty(paths):
    token = re.compile(
        r'(\w+)\s*\(([^)]*)\)\s*([{;])|(\})|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;')
    cells = {}
    for path in paths:
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        found = 0
        for match in token.finditer(text):
            group, argument, opener, closer, attribute, value = match.groups()
            if closer:
                if stack:
                    kind, name = stack.pop()
                    if kind == "cell":
                        cell = None
                continue
            if group:
                if opener == ";":
                    continue
                name = argument.strip().strip('"')
                stack.append((group, name))
                if group == "cell":
                    cell = cells[name] = Cell(name)
                    found += 1
                elif cell is not None and group in ("ff", "latch"):
                    cell.sequential = True
                continue
            if cell is None:
                continue
            value = value.strip().strip('"')
            pins = [name for kind, name in stack if kind in ("pin", "bus")]
            if attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
            if not pins:
                if attribute in ("clocked_on", "enable") and stack and stack[-1][0] in ("ff", "latch"):
                    cell.state_pins.update(re.findall(r"\w+", value))
                continue
            pin = pins[0]
            if attribute == "direction" and pin not in cell.directions:
                cell.directions[pin] = value
            elif attribute == "function" and len(pins) == 1:
                cell.functions[pin] = value
            elif attribute == "clock" and value == "true":
                cell.clock_pins.add(pin)
        if not found:
            fail("%s holds no cells" % path)
    for cell in cells.values():
        if cell.sequential:
            cell.clock_pins |= cell.state_pins & set(cell.directions)
    return cells


def direction_of(cell, pin):
    return cell.directions.get(pin) or cell.directions.get(pin.split("[")[0])


# Buffers, inverters and delay cells pass a clock straight through.
def through_pin(cell):
    inputs = [pin for pin, way in cell.directions.items() if way == "input"]
    outputs = [pin for pin, way in cell.directions.items() if way == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = re.sub(r"[\s()]", "", cell.functions.get(outputs[0], ""))
    if function in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
        return inputs[0]
    return None


def inverts(cell):
    return any(re.sub(r"[\s()]", "", function).startswith("!") or function.endswith("'")
               for function in cell.functions.values())


# NETLIST

def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path, cells):
    text = read_text(path)
    skip = {"module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1", "assign"}
    head = re.compile(r"(\\\S+|\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.([\w\[\]]+)\s*\(([^()]*)\)")
    instances = {}
    drivers = {}
    sinks = defaultdict(list)
    unknown = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in skip or first.startswith("`") or first.startswith("//"):
            continue
        match = head.match(statement)
        if not match:
            fail("%s: cannot read the statement %s" % (path, statement[:80]))
        kind, name = match.group(1), unescape(match.group(2))
        cell = cells.get(kind)
        if cell is None:
            unknown.add(kind)
            continue
        pins = {}
        for pin, expression in connection.findall(match.group(3)):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                nets = [unescape(part) for part in expression.strip("{}").split(",")]
                for index, net in enumerate(nets):
                    pins["%s[%d]" % (pin, len(nets) - 1 - index)] = net
            else:
                pins[pin] = unescape(expression)
        instances[name] = (kind, pins)
        for pin, net in pins.items():
            way = direction_of(cell, pin)
            if way is None:
                fail("%s: %s has no pin %s in the libraries" % (path, kind, pin))
            if way == "output":
                if net in drivers:
                    fail("%s: net %s has two drivers, %s and %s" % (path, net, drivers[net][0], name))
                drivers[net] = (name, pin)
            elif way == "input":
                sinks[net].append((name, pin))
    if unknown:
        fail("%s: no Liberty cell for %s" % (path, listing(unknown)))
    if not instances:
        fail("%s: no instances" % path)
    return instances, drivers, sinks


# RTL HIERARCHY

def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


def read_rtl(paths):
    bodies = {}
    for path in paths:
        text = strip_comments(read_text(path))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            if match.group(1) in bodies:
                fail("module %s is defined twice" % match.group(1))
            bodies[match.group(1)] = match.group(2)
    if not bodies:
        fail("no modules in %s" % " ".join(paths))

    # A child is found by its module name, optional parameters and instance name; the
    # generate blocks around it become part of its flat name.
    children = {}
    labels = {}
    names = "|".join(sorted(bodies, key=len, reverse=True))
    head = re.compile(r"\b(%s)\s*(#\s*\()?" % names)
    block = re.compile(r"\bbegin\b(\s*:\s*(\w+))?|\bend\b")
    for module, body in bodies.items():
        marks = []
        for match in block.finditer(body):
            marks.append((match.start(), "begin" if match.group(0).startswith("begin") else "end",
                          match.group(2)))
        labels[module] = {label for _, kind, label in marks if label}
        children[module] = []
        for match in head.finditer(body):
            position = match.end()
            if match.group(2):
                end = closing(body, match.end() - 1)
                if end < 0:
                    fail("module %s: unbalanced parameters of %s" % (module, match.group(1)))
                position = end + 1
            name = re.match(r"\s*(\w+)\s*\(", body[position:])
            if not name:
                continue
            stack = []
            for offset, kind, label in marks:
                if offset >= match.start():
                    break
                if kind == "begin":
                    stack.append(label)
                elif stack:
                    stack.pop()
            prefix = "".join(re.escape(label) + r"(\[\d+\])?\." for label in stack if label)
            children[module].append((re.compile(prefix + re.escape(name.group(1)) + r"\."),
                                     match.group(1)))
    return bodies, children, labels


class Hierarchy:
    def __init__(self, top, children, labels):
        self.top = top
        self.children = children
        self.labels = labels

    # Returns the module instances along a flat name and the rest of it.
    def walk(self, name):
        chain = [self.top]
        rest = name
        while True:
            for pattern, module in self.children.get(chain[-1], []):
                match = pattern.match(rest)
                if match:
                    chain.append(module)
                    rest = rest[match.end():]
                    break
            else:
                return chain, rest

    def leaf_is_known(self, module, rest):
        scopes = re.split(r"\.(?![^\[]*\])", rest)[:-1]
        return all(re.sub(r"\[\d+\]$", "", scope) in self.labels.get(module, ()) for scope in scopes)


# UNIT GROUPS

def read_groups(path, bodies):
    rows = [row for row in csv.reader(line for line in read_text(path).splitlines()
                                      if not line.startswith("#"))]
    if not rows or rows[0][:2] != ["group", "modules"]:
        fail("%s: header is not group,modules,..." % path)
    groups = []
    members = {}
    for row in rows[1:]:
        if len(row) < 2:
            fail("%s: short row %s" % (path, ",".join(row)))
        name = row[0]
        if name == "total":
            continue
        groups.append(name)
        if name in (TOP_GROUP, MACRO_GROUP):
            continue
        modules = row[1].split()
        unknown = [module for module in modules if module not in bodies]
        if unknown:
            fail("%s: group %s names modules not in the RTL: %s" % (path, name, " ".join(unknown)))
        members[name] = set(modules)
    for name in (TOP_GROUP, MACRO_GROUP):
        if name not in groups:
            fail("%s has no group %s" % (path, name))
    return groups + [SPARE_GROUP, PHYSICAL_GROUP], members


def descendants(children, module, seen=None):
    seen = set() if seen is None else seen
    for _, child in children.get(module, []):
        if child not in seen:
            seen.add(child)
            descendants(children, child, seen)
    return seen


# The clock gate wrapper may stand inside any unit, as the unit's own.
WRAPPERS = {"clock_gate"}


# A module shared by several groups belongs, directly under the core, to the group in
# which no other member instantiates it.
def group_of_chain(chain, members, children, cache):
    if len(chain) < 3:
        return TOP_GROUP, None
    head = chain[2]
    if head not in cache:
        found = []
        for group, modules in members.items():
            if head not in modules:
                continue
            if any(head in descendants(children, other) for other in modules if other != head):
                continue
            found.append(group)
        cache[head] = found
    found = cache[head]
    if len(found) != 1:
        return None, "module %s under the core fits %d groups" % (head, len(found))
    group = found[0]
    for module in chain[3:]:
        if module not in members[group] and module not in WRAPPERS:
            return None, "module %s is not listed in group %s" % (module, group)
    return group, None


# ANALYSIS

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    parser.add_argument("--rtl", required=True, help="RTL files, separated by spaces")
    parser.add_argument("--top", default="berkane_chip")
    parser.add_argument("--units", required=True, help="unit groups (group,modules,cells,flops)")
    parser.add_argument("--dphy-mw", type=float, required=True)
    parser.add_argument("--run", required=True, help="run name given in the report")
    parser.add_argument("--folder-name", help="the sign-off folder as the report names it")
    parser.add_argument("--liberty", nargs="+", help="Liberty files giving pin directions")
    parser.add_argument("--instances", help="instance power table, instead of the sign-off one")
    parser.add_argument("--report", help="sign-off report.json, instead of the sign-off one")
    parser.add_argument("--output-prefix", required=True)
    parser.add_argument("--clock-tree-csv", help="also list every clock tree cell here")
    options = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    here = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    liberty = options.liberty or [
        os.path.join(flow_home, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
        os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"),
        os.path.join(flow_home, "platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"),
        os.path.join(here, "views/dphy_rx/dphy_rx_typ_1p20V_25C.lib"),
        os.path.join(here, "views/bondpad/berkane_bondpad_70_typ_1p20V_25C.lib"),
    ]
    signoff = options.signoff
    report_path = options.report or os.path.join(signoff, "report.json")
    instances_path = options.instances or os.path.join(signoff, "power/instances.tsv")
    activity_path = os.path.join(signoff, "activity/activity.tcl")
    netlist_path = os.path.join(signoff, "layout/final.v")
    rtl_paths = options.rtl.split()
    for path in [report_path, instances_path, activity_path, netlist_path, options.units,
                 *rtl_paths, *liberty]:
        if not os.path.isfile(path):
            fail("missing file %s" % path)

    # INPUTS
    version, figures = read_figures(report_path)
    power = read_instances(instances_path)
    progress("%d instances in %s" % (len(power), instances_path))
    cells = read_liberty(liberty)
    progress("%d Liberty cells" % len(cells))
    netlist, drivers, sinks = read_netlist(netlist_path, cells)
    progress("%d instances and %d nets in %s" % (len(netlist), len(drivers), netlist_path))
    activity = read_activity(activity_path)
    progress("%d pins with activity" % len(activity))
    bodies, children, labels = read_rtl(rtl_paths)
    if options.top not in bodies:
        fail("top module %s is not in the RTL" % options.top)
    hierarchy = Hierarchy(options.top, children, labels)
    groups, members = read_groups(options.units, bodies)

    tsv_total = sum(row[4] for row in power.values())

    # PIN DIRECTIONS
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for name, (kind, pins) in netlist.items():
        cell = cells[kind]
        for pin, net in pins.items():
            way = direction_of(cell, pin)
            if way == "output":
                outputs[name].append(net)
            elif way == "input":
                inputs[name].append((pin, net))

    def cell_of(name):
        if name in netlist:
            return netlist[name][0]
        return power[name][0]

    # CLOCK NETS
    # Clock nets are followed forward from the roots through buffers, inverters, delay
    # cells, clock gates and the clock muxes; every other pin on a clock net is a sink.
    root_nets = {}
    for instance, pin, domain in ROOTS:
        if instance not in netlist or pin not in netlist[instance][1]:
            fail("clock root %s.%s is not in %s" % (instance, pin, netlist_path))
        root_nets[netlist[instance][1][pin]] = (domain, instance + "." + pin)

    def clock_mux_of(name):
        chain, rest = hierarchy.walk(name)
        return chain[-1] == CLOCK_MUX_MODULE

    def passes(name, pin):
        kind = netlist[name][0]
        cell = cells[kind]
        if cell.clock_gate:
            return pin in cell.clock_pins
        if clock_mux_of(name):
            return pin in ("A0", "A1")
        return through_pin(cell) == pin

    clock_nets = set(root_nets)
    tree = set()
    clock_sinks = defaultdict(list)
    queue = deque(root_nets)
    while queue:
        net = queue.popleft()
        for name, pin in sinks.get(net, []):
            if passes(name, pin):
                tree.add(name)
                for out in outputs[name]:
                    if out not in clock_nets:
                        clock_nets.add(out)
                        queue.append(out)
            else:
                clock_sinks[name].append(pin)
    for name in netlist:
        if CLOCK_TREE_NAME.match(name) and name not in tree:
            fail("%s is named as a clock tree cell but no clock reaches it" % name)

    # The select of every clock mux must be a static level in the functional mode.
    def select_of(name):
        pins = netlist[name][1]
        net = pins.get("S")
        inverted = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if (instance, pin) == TEST_MODE_PIN:
                break
            cell = cells[netlist[instance][0]]
            through = through_pin(cell)
            if through is None:
                return None
            if inverts(cell):
                inverted ^= 1
            net = netlist[instance][1].get(through)
        else:
            return None
        toggles, duty = activity.get(name + ".S", (None, None))
        if toggles != 0 or duty not in (0.0, 1.0) or int(duty) != inverted:
            return None
        return "A1" if inverted else "A0"

    functional = {}
    for name in tree:
        if clock_mux_of(name):
            choice = select_of(name)
            if choice is None:
                pins = netlist[name][1]
                fail("clock mux %s: cannot tell the functional input, %s (A0) or %s (A1)"
                     % (name, pins.get("A0"), pins.get("A1")))
            functional[name] = choice

    root_of_net = {}

    def clock_root(net):
        path = []
        while net not in root_of_net:
            if net in root_nets:
                root_of_net[net] = root_nets[net][0]
                break
            path.append(net)
            driver = drivers.get(net)
            if driver is None or driver[0] not in tree or len(path) > 200:
                root_of_net[net] = None
                break
            name = driver[0]
            cell = cells[netlist[name][0]]
            pins = netlist[name][1]
            if name in functional:
                net = pins.get(functional[name])
            elif cell.clock_gate:
                net = pins.get(sorted(cell.clock_pins)[0])
            else:
                net = pins.get(through_pin(cell))
        for item in path:
            root_of_net[item] = root_of_net[net]
        return root_of_net[net]

    # REGISTERS
    registers = {}
    untraced = []
    for name, (kind, pins) in netlist.items():
        cell = cells[kind]
        if not (cell.sequential or cell.clock_gate or (MACRO_CELL.fullmatch(kind) and cell.clock_pins)):
            continue
        roots = set()
        for pin in cell.clock_pins:
            net = pins.get(pin)
            if net is not None and net in clock_nets:
                roots.add((clock_root(net), pin))
        domains = {domain for domain, _ in roots if domain}
        if len(domains) != 1:
            if name.startswith("spare_"):
                continue
            untraced.append(name)
            continue
        registers[name] = (domains.pop(), sorted(pin for domain, pin in roots if domain)[0])
    if untraced:
        fail("cannot trace the clock of %s: %s" % (counted(len(untraced), "register"), listing(untraced)))
    progress("%d clock nets, %d tree cells, %d clocked cells" % (len(clock_nets), len(tree), len(registers)))

    # UNITS BY NAME
    heads = {}
    unit = {}
    placed_by = {}
    unplaced = []
    problems = []
    flat = []
    for name in power:
        kind = cell_of(name)
        if PHYSICAL_CELL.fullmatch(kind):
            unit[name] = PHYSICAL_GROUP
        elif name.startswith("spare_"):
            unit[name] = SPARE_GROUP
        elif PAD_CELL.fullmatch(kind) or kind == "dphy_rx":
            unit[name] = MACRO_GROUP
        else:
            chain, rest = hierarchy.walk(name)
            if len(chain) == 1:
                flat.append(name)
                continue
            if not hierarchy.leaf_is_known(chain[-1], rest):
                unplaced.append(name)
                continue
            group, problem = group_of_chain(chain, members, children, heads)
            if group is None:
                problems.append("%s (%s)" % (name, problem))
                continue
            unit[name] = group
            placed_by[name] = "name"
    if problems:
        fail("cannot place %s: %s" % (counted(len(problems), "instance"), listing(problems)))
    if unplaced:
        fail("cannot place %s in a unit: %s" % (counted(len(unplaced), "instance"), listing(unplaced)))
    absent = [name for name, row in power.items()
              if name not in netlist and not PHYSICAL_CELL.fullmatch(row[0]) and not PAD_CELL.fullmatch(row[0])]
    if absent:
        fail("%s of %s not in %s: %s"
             % (counted(len(absent), "instance"), instances_path, netlist_path, listing(absent)))
    unpowered = [name for name in netlist if name not in power]
    if unpowered:
        fail("%s of %s not in %s: %s"
             % (counted(len(unpowered), "instance"), netlist_path, instances_path, listing(unpowered)))

    # UNITS BY CONNECTION
    # Cells that lost their hierarchy in synthesis or were added by the layout take the unit
    # of the placed cells their outputs reach first, or failing that of those driving them.
    def passable(name):
        kind = cell_of(name)
        return (name not in tree and name not in registers and not PAD_CELL.fullmatch(kind)
                and not MACRO_CELL.fullmatch(kind))

    def first_reached(start, label, forward):
        seen = {start}
        frontier = [start]
        while frontier:
            found = Counter()
            following = []
            for name in frontier:
                if forward:
                    neighbours = [sink for net in outputs[name] for sink, _ in sinks.get(net, [])]
                else:
                    neighbours = [drivers[net][0] for _, net in inputs[name] if net in drivers]
                for other in neighbours:
                    if other in seen:
                        continue
                    seen.add(other)
                    value = label(other)
                    if value is not None:
                        found[value] += 1
                    elif passable(other):
                        following.append(other)
            if found:
                return found
            frontier = following
        return None

    # Cells that only reach other such cells (ties of lockup latches) wait for a second pass.
    # A lockup latch goes with the chain segment that drives it, not the one it feeds.
    def placed_unit(name):
        if placed_by.get(name) in accepted:
            return unit[name]
        return None

    flat_logic = [name for name in flat if name not in tree]
    mixed = 0
    accepted = {"name"}
    waiting = flat_logic
    while waiting:
        placed = {}
        for name in waiting:
            backward = cells[cell_of(name)].sequential
            found = (first_reached(name, placed_unit, not backward)
                     or first_reached(name, placed_unit, backward))
            if found:
                placed[name] = found
        for name, found in placed.items():
            ranked = found.most_common()
            if len(ranked) > 1:
                mixed += 1
            best = [group for group, count in ranked if count == ranked[0][1]]
            unit[name] = min(best, key=groups.index)
            placed_by[name] = "connection"
        waiting = [name for name in waiting if name not in placed]
        if not placed or "connection" in accepted:
            break
        accepted.add("connection")
    unplaced.extend(waiting)
    if unplaced:
        fail("cannot place %s in a unit: %s" % (counted(len(unplaced), "instance"), listing(unplaced)))
    progress("%d cells placed by connection, %d of them between units" % (len(flat_logic), mixed))

    # CLOCK TREE CONES
    register_unit = {name: unit[name] for name in registers if name not in tree}
    cone = {}

    def cone_of(name):
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if current in cone:
                continue
            below = [sink for net in outputs[current] for sink, _ in sinks.get(net, [])]
            if not expanded:
                stack.append((current, True))
                stack.extend((other, False) for other in below if other in tree and other not in cone)
                continue
            counts = Counter()
            levels = []
            for other in set(below):
                if other in register_unit:
                    counts[register_unit[other]] += 1
                    levels.append(1)
                elif other in cone:
                    counts.update(cone[other][0])
                    if cone[other][1] is not None:
                        levels.append(cone[other][1] + 1)
            cone[current] = (counts, min(levels) if levels else None)
        return cone[name]

    for name in tree:
        cone_of(name)

    # A tree cell that clocks no register takes the unit of the other cells on its clock.
    tree_share = {}
    lonely = []
    for name in tree:
        counts, level = cone[name]
        if not counts:
            below = [sink for net in outputs[name] for sink, _ in sinks.get(net, [])]
            counts = Counter(unit[other] for other in below if other in unit and other not in tree)
        if not counts:
            lonely.append(name)
            continue
        total = sum(counts.values())
        tree_share[name] = {group: count / total for group, count in counts.items()}
    if lonely:
        fail("%s drive nothing to place them by: %s"
             % (counted(len(lonely), "clock tree cell"), listing(lonely)))

    # DOMAINS
    domain = {}
    for name in power:
        kind = cell_of(name)
        if name in registers:
            domain[name] = registers[name][0]
        elif name in tree:
            roots = {clock_root(net) for net in outputs[name]} - {None}
            if not roots:
                roots = {clock_root(net) for pin, net in inputs[name] if net in clock_nets} - {None}
            if len(roots) != 1:
                fail("clock tree cell %s has %d roots" % (name, len(roots)))
            domain[name] = roots.pop()
        elif (PAD_CELL.fullmatch(kind) or PHYSICAL_CELL.fullmatch(kind) or TIE_CELL.fullmatch(kind)
              or MACRO_CELL.fullmatch(kind) or name.startswith("spare_")):
            domain[name] = NO_DOMAIN
        elif name in clock_sinks:
            roots = Counter(clock_root(net) for pin, net in inputs[name] if net in clock_nets)
            domain[name] = roots.most_common(1)[0][0]
    clocked = {name: value for name, value in domain.items() if value != NO_DOMAIN}

    def clocked_domain(name):
        return clocked.get(name) if (name in registers or name in clock_sinks) else None

    reached_none = 0
    for name in power:
        if name in domain:
            continue
        found = None
        if name in netlist:
            found = first_reached(name, clocked_domain, True) or first_reached(name, clocked_domain, False)
        if not found:
            domain[name] = NO_DOMAIN
            reached_none += 1
            continue
        ranked = found.most_common()
        best = [value for value, count in ranked if count == ranked[0][1]]
        domain[name] = sorted(best)[0]
    progress("domains set, %d logic cells reach no register" % reached_none)

    # TABLES
    columns = ["sequential", "combinational", "clock tree", "macro", "pad"]

    def power_class(name):
        kind = cell_of(name)
        if name in tree:
            return "clock tree"
        if cells.get(kind) and cells[kind].sequential:
            return "sequential"
        if MACRO_CELL.fullmatch(kind):
            return "macro"
        if PAD_CELL.fullmatch(kind):
            return "pad"
        return "combinational"

    def blank():
        return dict({column: 0.0 for column in columns}, internal=0.0, switching=0.0, leakage=0.0,
                    total=0.0, cells=0, flops=0, registers=0)

    by_unit = {group: blank() for group in groups}
    by_domain = defaultdict(blank)
    for name, (kind, internal, switching, leakage, total) in power.items():
        kind_class = power_class(name)
        shares = tree_share.get(name, {unit.get(name): 1.0})
        for group, share in shares.items():
            row = by_unit[group]
            row[kind_class] += total * share
            row["internal"] += internal * share
            row["switching"] += switching * share
            row["leakage"] += leakage * share
            row["total"] += total * share
        owner = max(shares, key=lambda group: (shares[group], -groups.index(group)))
        by_unit[owner]["cells"] += 1
        is_flop = kind_class == "sequential" and not name.startswith("spare_")
        by_unit[owner]["flops"] += is_flop
        row = by_domain[domain[name]]
        row[kind_class] += total
        row["internal"] += internal
        row["switching"] += switching
        row["leakage"] += leakage
        row["total"] += total
        row["cells"] += 1
        row["flops"] += is_flop
        row["registers"] += name in registers and not cells[kind].clock_gate

    unit_total = sum(row["total"] for row in by_unit.values())
    domain_total = sum(row["total"] for row in by_domain.values())
    for label, value in (("units", unit_total), ("domains", domain_total)):
        if abs(value - tsv_total) > TOLERANCE_W:
            fail("the %s add to %.6f mW, not the %.6f mW of %s"
                 % (label, value * 1e3, tsv_total * 1e3, instances_path))

    # QUIET FLOPS
    root_toggles = {}
    for instance, pin, name in ROOTS:
        rate = activity.get(instance + "." + pin)
        if rate is None or rate[0] <= 0:
            fail("no activity for the clock root %s.%s" % (instance, pin))
        root_toggles[name] = rate[0]

    quiet_units = defaultdict(lambda: dict(gated=0, gated_w=0.0, free=0, free_w=0.0, flops=0,
                                           on_gated=0, duty=0.0))
    banks = defaultdict(lambda: dict(quiet=0, loads=0.0, power=0.0, units=set(), domains=set()))
    bank_sizes = Counter()
    no_activity = []
    for name, (flop_domain, clock_pin) in registers.items():
        cell = cells[cell_of(name)]
        if not cell.sequential or name.startswith("spare_"):
            continue
        outputs_q = [pin for pin, way in cell.directions.items() if way == "output"]
        q_pin = "Q" if "Q" in outputs_q else sorted(outputs_q)[0]
        q_rate = activity.get(name + "." + q_pin)
        clock_rate = activity.get(name + "." + clock_pin)
        if q_rate is None or clock_rate is None:
            no_activity.append(name)
            continue
        cycles = root_toggles[flop_domain] / 2
        loads = q_rate[0] / cycles
        duty = clock_rate[0] / root_toggles[flop_domain]
        gated = duty < GATED_LIMIT
        bank = re.sub(r"\[\d+\]", "", re.sub(r"\$.*$", "", name))
        group = unit[name]
        summary = quiet_units[group]
        summary["flops"] += 1
        summary["on_gated"] += gated
        summary["duty"] += duty if gated else 0.0
        bank_sizes[bank] += 1
        if loads >= QUIET_LIMIT:
            continue
        flop_power = power[name][4]
        key = "gated" if gated else "free"
        summary[key] += 1
        summary[key + "_w"] += flop_power
        entry = banks[(bank, "gated" if gated else "free-running")]
        entry["quiet"] += 1
        entry["loads"] += loads
        entry["power"] += flop_power
        entry["units"].add(group)
        entry["domains"].add(flop_domain)
    for (bank, kind), entry in banks.items():
        entry["flops"] = bank_sizes[bank]
    if no_activity:
        fail("no activity for the output or clock of %s: %s"
             % (counted(len(no_activity), "flop"), listing(no_activity)))

    # CLOCK TREE BY UNIT AND LEVEL
    tree_units = defaultdict(lambda: dict(cells=0.0, power=0.0))
    tree_levels = defaultdict(lambda: dict(cells=0, power=0.0))
    for name in tree:
        total = power[name][4]
        for group, share in tree_share[name].items():
            tree_units[group]["cells"] += share
            tree_units[group]["power"] += total * share
        level = cone[name][1]
        key = "gates" if cells[cell_of(name)].clock_gate else ("no register" if level is None else level)
        tree_levels[key]["cells"] += 1
        tree_levels[key]["power"] += total

    progress("tables ready")
    results = dict(version=version, figures=figures, groups=groups, by_unit=by_unit, by_domain=by_domain,
                   quiet_units=quiet_units, banks=banks, tree=tree, tree_units=tree_units,
                   tree_levels=tree_levels, cone=cone, cells=cells, cell_of=cell_of, power=power,
                   domain=domain, root_toggles=root_toggles, tsv_total=tsv_total,
                   connected=sum(1 for how in placed_by.values() if how == "connection"), mixed=mixed,
                   added_flops=sum(1 for name in registers
                                   if placed_by.get(name) == "connection" and cells[cell_of(name)].sequential),
                   reached_none=reached_none)
    write_outputs(options, results)
    progress("done")


def mw(value):
    return "%.3f" % (value * 1e3)


def rst_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def paragraph(text):
    indent = lambda line: "  " if line.startswith("- ") else ""
    return "\n".join(textwrap.fill(line, 100, subsequent_indent=indent(line), break_on_hyphens=False)
                     for line in text.split("\n"))


def write_csv(path, origin, header, rows):
    with open(path, "w", newline="") as file:
        file.write("# %s\n" % origin)
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def write_outputs(options, r):
    prefix = options.output_prefix
    groups = r["groups"]
    by_unit = r["by_unit"]
    by_domain = r["by_domain"]
    quiet_units = r["quiet_units"]
    figures = r["figures"]
    dphy_w = options.dphy_mw * 1e-3
    total_w = r["tsv_total"] + dphy_w
    columns = ["sequential", "combinational", "clock tree", "macro", "pad"]
    parts = ["internal", "switching", "leakage"]
    origin = "run %s, sign-off %s, from %s by flow/power_breakdown.py" % (options.run, r["version"],
                                                                       options.folder_name or options.signoff)

    def quiet_sum(key):
        return sum(entry[key] for entry in quiet_units.values())

    # CLASSES
    write_csv(prefix + "_classes.csv", origin, ["class", "mw"],
              [[name.replace("_power_mw", "").replace("power_mw", "total"), "%.3f" % figures[name]]
               for name in CLASS_FIGURES] + [["of which D-PHY (configured)", "%.3f" % options.dphy_mw]])

    # UNITS
    unit_rows = []
    for group in groups:
        row = by_unit[group]
        quiet = quiet_units.get(group, {})
        unit_rows.append([group, row["cells"], row["flops"]] + [mw(row[c]) for c in columns]
                         + [mw(row[p]) for p in parts] + [mw(row["total"])]
                         + [quiet.get("gated", 0), mw(quiet.get("gated_w", 0.0)),
                            quiet.get("free", 0), mw(quiet.get("free_w", 0.0))])
    unit_rows.append(["D-PHY (configured)", 0, 0, mw(0), mw(0), mw(0), mw(dphy_w), mw(0), "", "", "",
                      mw(dphy_w), 0, mw(0), 0, mw(0)])
    sums = [sum(by_unit[group][c] for group in groups) + (dphy_w if c == "macro" else 0.0) for c in columns]
    unit_rows.append(["total", sum(by_unit[group]["cells"] for group in groups),
                      sum(by_unit[group]["flops"] for group in groups)] + [mw(value) for value in sums]
                     + [mw(sum(by_unit[group][p] for group in groups)) for p in parts] + [mw(total_w)]
                     + [quiet_sum("gated"), mw(quiet_sum("gated_w")), quiet_sum("free"),
                        mw(quiet_sum("free_w"))])
    write_csv(prefix + "_units.csv", origin,
              ["group", "cells", "flops", "sequential_mw", "combinational_mw", "clock_tree_mw", "macro_mw",
               "pad_mw", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "quiet_gated_flops",
               "quiet_gated_mw", "quiet_free_flops", "quiet_free_mw"], unit_rows)

    # DOMAINS
    order = ["clk_core", "clk_host", "clk_spi", "clk_byte", NO_DOMAIN]
    domain_rows = []
    for name in order + sorted(set(by_domain) - set(order)):
        row = by_domain.get(name)
        if row is None:
            continue
        toggles = r["root_toggles"].get(name)
        frequency = "%.3f" % (toggles / 2e6) if toggles else ""
        domain_rows.append([name, frequency, row["cells"], row["registers"]]
                           + [mw(row[c]) for c in columns] + [mw(row["total"])])
    domain_rows.append(["D-PHY (configured)", "", 0, 0, mw(0), mw(0), mw(0), mw(dphy_w), mw(0), mw(dphy_w)])
    domain_rows.append(["total", "", sum(row["cells"] for row in by_domain.values()),
                        sum(row["registers"] for row in by_domain.values())]
                       + [mw(sum(row[c] for row in by_domain.values()) + (dphy_w if c == "macro" else 0.0))
                          for c in columns] + [mw(total_w)])
    write_csv(prefix + "_domains.csv", origin,
              ["domain", "frequency_mhz", "cells", "registers", "sequential_mw", "combinational_mw",
               "clock_tree_mw", "macro_mw", "pad_mw", "total_mw"], domain_rows)

    # QUIET BANKS
    quiet_banks = sorted(r["banks"].items(), key=lambda item: (-item[1]["power"], item[0]))
    write_csv(prefix + "_quiet.csv", origin,
              ["bank", "unit", "domain", "clock", "flops", "quiet_flops", "load_fraction", "quiet_mw"],
              [[name, " ".join(sorted(entry["units"])), " ".join(sorted(entry["domains"])), clock,
                entry["flops"], entry["quiet"], "%.4f" % (entry["loads"] / entry["quiet"]), mw(entry["power"])]
               for (name, clock), entry in quiet_banks])

    # EVERY TREE CELL
    tree, cone, cells, cell_of, power = r["tree"], r["cone"], r["cells"], r["cell_of"], r["power"]
    if options.clock_tree_csv:
        rows = []
        for name in sorted(tree):
            counts, level = cone[name]
            rows.append([name, cell_of(name), r["domain"].get(name, ""), level or "", sum(counts.values()),
                         " ".join("%s:%d" % item for item in sorted(counts.items())),
                         "%.5f" % (power[name][4] * 1e3)])
        write_csv(options.clock_tree_csv, origin,
                  ["cell", "type", "domain", "level", "registers", "units", "power_mw"], rows)

    # REPORT
    text = []
    text.append("Run %s, sign-off %s, sign-off folder %s.\n"
                "Generated by flow/power_breakdown.py from that folder's power report, activity and routed "
                "netlist, with the unit groups of %s.\n" % (options.run, r["version"], options.folder_name or options.signoff,
                                                             options.units))
    title = "Power of %s by unit and clock" % options.run
    text.append(title + "\n" + "=" * len(title) + "\n")
    text.append(
        "We split the %.3f mW that sign-off found for the workload by class, by unit and by clock domain, "
        "and look for flops that load rarely on a free-running clock. Instance power is sign-off's own "
        "(%d instances), and the D-PHY is the configured %.1f mW on top of it.\n"
        % (figures["power_mw"], len(power), options.dphy_mw))

    text.append("By class\n--------\n")
    text.append("These are sign-off's figures as reported. Its macro class includes the D-PHY.\n")
    class_rows = [[name.replace("_power_mw", "").replace("power_mw", "total"), "%.3f" % figures[name]]
                  for name in CLASS_FIGURES]
    class_rows.append(["of which D-PHY (configured)", "%.3f" % options.dphy_mw])
    text.append(rst_table(["class", "mW"], class_rows))

    text.append("\nBy unit\n-------\n")
    text.append(
        "A cell with a hierarchical name goes to the group of its module instance under the core, as in "
        "the unit sizes. The routed netlist has %d cells whose names lost their hierarchy in synthesis or "
        "were added by the layout. Each of them goes to the unit of the named cells its outputs reach first "
        "(a lockup latch to those driving it), or failing that to those driving it. %d of them reached "
        "several units and went to the majority. Clock tree cells are shared between the units of the "
        "registers they clock, by count, and are shown in the clock tree column. The flops include %d "
        "sequential cells that the layout added (scan lockup latches). All figures are in mW.\n"
        % (r["connected"], r["mixed"], r["added_flops"]))
    text.append(rst_table(["group", "cells", "flops", "seq", "comb", "clock tree", "macro", "pad", "internal",
                           "switching", "leakage", "total"], [row[:12] for row in unit_rows]))

    text.append("\nBy clock domain\n---------------\n")
    text.append(
        "A register takes the root that its clock pin traces back to through buffers, inverters, clock "
        "gates and the functional input of each clock mux (test_mode is 0). Clock tree cells take the "
        "domain of their root. Logic takes the domain of the registers its outputs reach first, or failing "
        "that of those driving it, and %d logic cells reach neither. Cells that take a clock as data, such "
        "as the DDR output cells, go to the domain of that clock. Frequencies are half the root's toggle rate over the workload, so the "
        "bursty SPI clock shows its mean.\n" % r["reached_none"])
    text.append(rst_table(["domain", "MHz", "cells", "registers", "seq", "comb", "clock tree", "macro", "pad",
                           "total"], domain_rows))

    text.append("\nQuiet flops\n-----------\n")
    text.append(
        "A flop is quiet when its output changes on fewer than one cycle in four of its domain clock. Its "
        "clock is gated when its clock pin toggles at less than 90 % of the root's rate, and the clock duty "
        "is the mean ratio over the gated flops. Power is the flops' own, without their share of the tree.\n")
    quiet_rows = []
    for group in groups:
        quiet = quiet_units.get(group)
        if not quiet or not quiet["flops"]:
            continue
        duty = "%.3f" % (quiet["duty"] / quiet["on_gated"]) if quiet["on_gated"] else ""
        quiet_rows.append([group, quiet["flops"], quiet["on_gated"], duty, quiet["gated"], mw(quiet["gated_w"]),
                           quiet["free"], mw(quiet["free_w"])])
    quiet_rows.append(["total", quiet_sum("flops"), quiet_sum("on_gated"), "", quiet_sum("gated"),
                       mw(quiet_sum("gated_w")), quiet_sum("free"), mw(quiet_sum("free_w"))])
    text.append(rst_table(["group", "flops", "on gated clock", "clock duty", "quiet gated", "mW",
                           "quiet free-running", "mW"], quiet_rows))
    free_rows = [[name, " ".join(sorted(entry["units"])), "%d/%d" % (entry["quiet"], entry["flops"]),
                  "%.4f" % (entry["loads"] / entry["quiet"]), mw(entry["power"])]
                 for (name, clock), entry in quiet_banks if clock == "free-running"]
    text.append("\nThe quiet banks on a free-running clock, by power (%d of %d):\n\n"
                % (min(60, len(free_rows)), len(free_rows)))
    text.append(rst_table(["bank", "unit", "quiet/flops", "loads per cycle", "mW"], free_rows[:60]))

    text.append("\nClock tree by registers driven\n------------------------------\n")
    text.append("Tree power by the unit of the registers below each cell, with cells counted by share:\n\n")
    rows = []
    for group in groups:
        entry = r["tree_units"].get(group)
        if entry:
            rows.append([group, "%.1f" % entry["cells"], mw(entry["power"])])
    rows.append(["total", "%.1f" % sum(entry["cells"] for entry in r["tree_units"].values()),
                 mw(sum(entry["power"] for entry in r["tree_units"].values()))])
    text.append(rst_table(["group", "tree cells", "mW"], rows))
    text.append("\nTree power by level above the registers (1 drives registers directly). The clock gates are "
                "counted apart. A cell with no register below is placed by the other cells on its clock:\n\n")
    levels = r["tree_levels"]
    rows = [[key, levels[key]["cells"], mw(levels[key]["power"])]
            for key in sorted(levels, key=lambda key: (isinstance(key, str), str(key).zfill(4)))]
    text.append(rst_table(["level", "cells", "mW"], rows))
    text.append("\nThe clock gates and the registers below them:\n\n")
    rows = []
    for name in sorted(tree):
        if not cells[cell_of(name)].clock_gate:
            continue
        counts, level = cone[name]
        rows.append([name, r["domain"].get(name, ""), sum(counts.values()),
                     " ".join("%s: %d" % item for item in sorted(counts.items())), "%.4f" % (power[name][4] * 1e3)])
    text.append(rst_table(["gate", "domain", "registers", "units", "mW"], rows))

    tree_w = sum(row["clock tree"] for row in by_unit.values())
    sequential_w = sum(row["sequential"] for row in by_unit.values())
    text.append("\nNot checked\n-----------\n")
    text.append(
        "- The clock tree column (%.3f mW) counts every cell on a clock net, including the clock gates, the "
        "clock muxes and the DDR output clocking. It is not sign-off's clock class (%.3f mW) and was not "
        "reconciled with it, so the combinational column differs from sign-off's by the same amount. The "
        "sequential column (%.3f mW) matches sign-off's class.\n"
        "- The unit of a cell placed by connection is an estimate. Logic that feeds another unit's registers "
        "is counted in that unit.\n"
        "- Activities are those of the gate-level simulation that sign-off used. Loads per cycle count "
        "output changes, so a load of an unchanged value is not seen.\n"
        % (tree_w * 1e3, figures["clock_power_mw"], sequential_w * 1e3))
    with open(prefix + ".rst", "w") as file:
        file.write("\n".join(part if part.lstrip().startswith("=") else paragraph(part) for part in text))


if __name__ == "__main__":
    main()
