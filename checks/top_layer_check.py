#!/usr/bin/env python3

import argparse
import sys
import time

SIGNAL_TOP = "Metal5"
BOND_PAD = "berkane_bondpad_70"
SUPPLY_USES = ("POWER", "GROUND")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
READ_SECTIONS = ("VIAS", "COMPONENTS", "PINS", "NETS")
SKIPPED_SECTIONS = ("SPECIALNETS", "GROUPS", "REGIONS", "BLOCKAGES", "FILLS", "NONDEFAULTRULES", "STYLES",
                    "SCANCHAINS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SLOTS", "VIARULES")


class ReadError(Exception):
    pass


# LEF
def lef_lines(path):
    try:
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split("#", 1)[0].split()
                if words:
                    yield number, words
    except OSError as error:
        raise ReadError(f"cannot open {path}: {error.strerror}")


def read_lef(path, library):
    """Layers in order, vias with their layers, and macros with size, origin and pin shapes."""
    block = None
    for number, words in lef_lines(path):
        keyword = words[0].upper()
        if block is not None:
            kind, name, item = block
            if keyword == "END" and len(words) > 1 and words[1] == name:
                block = None
            elif kind == "LAYER" and keyword == "TYPE":
                item["type"] = words[1].upper()
            elif kind == "VIA" and keyword == "LAYER":
                item.append(words[1])
            elif kind == "MACRO":
                read_macro_line(item, keyword, words, path, number)
            continue
        if keyword == "LAYER" and len(words) == 2:
            layer = {"type": None}
            library["layers"].append((words[1], layer))
            block = ("LAYER", words[1], layer)
        elif keyword == "VIA" and len(words) >= 2:
            block = ("VIA", words[1], library["vias"].setdefault(words[1], []))
        elif keyword == "MACRO":
            macro = {"size": None, "origin": (0.0, 0.0), "plates": [], "pin": None, "layer": None}
            library["macros"][words[1]] = macro
            block = ("MACRO", words[1], macro)
        elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE"):
            block = (keyword, words[1], None)
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
            block = (keyword, keyword if keyword != "BEGINEXT" else "ENDEXT", None)
    if block is not None:
        raise ReadError(f"{path}: {block[0]} {block[1]} has no END")


def read_macro_line(macro, keyword, words, path, number):
    try:
        if keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            macro["pin"] = words[1]
        elif keyword == "OBS":
            macro["pin"] = None
        elif keyword == "END" and len(words) > 1 and words[1] == macro["pin"]:
            macro["pin"] = None
        elif keyword == "LAYER":
            macro["layer"] = words[1]
        elif keyword == "RECT" and macro["pin"] is not None:
            values = [float(word) for word in words[1:5] if word != ";"]
            macro["plates"].append((macro["layer"], tuple(values)))
    except (ValueError, IndexError):
        raise ReadError(f"{path}:{number}: cannot read {' '.join(words)}")


# DEF TOKENS
class Statement:
    def __init__(self, tokens, line):
        self.tokens = tokens
        self.line = line
        self.index = 0

    def fail(self, message):
        raise ReadError(f"statement at line {self.line}: {message}")

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail(f"statement ends early, {expected or 'a value'} expected")
        if expected is not None and token != expected:
            self.fail(f"'{expected}' expected, '{token}' found")
        self.index += 1
        return token

    def number(self):
        token = self.take()
        try:
            return int(token)
        except ValueError:
            try:
                return float(token)
            except ValueError:
                self.fail(f"number expected, '{token}' found")

    def point(self, last=None):
        self.take("(")
        values = []
        while self.peek() != ")":
            token = self.take()
            if token == "*":
                if last is None:
                    self.fail("'*' with no point before it")
                values.append(last[len(values)] if len(values) < 2 else 0)
            else:
                try:
                    values.append(int(token))
                except ValueError:
                    self.fail(f"coordinate expected, '{token}' found")
        self.take(")")
        if len(values) not in (2, 3):
            self.fail(f"point with {len(values)} values")
        return values[0], values[1]

    def quoted(self):
        token = self.take()
        while token.startswith('"') and not (len(token) > 1 and token.endswith('"')):
            token += " " + self.take()
        return token

    def option(self):
        """The keyword after a '+', or None at the statement's end."""
        if self.peek() is None:
            return None
        self.take("+")
        return self.take()

    def optional_mask(self):
        if self.peek() == "+" and self.peek(1) == "MASK":
            self.index += 1
        if self.peek() == "MASK":
            self.index += 1
            self.number()


def def_statements(path, wanted):
    """The units as ("UNITS", units), then each statement of the wanted sections as (section, statement)."""
    units = None
    found = set()
    section = None
    skipped = None
    tokens = []
    start = count = declared = 0
    try:
        stream = open(path)
    except OSError as error:
        raise ReadError(f"cannot open {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            if skipped is not None:
                if line.split()[:2] == ["END", skipped]:
                    skipped = None
                continue
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise ReadError(f"line {number}: cannot read section start {line.strip()}")
                    section, declared, count = words[0], int(words[1]), 0
                    found.add(section)
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                    yield "UNITS", units
                elif words[0] in SKIPPED_SECTIONS:
                    skipped = words[0]
                continue
            if not tokens and words[:2] == ["END", section]:
                if count != declared:
                    raise ReadError(f"{section} declares {declared} entries and holds {count}")
                section = None
                continue
            if not tokens:
                start = number
                if words[0] != "-":
                    raise ReadError(f"line {number}: statement in {section} does not start with '-'")
            for word in words:
                if word == ";":
                    count += 1
                    yield section, Statement(tokens, start)
                    tokens = []
                    start = number + 1
                elif ";" in word:
                    raise ReadError(f"line {number}: cannot read '{word}'")
                else:
                    tokens.append(word)
    if section is not None or skipped is not None:
        raise ReadError(f"section {section or skipped} has no END")
    missing = [name for name in wanted if name not in found]
    if missing:
        raise ReadError(f"no {' '.join(missing)} section")
    if units is None:
        raise ReadError("no UNITS DISTANCE MICRONS")


# GEOMETRY
def orient_point(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orientation]


def orient_box(box, orientation, offset):
    corners = [orient_point(box[0], box[1], orientation), orient_point(box[2], box[3], orientation)]
    xs = [corner[0] + offset[0] for corner in corners]
    ys = [corner[1] + offset[1] for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


def plate_boxes(macro, location, orientation, units):
    """The macro's pin rectangles in DEF units, placed like a component."""
    width, height = (round(value * units) for value in macro["size"])
    origin = tuple(round(value * units) for value in macro["origin"])
    turned = orient_box((0, 0, width, height), orientation, (0, 0))
    shift = (location[0] - turned[0], location[1] - turned[1])
    boxes = []
    for layer, rect in macro["plates"]:
        local = (round(rect[0] * units) + origin[0], round(rect[1] * units) + origin[1],
                 round(rect[2] * units) + origin[0], round(rect[3] * units) + origin[1])
        boxes.append((layer, orient_box(local, orientation, shift)))
    return boxes


def um(value, units):
    return f"{value / units:.3f}"


# DEF SECTIONS
def read_via(statement, vias, order):
    statement.take("-")
    name = statement.take()
    layers = []
    while (keyword := statement.option()) is not None:
        if keyword == "LAYERS":
            layers += [statement.take(), statement.take(), statement.take()]
        elif keyword in ("VIARULE", "PATTERN"):
            statement.take()
        elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            statement.number(), statement.number()
        elif keyword in ("ENCLOSURE", "OFFSET"):
            for _ in range(4):
                statement.number()
        elif keyword in ("RECT", "POLYGON"):
            layers.append(statement.take())
            statement.optional_mask()
            while statement.peek() == "(":
                statement.point()
        else:
            statement.fail(f"via {name}: cannot read '+ {keyword}'")
    if not layers:
        statement.fail(f"via {name} has no layers")
    for layer in layers:
        if layer not in order:
            statement.fail(f"via {name} on unknown layer {layer}")
    vias[name] = layers


def read_component(statement, macro, units, plates):
    statement.take("-")
    name = statement.take()
    master = statement.take()
    placement = None
    while (keyword := statement.option()) is not None:
        if keyword in ("PLACED", "FIXED", "COVER"):
            placement = (statement.point(), statement.take())
        elif keyword in ("EEQMASTER", "SOURCE", "MASKSHIFT", "WEIGHT", "REGION"):
            statement.take()
        elif keyword == "UNPLACED":
            pass
        elif keyword == "HALO":
            if statement.peek() == "SOFT":
                statement.take()
            for _ in range(4):
                statement.number()
        elif keyword == "ROUTEHALO":
            statement.number(), statement.take(), statement.take()
        elif keyword == "PROPERTY":
            while statement.peek() not in (None, "+"):
                statement.quoted()
        else:
            statement.fail(f"component {name}: cannot read '+ {keyword}'")
    if master != BOND_PAD:
        return
    if placement is None or placement[1] not in ORIENTATIONS:
        statement.fail(f"bond pad {name} is not placed")
    plates += plate_boxes(macro, placement[0], placement[1], units)


def read_pin(statement, vias, shapes):
    """Add every shape of the pin as (pin, layers, box) in DEF units."""
    statement.take("-")
    pin = statement.take()
    ports = [[]]
    placements = [None]
    while (keyword := statement.option()) is not None:
        if keyword == "PORT":
            if ports[-1] or placements[-1] is not None:
                ports.append([])
                placements.append(None)
        elif keyword in ("LAYER", "POLYGON"):
            layer = statement.take()
            statement.optional_mask()
            if statement.peek() in ("SPACING", "DESIGNRULEWIDTH"):
                statement.take()
                statement.number()
            points = []
            while statement.peek() == "(":
                points.append(statement.point(points[-1] if points else None))
            if len(points) < 2 or keyword == "POLYGON" and len(points) < 3:
                statement.fail(f"pin {pin}: {keyword} {layer} with {len(points)} points")
            ports[-1].append(((layer,), points))
        elif keyword == "VIA":
            name = statement.take()
            if name not in vias:
                statement.fail(f"pin {pin}: unknown via {name}")
            statement.optional_mask()
            ports[-1].append((tuple(vias[name]), [statement.point()]))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            location = statement.point()
            orientation = statement.take()
            if orientation not in ORIENTATIONS:
                statement.fail(f"pin {pin}: orientation {orientation}")
            placements[-1] = (location, orientation)
        elif keyword in ("NET", "DIRECTION", "USE", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAMODEL"):
            statement.take()
        elif keyword == "NETEXPR":
            statement.quoted()
        elif keyword == "SPECIAL":
            pass
        elif keyword.startswith("ANTENNAPIN"):
            statement.number()
            if statement.peek() == "LAYER":
                statement.take(), statement.take()
        else:
            statement.fail(f"pin {pin}: cannot read '+ {keyword}'")
    for port, placement in zip(ports, placements):
        if port and placement is None:
            statement.fail(f"pin {pin} has a port that is not placed")
        for layers, points in port:
            location, orientation = placement
            placed = [orient_point(x, y, orientation) for x, y in points]
            xs = [x + location[0] for x, _ in placed]
            ys = [y + location[1] for _, y in placed]
            shapes.append((pin, layers, (min(xs), min(ys), max(xs), max(ys))))


class NetReader:
    def __init__(self, order, vias):
        self.order = order
        self.vias = vias
        self.units = None
        self.limit = order[SIGNAL_TOP]
        self.counts = {"nets": 0, "wires": 0, "vias": 0, "patches": 0, "unrouted": 0, "supply": 0}

    def level(self, statement, layer):
        if layer not in self.order:
            statement.fail(f"unknown layer {layer}")
        return self.order[layer]

    def net(self, statement):
        statement.take("-")
        name = statement.take()
        try:
            return self.judge(statement, name)
        except ReadError as error:
            raise ReadError(f"net {name}: {error}")

    def judge(self, statement, name):
        offences = []
        use = "SIGNAL"
        routed = False
        self.connections(statement)
        while (keyword := statement.option()) is not None:
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                self.wiring(statement, offences)
                routed = True
            elif keyword == "USE":
                use = statement.take()
            elif keyword in ("SHIELDNET", "XTALK", "NONDEFAULTRULE", "SOURCE", "FREQUENCY", "ORIGINAL",
                             "PATTERN", "ESTCAP", "WEIGHT"):
                statement.take()
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword == "PROPERTY":
                while statement.peek() not in (None, "+"):
                    statement.quoted()
            elif keyword == "VPIN":
                self.virtual_pin(statement, offences)
            elif keyword == "SUBNET":
                statement.take()
                self.connections(statement)
                if statement.peek() == "NONDEFAULTRULE":
                    statement.take(), statement.take()
                while statement.peek() in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    statement.take()
                    self.wiring(statement, offences)
                    routed = True
            else:
                statement.fail(f"cannot read '+ {keyword}'")
        self.counts["nets"] += 1
        if not routed:
            self.counts["unrouted"] += 1
        if use in SUPPLY_USES:
            self.counts["supply"] += 1
            return []
        return [f"net {name} ({use}) {offence}" for offence in offences]

    def connections(self, statement):
        while statement.peek() in ("(", "MUSTJOIN"):
            if statement.peek() == "MUSTJOIN":
                statement.take()
            statement.take("(")
            statement.take(), statement.take()
            if statement.peek() == "+" and statement.peek(1) == "SYNTHESIZED":
                statement.index += 2
            statement.take(")")

    def virtual_pin(self, statement, offences):
        statement.take()
        if statement.peek() == "LAYER":
            statement.take()
            layer = statement.take()
            low, high = statement.point(), statement.point()
            if self.level(statement, layer) > self.limit:
                offences.append(f"{layer} virtual pin ({um(low[0], self.units)}, {um(low[1], self.units)}) "
                                f"to ({um(high[0], self.units)}, {um(high[1], self.units)})")
        else:
            statement.point(), statement.point()
        if statement.peek() in ("PLACED", "FIXED", "COVER"):
            statement.take()
            statement.point()
            statement.take()

    def wiring(self, statement, offences):
        units = self.units
        while True:
            layer = statement.take()
            level = self.level(statement, layer)
            if statement.peek() == "TAPER":
                statement.take()
            elif statement.peek() in ("TAPERRULE", "STYLE"):
                statement.take(), statement.take()
            if statement.peek() != "(":
                statement.fail(f"wire on {layer} does not start with a point")
            last = None
            while True:
                token = statement.peek()
                if token is None or token == "+":
                    return
                if token == "NEW":
                    statement.take()
                    break
                if token == "(":
                    point = statement.point(last)
                    if last is not None:
                        self.counts["wires"] += 1
                        if level > self.limit:
                            offences.append(f"{layer} wire ({um(last[0], units)}, {um(last[1], units)}) "
                                            f"to ({um(point[0], units)}, {um(point[1], units)})")
                    last = point
                elif token == "VIRTUAL":
                    statement.take()
                    last = statement.point(last)
                elif token == "MASK":
                    statement.take()
                    statement.number()
                elif token == "RECT":
                    statement.take()
                    if last is None:
                        statement.fail(f"RECT on {layer} with no point before it")
                    self.take_patch(statement, layer, level, last, offences)
                else:
                    statement.take()
                    if last is None:
                        statement.fail(f"via {token} with no point before it")
                    layer, level = self.take_via(statement, token, layer, level, last, offences)

    def take_patch(self, statement, layer, level, last, offences):
        statement.take("(")
        deltas = [statement.number() for _ in range(4)]
        statement.take(")")
        self.counts["patches"] += 1
        if level > self.limit:
            low = (last[0] + deltas[0], last[1] + deltas[1])
            high = (last[0] + deltas[2], last[1] + deltas[3])
            offences.append(f"{layer} patch ({um(low[0], self.units)}, {um(low[1], self.units)}) "
                            f"to ({um(high[0], self.units)}, {um(high[1], self.units)})")

    def take_via(self, statement, name, layer, level, last, offences):
        """Count the via and return the layer the wire goes on with."""
        if name not in self.vias:
            statement.fail(f"unknown via {name}")
        if statement.peek() in ORIENTATIONS:
            statement.take()
        self.counts["vias"] += 1
        levels = [self.level(statement, via_layer) for via_layer in self.vias[name]]
        if max(levels) > self.limit:
            cut = [via_layer for via_layer, via_level in zip(self.vias[name], levels)
                   if via_level not in (min(levels), max(levels))]
            offences.append(f"{'/'.join(cut) or name} via {name} "
                            f"at ({um(last[0], self.units)}, {um(last[1], self.units)})")
        if level == min(levels):
            return self.vias[name][levels.index(max(levels))], max(levels)
        if level == max(levels):
            return self.vias[name][levels.index(min(levels))], min(levels)
        statement.fail(f"via {name} does not touch {layer}")


def inside(box, plate):
    return plate[0] <= box[0] and plate[1] <= box[1] and box[2] <= plate[2] and box[3] <= plate[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="the bond pad's LEF")
    args = parser.parse_args()
    started = time.monotonic()

    # LAYERS AND BOND PAD
    try:
        library = {"layers": [], "vias": {}, "macros": {}}
        for path in [args.tech_lef] + args.lef:
            read_lef(path, library)
        stack = [name for name, layer in library["layers"] if layer["type"] in ("ROUTING", "CUT")]
        order = {name: index for index, name in enumerate(stack)}
        if SIGNAL_TOP not in order:
            raise ReadError(f"no layer {SIGNAL_TOP} in {args.tech_lef}")
        above = stack[order[SIGNAL_TOP] + 1:]
        if not above:
            raise ReadError(f"no layer above {SIGNAL_TOP} in {args.tech_lef}")
        macro = library["macros"].get(BOND_PAD)
        if macro is None or macro["size"] is None or not macro["plates"]:
            raise ReadError(f"no {BOND_PAD} with a size and a pin shape in {' '.join(args.lef) or 'the LEFs'}")
        for layer, _ in macro["plates"]:
            if layer not in order:
                raise ReadError(f"{BOND_PAD} pin on unknown layer {layer}")
        for name, layers in library["vias"].items():
            if not layers or any(layer not in order for layer in layers):
                raise ReadError(f"via {name} on unknown layers {' '.join(layers)}")
    except ReadError as error:
        print(f"FAIL  cannot read the LEF: {error}")
        return 1
    print(f"layers above {SIGNAL_TOP}: {' '.join(above)}")

    # ROUTED DEF
    try:
        units = None
        vias = {name: list(layers) for name, layers in library["vias"].items()}
        plates = []
        ports = []
        nets = NetReader(order, vias)
        offences = []
        for section, item in def_statements(args.def_path, READ_SECTIONS):
            if section == "UNITS":
                units = nets.units = item
            elif units is None:
                item.fail("no UNITS DISTANCE MICRONS before the sections")
            elif section == "VIAS":
                read_via(item, vias, order)
            elif section == "COMPONENTS":
                read_component(item, macro, units, plates)
            elif section == "PINS":
                read_pin(item, vias, ports)
            else:
                offences += nets.net(item)
        if nets.counts["wires"] == 0:
            raise ReadError("no routed wire in NETS")
    except ReadError as error:
        print(f"FAIL  cannot read {args.def_path}: {error}")
        return 1

    # PORTS ON BOND PADS
    # A pad net reaches above Metal5 only at its port, the plate where the bond wire lands. A port
    # shape is excepted only where one plate covers it on the plate's own layer, so a pin via never is.
    excepted = 0
    for pin, layers, box in ports:
        high = [layer for layer in layers if order.get(layer, -1) > order[SIGNAL_TOP]]
        if any(layer not in order for layer in layers):
            offences.append(f"pin {pin} on unknown layer {' '.join(layers)}")
        elif not high:
            continue
        elif len(layers) == 1 and any(layer == layers[0] and inside(box, plate) for layer, plate in plates):
            excepted += 1
        else:
            offences.append(f"pin {pin} {'/'.join(high)} port ({um(box[0], units)}, {um(box[1], units)}) "
                            f"to ({um(box[2], units)}, {um(box[3], units)}), not on a {BOND_PAD} plate")

    # RESULT
    for offence in offences:
        print(f"FAIL  {offence}")
    counts = nets.counts
    print(f"scanned {counts['nets']} nets ({counts['unrouted']} without wires, {counts['supply']} supply nets "
          f"not judged): {counts['wires']} wire segments, {counts['vias']} vias, {counts['patches']} patches; "
          f"{len(ports)} port shapes, {excepted} excepted as {BOND_PAD} plates ({len(plates)} plates placed); "
          f"{time.monotonic() - started:.1f} s")
    if offences:
        print(f"top layer check: {len(offences)} shape{'s' if len(offences) > 1 else ''} above {SIGNAL_TOP}")
        return 1
    print(f"top layer check: passed, nothing above {SIGNAL_TOP} but bond pad plates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
