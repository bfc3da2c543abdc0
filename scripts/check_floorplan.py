#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

DIE_ASPECT = (3.4, 3.6)
START_UTILIZATION = 0.45

# The placed design carries the placer's repair buffers, tie cells and the
# scan enable tree on top of the scan netlist that sized the outline, which
# adds seven to ten points. The window opens three points below the start,
# so that it fails a placement that stands far below it.
PLACED_UTILIZATION = (0.42, 0.58)

LINE_BUFFER_MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
TABLE_MACRO = "sky130_sram_1kbyte_1rw1r_8x1024_8"
MACRO_PLAN = {
    ("west", "north"): {LINE_BUFFER_MACRO: 2},
    ("west", "south"): {LINE_BUFFER_MACRO: 2},
    ("east", "north"): {LINE_BUFFER_MACRO: 1},
    ("east", "south"): {TABLE_MACRO: 2},
}

# Port 0 lies on the south edge, so north-row macros keep it there and
# south-row macros are mirrored top to bottom; either may also be mirrored
# left to right. A turn by 90 degrees is never allowed.
ROW_ORIENTATIONS = {"north": {"N", "FN"}, "south": {"FS", "S"}}
TURNED = {"E", "W", "FE", "FW"}

# A row stands off its core edge by less than one 6.9 um step of the routing
# grid, and a cluster sits at its end of the core.
ROW_EDGE_TOLERANCE_UM = 7.0
EDGE_CORRIDOR_UM = 10.0

SITES = {"unithd": (0.46, 2.72), "unithddbl": (0.46, 5.44)}
NORTH_PINS = re.compile(r"^link_")
ROUTING_LAYERS = ["met1", "met2", "met3", "met4", "met5"]

# The router reaches the cells' li1 pins through li1-to-met1 vias, so a
# routed DEF has li1 as the landing of those vias. A li1 wire of any length
# or a li1 patch is still routing on li1.
PIN_ACCESS_LAYER = "li1"
CUT_LAYERS = {"mcon", "via", "via2", "via3", "via4"}

SCAN_CHAINS = 17
CORE_CHAINS = range(0, 16)
LINK_CHAIN = 16
CHAIN_CLOCKS = {chain: "clk_core" for chain in CORE_CHAINS}
CHAIN_CLOCKS[LINK_CHAIN] = "clk_link"
FLOP_MASTER = re.compile(r"^sky130_fd_sc_hd__s?e?df")
SCAN_FLOP_MASTER = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
SYNC_STAGE = re.compile(r"^(.*_sync)[./]stage\[(\d+)\]")

PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ENDCAP",
                    "ENDCAP PRE", "ENDCAP POST", "ENDCAP TOPLEFT", "ENDCAP TOPRIGHT",
                    "ENDCAP BOTTOMLEFT", "ENDCAP BOTTOMRIGHT"}

# The derivative in macro columns takes its arrangement from the flow
# settings. Its die may be no larger than the block's.
COLUMN_DIE_ASPECT = (1.4, 1.6)
COLUMN_DIE_AREA = 2927309.0
MACRO_KINDS = {"line_buffer": LINE_BUFFER_MACRO, "table": TABLE_MACRO}
SETTING_ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
PORT0_NORTH = {"FS", "S"}

# The column macros are mirrored so that the port 0 pins of the master's west
# edge face the middle region.
COLUMN_ORIENTATIONS = {"west": {"FN", "S"}, "east": {"N", "FS"}}

PIN_ORDER = {
    "south": [f"scan_in[{i}]" for i in range(17)] + [f"res_data[{i}]" for i in range(32)] +
             ["res_valid", "res_ready", "rst_core_n", "clk_core", "clk_link", "rst_link_n",
              "test_mode", "scan_en"] +
             [f"res_data[{i}]" for i in range(32, 64)] + [f"scan_out[{i}]" for i in range(17)],
    "north": ["link_valid"] + [f"link_data[{i}]" for i in range(32)] + ["link_ready"],
}


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# lef

def read_lef(path, masters, vias):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    current = None
    pin = None
    via = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if via is not None:
                if words[:2] == ["END", via]:
                    via = None
                elif words[0] == "LAYER" and len(words) > 1:
                    vias[via].add(words[1])
                continue
            if words[0] == "VIA" and current is None and len(words) > 1:
                via = words[1]
                vias[via] = set()
            elif words[0] == "MACRO" and current is None:
                current = {"name": words[1], "class": None, "size": None, "pins": {}}
            elif current is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == current["name"]:
                if current["size"] is None or current["class"] is None:
                    raise InputError(f"{path}:{number}: {current['name']} has no SIZE or CLASS")
                masters[current["name"]] = current
                current = None
                pin = None
            elif words[0] == "CLASS" and pin is None:
                current["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                try:
                    current["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: unparsed SIZE: {line.strip()}")
            elif words[0] == "PIN":
                pin = words[1]
                current["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                current["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                current["pins"][pin]["use"] = words[1]
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if current is not None:
        raise InputError(f"{path}: MACRO {current['name']} has no END")
    if via is not None:
        raise InputError(f"{path}: VIA {via} has no END")


# def

class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as text:
            for number, line in enumerate(text, 1):
                for match in re.finditer(r'"[^"]*"|\S+', line):
                    word = match.group(0)
                    if word.startswith("#"):
                        break
                    self.items.append((word, number))
        self.position = 0

    def done(self):
        return self.position >= len(self.items)

    def peek(self):
        return self.items[self.position][0] if not self.done() else None

    def line(self):
        return self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0

    def next(self):
        if self.done():
            raise InputError(f"{self.path}: file ends inside a statement")
        word = self.items[self.position][0]
        self.position += 1
        return word

    def statement(self):
        start = self.line()
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words, start
            if word.endswith(";") and len(word) > 1 and not word.startswith('"'):
                words.append(word[:-1])
                return words, start
            words.append(word)

    def fail(self, message, line=None):
        raise InputError(f"{self.path}:{line or self.line()}: {message}")


SIMPLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
                     "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES",
                    "BLOCKAGES", "SCANCHAINS", "GROUPS", "FILLS", "STYLES", "COMPONENTMASKSHIFT",
                    "BEGINEXT"}
COMPONENT_KEYS = {"PLACED", "FIXED", "COVER", "UNPLACED", "HALO", "SOURCE", "WEIGHT", "REGION",
                  "EEQMASTER", "MASKSHIFT", "PROPERTY", "ROUTEHALO", "GENERATE"}
PIN_KEYS = {"NET", "DIRECTION", "USE", "SPECIAL", "PORT", "LAYER", "POLYGON", "VIA", "PLACED",
            "FIXED", "COVER", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
            "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
            "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
            "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
            "ANTENNAPINMAXCUTCAR", "MASK", "SPACING", "DESIGNRULEWIDTH"}
PORT_KEYS = {"LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"}
WIRE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
ROUTE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_KEYS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY", "SHIELDNET", "FIXEDBUMP",
            "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP", "XTALK", "VPIN"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def point(words, index, scale, tokens, line):
    try:
        if words[index] != "(" or words[index + 3] != ")":
            raise ValueError
        return float(words[index + 1]) / scale, float(words[index + 2]) / scale
    except (IndexError, ValueError):
        tokens.fail("expected a point ( x y )", line)


def parse_component(words, scale, tokens, line):
    if len(words) < 3 or words[0] != "-":
        tokens.fail("unparsed component: " + " ".join(words[:4]), line)
    component = {"name": unescape(words[1]), "master": words[2], "status": None,
                 "origin": None, "orient": None, "halo": None}
    index = 3
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        key = words[index + 1] if index + 1 < len(words) else ""
        if key not in COMPONENT_KEYS:
            tokens.fail(f"unparsed component attribute + {key}", line)
        if key in ("PLACED", "FIXED", "COVER"):
            component["status"] = key
            component["origin"] = point(words, index + 2, scale, tokens, line)
            component["orient"] = words[index + 6]
            index += 7
        elif key == "UNPLACED":
            component["status"] = key
            index += 2
        elif key == "HALO":
            values = words[index + 2:index + 7]
            if values and values[0] == "SOFT":
                values = values[1:]
            try:
                component["halo"] = tuple(float(v) / scale for v in values[:4])
            except ValueError:
                tokens.fail("unparsed HALO", line)
            index += 2
        else:
            index += 2
    return component


def transform(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def parse_pin(words, scale, tokens, line):
    if len(words) < 2 or words[0] != "-":
        tokens.fail("unparsed pin: " + " ".join(words[:4]), line)
    pin = {"name": unescape(words[1]), "direction": None, "use": "SIGNAL", "special": False,
           "ports": []}
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        key = words[index + 1] if index + 1 < len(words) else ""
        if key not in PIN_KEYS:
            tokens.fail(f"unparsed pin attribute + {key}", line)
        if key == "PORT" or (port is None and key in PORT_KEYS):
            port = {"shapes": [], "origin": None, "orient": None}
            pin["ports"].append(port)
        if key == "DIRECTION":
            pin["direction"] = words[index + 2]
        elif key == "USE":
            pin["use"] = words[index + 2]
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "LAYER":
            layer = words[index + 2]
            cursor = index + 3
            while cursor < len(words) and words[cursor] != "(":
                cursor += 1
            first = point(words, cursor, scale, tokens, line)
            second = point(words, cursor + 4, scale, tokens, line)
            port["shapes"].append((layer, first, second))
            index = cursor + 8
            continue
        elif key == "POLYGON":
            port["shapes"].append((words[index + 2], None, None))
        elif key in ("PLACED", "FIXED", "COVER"):
            port["origin"] = point(words, index + 2, scale, tokens, line)
            port["orient"] = words[index + 6]
        index += 2
    for port in pin["ports"]:
        boxes = []
        for layer, first, second in port["shapes"]:
            if first is None or port["origin"] is None:
                continue
            corners = [transform(x, y, port["orient"]) for x, y in (first, second)]
            xs = [port["origin"][0] + c[0] for c in corners]
            ys = [port["origin"][1] + c[1] for c in corners]
            boxes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        port["boxes"] = boxes
    return pin


def parse_net(words, tokens, line, special):
    if len(words) < 2 or words[0] != "-":
        tokens.fail("unparsed net: " + " ".join(words[:4]), line)
    net = {"name": unescape(words[1]), "pins": [], "layers": set()}
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] == "(":
            try:
                end = words.index(")", index)
            except ValueError:
                tokens.fail("unclosed ( in a net", line)
            inside = words[index + 1:end]
            if len(inside) < 2:
                tokens.fail("unparsed net connection", line)
            net["pins"].append((unescape(inside[0]), unescape(inside[1])))
            index = end + 1
        elif words[index] == "MUSTJOIN":
            index += 1
        else:
            tokens.fail(f"unparsed net connection {words[index]}", line)
    if not special:
        net["routes"] = parse_routes(words, index, tokens, line)
        return net
    while index < len(words):
        word = words[index]
        if word in WIRE_STARTS and index + 1 < len(words):
            net["layers"].add(words[index + 1])
        elif word in ("RECT", "POLYGON") and index > 0 and words[index - 1] == "+":
            net["layers"].add(words[index + 1])
        elif word == "SHIELD" and words[index - 1] == "+":
            net["layers"].add(words[index + 2])
        index += 1
    return net


def route_point(words, index, previous, tokens, line):
    try:
        end = words.index(")", index)
    except ValueError:
        tokens.fail("unclosed ( in a route", line)
    inside = words[index + 1:end]
    if len(inside) not in (2, 3):
        tokens.fail("unparsed route point", line)
    values = []
    for axis, value in enumerate(inside[:2]):
        if value == "*" and previous is not None:
            values.append(previous[axis])
        elif re.fullmatch(r"-?\d+", value):
            values.append(int(value))
        else:
            tokens.fail(f"unparsed route coordinate {value}", line)
    return tuple(values), end + 1


# Each route is (layer, length in database units, patches, vias).
def parse_routes(words, index, tokens, line):
    routes = []
    route = None
    previous = None
    while index < len(words):
        word = words[index]
        if word == "+":
            key = words[index + 1] if index + 1 < len(words) else ""
            if key in ROUTE_STATUS:
                word, index = "NEW", index + 1
            elif key not in NET_KEYS:
                tokens.fail(f"unparsed net attribute + {key}", line)
            else:
                if key == "VPIN" and words[index + 3:index + 4] == ["LAYER"]:
                    routes.append([words[index + 4], 0, 1, []])
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
                route = None
                continue
        if word == "NEW":
            if index + 1 >= len(words):
                tokens.fail("route without a layer", line)
            route = [words[index + 1], 0, 0, []]
            routes.append(route)
            previous = None
            index += 2
        elif route is None:
            tokens.fail(f"unparsed net wiring {word}", line)
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word in ("(", "VIRTUAL"):
            virtual = word == "VIRTUAL"
            point, index = route_point(words, index + virtual, previous, tokens, line)
            if previous is not None and not virtual:
                route[1] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
        elif word == "RECT":
            if words[index + 1:index + 2] != ["("] or words[index + 6:index + 7] != [")"]:
                tokens.fail("unparsed RECT in a route", line)
            route[2] += 1
            index += 7
        elif previous is not None and re.fullmatch(r"[A-Za-z_][\w.$\[\]/-]*", word):
            route[3].append(word)
            index += 1
            if index < len(words) and words[index] in ORIENTATIONS:
                index += 1
        else:
            tokens.fail(f"unparsed net wiring {word}", line)
    return [tuple(route[:3]) + (tuple(route[3]),) for route in routes]


def parse_via(words, tokens, line):
    if len(words) < 2 or words[0] != "-":
        tokens.fail("unparsed via: " + " ".join(words[:4]), line)
    layers = set()
    for index, word in enumerate(words[:-1]):
        if words[index - 1] != "+":
            continue
        if word == "LAYERS":
            layers |= set(words[index + 1:index + 4])
        elif word in ("RECT", "POLYGON"):
            layers.add(words[index + 1])
    if not layers:
        tokens.fail(f"via {words[1]} without layers", line)
    return words[1], layers


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    tokens = Tokens(path)
    design = {"scale": None, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "special_layers": set(), "vias": {}, "sections": set()}
    ended = False
    while not tokens.done():
        keyword = tokens.peek()
        line = tokens.line()
        if keyword == "END":
            tokens.next()
            if tokens.next() != "DESIGN":
                tokens.fail("END outside a section", line)
            ended = True
            if not tokens.done():
                tokens.fail("text after END DESIGN")
            break
        if keyword in SIMPLE_STATEMENTS:
            words, line = tokens.statement()
            if keyword == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"]:
                    tokens.fail("unparsed UNITS", line)
                design["scale"] = float(words[3])
            elif keyword == "DIEAREA":
                if design["scale"] is None:
                    tokens.fail("DIEAREA before UNITS", line)
                points = [point(words, i, design["scale"], tokens, line) for i in range(1, len(words), 4)]
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                design["rows"].append(words)
            continue
        if keyword in SKIPPED_SECTIONS:
            design["sections"].add(keyword)
            closing = "ENDEXT" if keyword == "BEGINEXT" else None
            tokens.next()
            while True:
                word = tokens.next()
                if closing and word == closing:
                    break
                if word == "END" and tokens.peek() == keyword:
                    tokens.next()
                    break
            continue
        if keyword in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            if design["scale"] is None:
                tokens.fail(f"{keyword} before UNITS")
            design["sections"].add(keyword)
            words, line = tokens.statement()
            try:
                count = int(words[1])
            except (IndexError, ValueError):
                tokens.fail(f"unparsed {keyword} count", line)
            found = 0
            while True:
                if tokens.peek() == "END":
                    tokens.next()
                    if tokens.next() != keyword:
                        tokens.fail(f"{keyword} section not closed")
                    break
                words, line = tokens.statement()
                found += 1
                if keyword == "COMPONENTS":
                    component = parse_component(words, design["scale"], tokens, line)
                    design["components"][component["name"]] = component
                elif keyword == "PINS":
                    pin = parse_pin(words, design["scale"], tokens, line)
                    design["pins"][pin["name"]] = pin
                elif keyword == "VIAS":
                    name, layers = parse_via(words, tokens, line)
                    design["vias"][name] = layers
                elif keyword == "NETS":
                    net = parse_net(words, tokens, line, False)
                    design["nets"][net["name"]] = net
                else:
                    net = parse_net(words, tokens, line, True)
                    design["special_layers"] |= net["layers"]
            if found != count:
                tokens.fail(f"{keyword} declares {count} entries and holds {found}")
            continue
        tokens.fail(f"unparsed statement {keyword}")
    if not ended:
        raise InputError(f"{path}: no END DESIGN")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in design["sections"]:
            raise InputError(f"{path}: no {section} section")
    if design["die"] is None:
        raise InputError(f"{path}: no DIEAREA")
    if not design["rows"]:
        raise InputError(f"{path}: no ROW, so no core area")
    design["core"] = core_from_rows(design, tokens)
    return design


def core_from_rows(design, tokens):
    xs = []
    ys = []
    sites = []
    for words in design["rows"]:
        try:
            x = float(words[3]) / design["scale"]
            y = float(words[4]) / design["scale"]
            columns = int(words[words.index("DO") + 1])
            step_x = float(words[words.index("STEP") + 1]) / design["scale"]
        except (ValueError, IndexError):
            raise InputError(f"{tokens.path}: unparsed ROW {' '.join(words)}")
        if words[2] not in SITES:
            raise InputError(f"{tokens.path}: ROW on unknown site {words[2]}")
        width, height = SITES[words[2]]
        sites.append((width, height))
        xs += [x, x + max(columns * step_x, width)]
        ys += [y, y + height]
    design["site"] = min(sites, key=lambda site: site[1])
    return (min(xs), min(ys), max(xs), max(ys))


# flow settings

MAKE_ASSIGNMENT = re.compile(r"^(?:(export|override)\s+)*([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|::=|\+=|=)\s*(.*)$")
MAKE_CONDITIONAL = re.compile(r"^(ifeq|ifneq|ifdef|ifndef)\b|^(else|endif)\b")
MAKE_INCLUDE = re.compile(r"^-?include\s")
MAKE_EXPORT = re.compile(r"^export(\s+[A-Za-z_][A-Za-z0-9_]*)*\s*$")


def read_config(paths):
    config = {"path": ", ".join(paths), "variables": {}, "conditional": set()}
    for path in paths:
        read_config_file(config, path)
    return config


def read_config_file(config, path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    variables = config["variables"]
    depth = 0
    with open(path) as settings:
        lines = settings.read().split("\n")
    number = 0
    while number < len(lines):
        start = number + 1
        line = lines[number]
        number += 1
        while line.endswith("\\") and number < len(lines):
            line = line[:-1] + " " + lines[number]
            number += 1
        text = line.split("#", 1)[0].strip() if not line.lstrip().startswith("\t") else line.strip()
        if not text:
            continue
        condition = MAKE_CONDITIONAL.match(text)
        if condition:
            if condition.group(1):
                depth += 1
            elif condition.group(2) == "endif":
                depth -= 1
            continue
        if MAKE_INCLUDE.match(text) or MAKE_EXPORT.match(text):
            continue
        assignment = MAKE_ASSIGNMENT.match(text)
        if not assignment:
            raise InputError(f"{path}:{start}: unparsed line: {text}")
        name, operator, value = assignment.group(2), assignment.group(3), assignment.group(4).strip()
        if depth > 0:
            config["conditional"].add(name)
        elif operator in ("=", ":=", "::="):
            config["conditional"].discard(name)
        if operator == "+=" and name in variables:
            variables[name] = variables[name] + " " + value
        elif operator == "?=" and name in variables:
            pass
        else:
            variables[name] = value


def config_value(config, name):
    if name in config["conditional"]:
        raise InputError(f"{config['path']}: {name} is set under a condition")
    if name not in config["variables"]:
        return None
    return expand(config, config["variables"][name], set([name]))


def expand(config, value, seen):
    def replace(match):
        inner = match.group(1) or match.group(2)
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", inner):
            raise InputError(f"{config['path']}: can't expand $({inner})")
        if inner in seen:
            raise InputError(f"{config['path']}: {inner} refers to itself")
        if inner in config["variables"]:
            return expand(config, config["variables"][inner], seen | {inner})
        if inner in os.environ:
            return os.environ[inner]
        raise InputError(f"{config['path']}: {inner} is not set")
    return re.sub(r"\$\(([^()]*)\)|\$\{([^{}]*)\}", replace, value)


# scan chains

def read_chains(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    chains = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if not chains and words[:2] == ["chain", "order"] and len(words) == 3:
                continue
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise InputError(f"{path}:{number}: unparsed line: {text}")
            chain, order = int(words[0]), int(words[1])
            if order in chains.setdefault(chain, {}):
                raise InputError(f"{path}:{number}: chain {chain} has two flops at {order}")
            chains[chain][order] = unescape(words[2])
    if not chains:
        raise InputError(f"{path}: no chain")
    ordered = {}
    for chain, flops in chains.items():
        orders = sorted(flops)
        if orders != list(range(orders[0], orders[0] + len(orders))) or orders[0] not in (0, 1):
            raise InputError(f"{path}: chain {chain} has gaps in its order")
        ordered[chain] = [flops[order] for order in orders]
    return ordered


# scan netlist

VERILOG_TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*|\"[^\"]*\"|"
                           r"[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S", re.S)
VERILOG_DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                        "assign", "parameter", "localparam", "defparam", "timeunit", "timeprecision"}


def read_netlist(path, masters):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    with open(path) as netlist:
        source = netlist.read()
    statements = []
    words = []
    for match in VERILOG_TOKEN.finditer(source):
        word = match.group(0)
        if word[:2] in ("//", "/*", "(*") or word.startswith("`"):
            continue
        if word == "endmodule":
            if words:
                break
            statements.append([(word, match.start())])
        elif word == ";":
            statements.append(words)
            words = []
        else:
            words.append((word, match.start()))
    if words:
        line = source.count("\n", 0, words[0][1]) + 1
        raise InputError(f"{path}:{line}: statement without an end: {' '.join(w for w, _ in words[:4])}")

    found = {"cells": 0.0, "count": 0, "macros": 0, "physical": 0}
    modules = 0
    unknown = set()
    for statement in statements:
        if not statement:
            continue
        first = statement[0][0]
        if first in ("module", "macromodule"):
            modules += 1
            continue
        if first == "endmodule" or first in VERILOG_DECLARATIONS:
            continue
        names = [word for word, _ in statement]
        index = 1
        if names[index:index + 1] == ["#"]:
            depth = 0
            for index in range(2, len(names)):
                depth += {"(": 1, ")": -1}.get(names[index], 0)
                if depth == 0:
                    break
            index += 1
        if len(names) < index + 3 or names[index + 1] != "(" or names[-1] != ")" or \
                not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", names[index]):
            line = source.count("\n", 0, statement[0][1]) + 1
            raise InputError(f"{path}:{line}: unparsed statement: {' '.join(names[:4])}")
        master = masters.get(unescape(first))
        if master is None:
            unknown.add(first)
        elif master["class"].startswith("BLOCK"):
            found["macros"] += 1
        elif master["class"] in PHYSICAL_CLASSES:
            found["physical"] += 1
        else:
            found["cells"] += master["size"][0] * master["size"][1]
            found["count"] += 1
    if modules != 1:
        raise InputError(f"{path}: {modules} modules, where a flat netlist has one")
    if unknown:
        raise InputError(f"{path}: no LEF gives the masters {listing(sorted(unknown))}")
    if found["count"] == 0:
        raise InputError(f"{path}: no standard cell")
    return found


# geometry

def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in TURNED:
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


# checks

class Report:
    def __init__(self):
        self.failed = False

    def line(self, passed, name, text):
        self.failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} {name:<18} {text}")

    def not_run(self, names, reason):
        for name in names:
            self.line(False, name, f"not run: {reason}")


def listing(items, limit=6):
    items = list(items)
    shown = ", ".join(str(item) for item in items[:limit])
    return shown + (f" and {len(items) - limit} more" if len(items) > limit else "")


class Layout:
    def __init__(self, design, masters, vias):
        self.design = design
        self.masters = masters
        self.vias = vias
        missing = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
        if missing:
            raise InputError(f"no LEF gives the masters {listing(missing)}")
        unplaced = [c["name"] for c in design["components"].values()
                    if c["status"] not in ("PLACED", "FIXED", "COVER")]
        if unplaced:
            raise InputError(f"{len(unplaced)} components are not placed: {listing(unplaced)}")
        self.die = design["die"]
        self.core = design["core"]
        self.macros = [c for c in design["components"].values() if masters[c["master"]]["class"].startswith("BLOCK")]
        self.cells = [c for c in design["components"].values() if masters[c["master"]]["class"].startswith("CORE")]
        self.by_pin = {}
        for net in design["nets"].values():
            for instance, pin in net["pins"]:
                self.by_pin[(instance, pin)] = net

    def place(self, macro):
        box = component_box(macro, self.masters)
        middle_x = (self.die[0] + self.die[2]) / 2
        middle_y = (self.core[1] + self.core[3]) / 2
        cluster = "west" if (box[0] + box[2]) / 2 < middle_x else "east"
        row = "north" if (box[1] + box[3]) / 2 > middle_y else "south"
        return box, cluster, row

    def driver(self, net):
        for instance, pin in net["pins"]:
            if instance == "PIN":
                port = self.design["pins"].get(pin)
                if port and port["direction"] == "INPUT":
                    return ("PIN", pin)
                continue
            component = self.design["components"].get(instance)
            if component is None:
                continue
            pins = self.masters[component["master"]]["pins"]
            if pins.get(pin, {}).get("direction") == "OUTPUT":
                return (instance, pin)
        return None

    def single_input(self, instance):
        master = self.masters[self.design["components"][instance]["master"]]
        inputs = [name for name, pin in master["pins"].items()
                  if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")]
        outputs = [name for name, pin in master["pins"].items()
                   if pin["direction"] == "OUTPUT" and pin["use"] not in ("POWER", "GROUND")]
        if FLOP_MASTER.match(master["name"]) or len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0]

    def source(self, instance, pin, through_gates=False):
        for _ in range(64):
            net = self.by_pin.get((instance, pin))
            if net is None:
                return None
            found = self.driver(net)
            if found is None or found[0] == "PIN":
                return found
            instance, pin = found
            master = self.design["components"][instance]["master"]
            passing = self.single_input(instance)
            if through_gates and passing is None and "clkp" in master and "CLK" in self.masters[master]["pins"]:
                passing = "CLK"
            if passing is None:
                return found
            pin = passing
        return None


def check_outline(report, layout, limits=DIE_ASPECT):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    aspect = width / height
    report.line(limits[0] <= aspect <= limits[1], "die_aspect",
                f"{aspect:.3f} ({width:.2f} x {height:.2f} um; {limits[0]} to {limits[1]})")


def check_die_area(report, layout):
    area = (layout.die[2] - layout.die[0]) * (layout.die[3] - layout.die[1])
    report.line(area <= COLUMN_DIE_AREA, "die_area",
                f"{area:.0f} um2 (the block's die {COLUMN_DIE_AREA:.0f} um2 at most)")


def halo_of(component, config_halo):
    if component["halo"] is not None:
        left, bottom, right, top = component["halo"]
        return left, bottom, right, top
    halo_x, halo_y = config_halo
    return halo_x, halo_y, halo_x, halo_y


def config_halo(config):
    for name in ("MACRO_HALO", "MACRO_PLACE_HALO"):
        value = config_value(config, name)
        if value is not None:
            try:
                numbers = [float(v) for v in value.split()]
            except ValueError:
                raise InputError(f"{config['path']}: {name} is not a number pair: {value}")
            if len(numbers) == 1:
                numbers = numbers * 2
            if len(numbers) != 2:
                raise InputError(f"{config['path']}: {name} is not a number pair: {value}")
            return tuple(numbers)
    return None


def keepout_boxes(layout, halo):
    boxes = []
    for macro in layout.macros:
        box = component_box(macro, layout.masters)
        left, bottom, right, top = halo_of(macro, halo)
        boxes.append((macro, box, (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
    return boxes


def check_start_utilization(report, layout, config):
    found = []
    for name in ("START_UTILIZATION", "CORE_UTILIZATION"):
        value = config_value(config, name)
        if value is None:
            continue
        try:
            number = float(value)
        except ValueError:
            report.line(False, "start_utilization", f"{name} = {value} is not a number")
            return
        fraction = number / 100 if number > 1 else number
        found.append(f"{name} = {value}")
        if abs(fraction - START_UTILIZATION) > 1e-6:
            report.line(False, "start_utilization", f"{name} = {value}, the plan starts at {START_UTILIZATION}")
            return
    for name, box in (("DIE_AREA", layout.die), ("CORE_AREA", layout.core)):
        value = config_value(config, name)
        if value is None:
            continue
        try:
            numbers = [float(v) for v in value.split()]
        except ValueError:
            numbers = []
        if len(numbers) != 4:
            report.line(False, "start_utilization", f"{name} = {value} is not four numbers")
            return
        if max(abs(a - b) for a, b in zip(numbers, box)) > 0.01:
            report.line(False, "start_utilization", f"{name} = {value}, the layout has {box}")
            return
        found.append(f"{name} = {value}")
    if not found:
        report.line(False, "start_utilization", "the flow settings give neither a start utilization nor the outline")
        return
    report.line(True, "start_utilization", "; ".join(found))


def check_utilization(report, layout, halo):
    core = layout.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    kept = [clip(outer, core) for _, _, outer in keepout_boxes(layout, halo)]
    kept = [box for box in kept if box[0] < box[2] and box[1] < box[3]]
    free = core_area - union_area(kept)
    cells = 0.0
    for cell in layout.cells:
        master = layout.masters[cell["master"]]
        if master["class"] in PHYSICAL_CLASSES:
            continue
        cells += master["size"][0] * master["size"][1]
    utilization = cells / free if free > 0 else float("inf")
    low, high = PLACED_UTILIZATION
    report.line(low <= utilization <= high, "utilization",
                f"{100 * utilization:.1f}% ({cells:.0f} um2 of cells in {free:.0f} um2 beside macros and halos; "
                f"{100 * low:.0f}% to {100 * high:.0f}%)")


def check_macro_orientation(report, layout):
    faults = []
    for macro in sorted(layout.macros, key=lambda m: m["name"]):
        _, _, row = layout.place(macro)
        if macro["orient"] in TURNED:
            faults.append(f"{macro['name']} turned ({macro['orient']})")
        elif macro["orient"] not in ROW_ORIENTATIONS[row]:
            faults.append(f"{macro['name']} {macro['orient']} in the {row} row turns port 0 away from the channel")
    report.line(not faults and bool(layout.macros), "macro_orientation",
                listing(faults) if faults else
                (f"none of {len(layout.macros)} macros turned" if layout.macros else "no macro found"))


def describe(counts):
    return " and ".join(f"{count} {master}" for master, count in sorted(counts.items())) or "nothing"


def check_macro_rows(report, layout):
    counts = {}
    faults = []
    for macro in layout.macros:
        box, cluster, row = layout.place(macro)
        key = (cluster, row)
        counts.setdefault(key, {}).setdefault(macro["master"], 0)
        counts[key][macro["master"]] += 1
        if row == "north" and layout.core[3] - box[3] > ROW_EDGE_TOLERANCE_UM:
            faults.append(f"{macro['name']} stands {layout.core[3] - box[3]:.1f} um below the core's north edge")
        if row == "south" and box[1] - layout.core[1] > ROW_EDGE_TOLERANCE_UM:
            faults.append(f"{macro['name']} stands {box[1] - layout.core[1]:.1f} um above the core's south edge")
    for cluster, side, edge in (("west", 0, layout.core[0]), ("east", 2, layout.core[2])):
        members = [component_box(m, layout.masters) for m in layout.macros if layout.place(m)[1] == cluster]
        if not members:
            continue
        outer = min(b[0] for b in members) if side == 0 else max(b[2] for b in members)
        if abs(outer - edge) > ROW_EDGE_TOLERANCE_UM:
            faults.append(f"the {cluster} cluster stands {abs(outer - edge):.1f} um off the core's {cluster} edge")
    for key in sorted(set(counts) | set(MACRO_PLAN)):
        want = MACRO_PLAN.get(key, {})
        have = counts.get(key, {})
        if want != have:
            faults.append(f"{key[0]} {key[1]} row holds {describe(have)}, the plan {describe(want)}")
    shown = ", ".join(f"{c} {r}: {sum(n.values())}" for (c, r), n in sorted(counts.items()))
    report.line(not faults, "macro_rows", listing(faults) if faults else shown)


def check_keepout(report, layout, halo):
    faults = []
    boxes = keepout_boxes(layout, halo)
    for macro, box, outer in boxes:
        corridor = min(box[0] - layout.die[0], box[1] - layout.die[1],
                       layout.die[2] - box[2], layout.die[3] - box[3])
        if corridor < EDGE_CORRIDOR_UM - 0.005:
            faults.append(f"{macro['name']} {corridor:.2f} um from the die edge")
        for other, other_box, _ in boxes:
            if other is not macro and overlap(outer, other_box):
                faults.append(f"{other['name']} inside the halo of {macro['name']}")
    intruders = []
    for cell in layout.cells:
        cell_box = component_box(cell, layout.masters)
        for macro, _, outer in boxes:
            if overlap(cell_box, outer):
                intruders.append(f"{cell['name']} in the halo of {macro['name']}")
                break
    faults += intruders
    sizes = sorted({halo_of(m, halo) for m in layout.macros})
    report.line(not faults, "macro_keepout",
                listing(faults) if faults else
                f"no cell in the halos {listing(sizes)}; every macro {EDGE_CORRIDOR_UM:.0f} um or more from the die edge")


def pin_edges(layout, pin, tolerance=0.01):
    edges = set()
    die = layout.die
    for port in pin["ports"]:
        for _, box in port["boxes"]:
            if box[3] >= die[3] - tolerance:
                edges.add("north")
            if box[1] <= die[1] + tolerance:
                edges.add("south")
            if box[0] <= die[0] + tolerance:
                edges.add("west")
            if box[2] >= die[2] - tolerance:
                edges.add("east")
    return edges


def signal_pins(layout):
    return [p for p in layout.design["pins"].values()
            if not p["special"] and p["use"] not in ("POWER", "GROUND")]


def check_pin_sides(report, layout):
    faults = []
    pins = signal_pins(layout)
    north = 0
    for pin in sorted(pins, key=lambda p: p["name"]):
        want = "north" if NORTH_PINS.match(pin["name"]) else "south"
        north += want == "north"
        edges = pin_edges(layout, pin)
        if not any(port["origin"] for port in pin["ports"]):
            faults.append(f"{pin['name']} not placed")
        elif edges != {want}:
            faults.append(f"{pin['name']} on {'/'.join(sorted(edges)) or 'no edge'}, not {want}")
    if north == 0:
        faults.append("no link pin")
    report.line(not faults, "pin_sides",
                listing(faults) if faults else f"{north} link pins north, {len(pins) - north} others south")


def check_pin_span(report, layout):
    west = [component_box(m, layout.masters)[2] for m in layout.macros if layout.place(m)[1] == "west"]
    east = [component_box(m, layout.masters)[0] for m in layout.macros if layout.place(m)[1] == "east"]
    low = max(west) if west else layout.core[0]
    high = min(east) if east else layout.core[2]
    faults = []
    for pin in sorted(signal_pins(layout), key=lambda p: p["name"]):
        for port in pin["ports"]:
            for _, box in port["boxes"]:
                if box[0] < low or box[2] > high:
                    faults.append(f"{pin['name']} at x {box[0]:.1f}")
                    break
    report.line(not faults, "pin_span",
                listing(faults) if faults else f"every pin between the clusters, x {low:.1f} to {high:.1f} um")


def column_plan(config):
    plan = {"channel": None}
    for side, name in (("west", "MACRO_COLUMN_WEST"), ("east", "MACRO_COLUMN_EAST")):
        value = config_value(config, name)
        if not value:
            raise InputError(f"{config['path']}: {name} is not set")
        plan[side] = []
        for entry in value.split():
            fields = entry.split(":")
            if len(fields) != 2 or fields[0] not in MACRO_KINDS or fields[1] not in SETTING_ORIENTATIONS:
                raise InputError(f"{config['path']}: {name} entry {entry} is not kind:orientation")
            plan[side].append((fields[0], SETTING_ORIENTATIONS[fields[1]]))
    value = config_value(config, "MACRO_PAIR") or ""
    fields = value.split(":")
    if len(fields) != 3 or fields[0] not in MACRO_KINDS or fields[1] not in SETTING_ORIENTATIONS or \
            fields[2] not in ("north", "south"):
        raise InputError(f"{config['path']}: MACRO_PAIR = {value} is not kind:orientation:edge")
    plan["pair"] = [(fields[0], SETTING_ORIENTATIONS[fields[1]])]
    plan["pair_edge"] = fields[2]
    value = config_value(config, "MACRO_CHANNEL")
    try:
        plan["channel"] = float(value)
    except (TypeError, ValueError):
        raise InputError(f"{config['path']}: MACRO_CHANNEL = {value} is not a number")
    return plan


# Instances of each kind are taken in name order: west column from the south,
# east column from the south, then the pair.
def column_places(layout, plan):
    faults = []
    instances = {kind: sorted((m for m in layout.macros if m["master"] == master), key=lambda m: m["name"])
                 for kind, master in MACRO_KINDS.items()}
    others = sorted(m["name"] for m in layout.macros if m["master"] not in MACRO_KINDS.values())
    if others:
        faults.append(f"macros of no planned kind: {listing(others)}")
    places = []
    for column in ("west", "east", "pair"):
        for index, (kind, orient) in enumerate(plan[column]):
            if not instances[kind]:
                faults.append(f"no {kind} macro left for the {column if column == 'pair' else column + ' column'}")
                continue
            macro = instances[kind].pop(0)
            places.append({"macro": macro, "kind": kind, "orient": orient, "column": column, "index": index,
                           "box": component_box(macro, layout.masters)})
    for kind, left in instances.items():
        if left:
            faults.append(f"{kind} macros beyond the plan: {listing(m['name'] for m in left)}")
    return places, faults


def short_name(macro):
    return macro["name"].replace(".u_macro", "")


def check_column_orientation(report, places, faults):
    faults = list(faults)
    for place in places:
        macro = place["macro"]
        if macro["orient"] in TURNED:
            faults.append(f"{macro['name']} turned ({macro['orient']})")
        elif macro["orient"] != place["orient"]:
            faults.append(f"{macro['name']} {macro['orient']}, the plan {place['orient']}")
        elif place["column"] in COLUMN_ORIENTATIONS and \
                macro["orient"] not in COLUMN_ORIENTATIONS[place["column"]]:
            faults.append(f"{macro['name']} {macro['orient']} in the {place['column']} column turns its "
                          f"port 0 west-edge pins away from the middle")
    shown = "; ".join(f"{column} {' '.join(p['macro']['orient'] for p in places if p['column'] == column)}"
                      for column in ("west", "east", "pair"))
    report.line(not faults and bool(places), "macro_orientation",
                listing(faults) if faults else
                (f"none of {len(places)} macros turned, each as planned ({shown})" if places else "no macro found"))


def column_of(box, core):
    if abs(box[0] - core[0]) <= ROW_EDGE_TOLERANCE_UM:
        return "west"
    if abs(core[2] - box[2]) <= ROW_EDGE_TOLERANCE_UM:
        return "east"
    return "middle"


def check_macro_columns(report, layout, places, faults, plan, halo):
    faults = list(faults)
    core = layout.core
    for column in ("west", "east"):
        stack = [p for p in places if p["column"] == column]
        for place in stack:
            found = column_of(place["box"], core)
            if found != column:
                faults.append(f"{place['macro']['name']} in the {found} column, the plan {column} "
                              f"(place {place['index'] + 1} from the south)")
        for lower, upper in zip(stack, stack[1:]):
            if upper["box"][1] < lower["box"][3] - 0.005:
                faults.append(f"{upper['macro']['name']} not above {lower['macro']['name']}")
        if stack and abs(stack[0]["box"][1] - core[1]) > ROW_EDGE_TOLERANCE_UM:
            faults.append(f"{stack[0]['macro']['name']} stands {stack[0]['box'][1] - core[1]:.1f} um off "
                          f"the core's south edge")
        if stack and abs(core[3] - stack[-1]["box"][3]) > ROW_EDGE_TOLERANCE_UM:
            faults.append(f"{stack[-1]['macro']['name']} stands {core[3] - stack[-1]['box'][3]:.1f} um off "
                          f"the core's north edge")

    pair_text = ""
    edge = plan["pair_edge"]
    for place in (p for p in places if p["column"] == "pair"):
        box = place["box"]
        offset = core[3] - box[3] if edge == "north" else box[1] - core[1]
        if abs(offset) > ROW_EDGE_TOLERANCE_UM:
            faults.append(f"{place['macro']['name']} stands {offset:.1f} um off the core's {edge} edge")
        east = [p for p in places if p["column"] == "east"]
        neighbour = (east[-1] if edge == "north" else east[0]) if east else None
        if neighbour is None or neighbour["kind"] != place["kind"]:
            faults.append(f"the east column has no {place['kind']} macro at the {edge} edge for the pair")
            continue
        gap = neighbour["box"][0] - box[2]
        want = halo_of(place["macro"], halo)[2] + halo_of(neighbour["macro"], halo)[0]
        # one site of slack for the placement grid
        if abs(gap - want) > layout.design["site"][0] + 0.005:
            faults.append(f"{place['macro']['name']} {gap:.2f} um west of {neighbour['macro']['name']}, "
                          f"the plan {want:.2f} um")
        pair_text = f"; pair {short_name(place['macro'])} {gap:.1f} um west of {short_name(neighbour['macro'])}"
    spans = []
    for column in ("west", "east"):
        boxes = [p["box"] for p in places if p["column"] == column]
        if boxes:
            spans.append(f"{column} {len(boxes)} from x {min(b[0] for b in boxes):.1f} to "
                         f"{max(b[2] for b in boxes):.1f} um")
    report.line(not faults and bool(places), "macro_columns",
                listing(faults) if faults else
                "; ".join(spans) + f", each flush with its core edges{pair_text} at the {edge} edge")


# Port 0 has its data pins on the master's south edge, so it faces north
# under FS and S.
def check_macro_channels(report, layout, places, plan):
    faults = []
    shown = {}
    core = layout.core
    for place in places:
        macro = place["macro"]
        box = place["box"]
        if macro["orient"] in TURNED:
            faults.append(f"{macro['name']} turned, port 0 not checked")
            continue
        north = macro["orient"] in PORT0_NORTH
        nearest = None
        for other in places:
            other_box = other["box"]
            if other is place or other_box[0] >= box[2] or box[0] >= other_box[2]:
                continue
            gap = other_box[1] - box[3] if north else box[1] - other_box[3]
            if gap >= -0.005 and (nearest is None or gap < nearest[0]):
                nearest = (gap, other["macro"]["name"])
        edge_gap = core[3] - box[3] if north else box[1] - core[1]
        side = "north" if north else "south"
        if nearest is not None and nearest[0] < plan["channel"] - 0.005:
            faults.append(f"port 0 of {macro['name']} faces {nearest[1]} across {nearest[0]:.1f} um")
        elif nearest is None and edge_gap < plan["channel"] - 0.005:
            faults.append(f"port 0 of {macro['name']} faces the core's {side} edge at {edge_gap:.1f} um")
        shown.setdefault(place["column"], []).append(f"{nearest[0]:.1f}" if nearest else "open")
    text = "; ".join(f"{column} {', '.join(widths)}" for column, widths in shown.items())
    report.line(not faults and bool(places), "macro_channels",
                listing(faults) if faults else
                f"port 0 of every macro faces {plan['channel']:g} um or more or the open middle ({text} um)")


def check_column_start_utilization(report, layout, halo, netlist):
    core = layout.core
    width = core[2] - core[0]
    height = core[3] - core[1]
    macros = 0.0
    kept = []
    for _, box, outer in keepout_boxes(layout, halo):
        inside = clip(box, core)
        macros += max(0.0, inside[2] - inside[0]) * max(0.0, inside[3] - inside[1])
        kept.append(clip(outer, core))
    blocked = union_area([box for box in kept if box[0] < box[2] and box[1] < box[3]])
    free = width * height - blocked
    utilization = netlist["cells"] / free if free > 0 else float("inf")

    # The outline is rounded up to whole rows and sites, which moves the start
    # utilization by up to one row of core width and one site of core height.
    site_width, row_height = layout.design["site"]
    tolerance = START_UTILIZATION * (width * row_height + height * site_width) / free if free > 0 else 0.0
    faults = []
    if netlist["macros"] != len(layout.macros):
        faults.append(f"{netlist['macros']} macros in the netlist, {len(layout.macros)} in the layout")
    figures = (f"{100 * utilization:.2f}% ({netlist['cells']:.0f} um2 of {netlist['count']} cells in the scan "
               f"netlist; core {width:.2f} x {height:.2f} um less {macros:.0f} um2 of macros and "
               f"{blocked - macros:.0f} um2 of halos; {100 * START_UTILIZATION:.0f}% within "
               f"{100 * tolerance:.2f} points, a row and a site of the outline)")
    report.line(abs(utilization - START_UTILIZATION) <= tolerance and not faults, "start_utilization",
                "; ".join(faults + [figures]))


def free_spans(layout, halo, edge):
    core = layout.core
    blocked = []
    for _, box, outer in keepout_boxes(layout, halo):
        if (edge == "north" and core[3] - box[3] <= ROW_EDGE_TOLERANCE_UM) or \
                (edge == "south" and box[1] - core[1] <= ROW_EDGE_TOLERANCE_UM):
            blocked.append((max(outer[0], core[0]), min(outer[2], core[2])))
    spans = []
    start = core[0]
    for low, high in sorted(blocked):
        if low > start:
            spans.append((start, low))
        start = max(start, high)
    if start < core[2]:
        spans.append((start, core[2]))
    return spans


def check_column_pin_span(report, layout, halo):
    spans = {}
    for edge in ("north", "south"):
        free = free_spans(layout, halo, edge)
        spans[edge] = max(free, key=lambda span: span[1] - span[0]) if free else None
    faults = []
    counts = {"north": 0, "south": 0}
    for pin in sorted(signal_pins(layout), key=lambda p: p["name"]):
        edges = pin_edges(layout, pin) & set(spans)
        if len(edges) != 1:
            faults.append(f"{pin['name']} on neither the north nor the south edge")
            continue
        edge = edges.pop()
        counts[edge] += 1
        span = spans[edge]
        for port in pin["ports"]:
            for _, box in port["boxes"]:
                if span is None or box[0] < span[0] - 0.005 or box[2] > span[1] + 0.005:
                    faults.append(f"{pin['name']} at x {box[0]:.1f} outside the {edge} span" +
                                  (f" {span[0]:.1f} to {span[1]:.1f} um" if span else ""))
                    break
    shown = ", ".join(f"{edge} {spans[edge][0]:.1f} to {spans[edge][1]:.1f} um ({counts[edge]} pins)"
                      for edge in ("north", "south") if spans[edge])
    report.line(not faults, "pin_span",
                listing(faults) if faults else f"every pin in its edge's widest span beside the macro halos: {shown}")


def check_pin_order(report, layout):
    faults = []
    placed = {"north": [], "south": []}
    for pin in signal_pins(layout):
        edges = pin_edges(layout, pin) & set(placed)
        boxes = [box for port in pin["ports"] for _, box in port["boxes"]]
        if len(edges) == 1 and boxes:
            placed[edges.pop()].append(((boxes[0][0] + boxes[0][2]) / 2, pin["name"]))
    for edge, order in PIN_ORDER.items():
        found = [name for _, name in sorted(placed[edge])]
        missing = [name for name in order if name not in found]
        extra = [name for name in found if name not in order]
        if missing:
            faults.append(f"{len(missing)} pins of the {edge} order not on the {edge} edge: {listing(missing, 3)}")
        if extra:
            faults.append(f"{edge} edge holds {listing(extra, 3)}, not in its order")
        wanted = [name for name in order if name in found]
        seen = [name for name in found if name in order]
        for position, (have, want) in enumerate(zip(seen, wanted)):
            if have != want:
                faults.append(f"{edge} edge: {have} stands where {want} belongs, "
                              f"after {seen[position - 1] if position else 'the west end'}")
                break
    report.line(not faults, "pin_order",
                listing(faults) if faults else
                f"west to east in the block's order: south {len(placed['south'])} pins from "
                f"{PIN_ORDER['south'][0]} to {PIN_ORDER['south'][-1]}, north {len(placed['north'])} from "
                f"{PIN_ORDER['north'][0]} to {PIN_ORDER['north'][-1]}")


def check_routing_layers(report, layout, config):
    faults = []
    settings = []
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        value = config_value(config, name)
        if value is None:
            faults.append(f"{name} not set in {config['path']}")
        elif value not in ROUTING_LAYERS:
            faults.append(f"{name} = {value}")
        else:
            settings.append(f"{name} = {value}")
    minimum = config_value(config, "MIN_ROUTING_LAYER")
    maximum = config_value(config, "MAX_ROUTING_LAYER")
    if minimum in ROUTING_LAYERS and maximum in ROUTING_LAYERS and \
            ROUTING_LAYERS.index(minimum) > ROUTING_LAYERS.index(maximum):
        faults.append(f"MIN_ROUTING_LAYER {minimum} above MAX_ROUTING_LAYER {maximum}")
    for pin in layout.design["pins"].values():
        for port in pin["ports"]:
            for layer, _, _ in port["shapes"]:
                if layer not in ROUTING_LAYERS:
                    faults.append(f"pin {pin['name']} on {layer}")
    for layer in sorted(layout.design["special_layers"] - set(ROUTING_LAYERS)):
        faults.append(f"power grid on {layer}")

    routes = 0
    metal_routes = 0
    landings = 0
    misplaced = {}
    unknown = set()
    for net in layout.design["nets"].values():
        for layer, length, patches, vias in net["routes"]:
            routes += 1
            metals = []
            for via in vias:
                layers = layout.vias.get(via, layout.design["vias"].get(via))
                if layers is None:
                    unknown.add(via)
                    continue
                metal = layers - CUT_LAYERS
                metals.append(metal)
                if metal - set(ROUTING_LAYERS) - {PIN_ACCESS_LAYER} or \
                        (PIN_ACCESS_LAYER in metal and metal != {PIN_ACCESS_LAYER, ROUTING_LAYERS[0]}):
                    misplaced.setdefault(f"via {via}", []).append(net["name"])
                elif PIN_ACCESS_LAYER in metal:
                    landings += 1
            if layer in ROUTING_LAYERS:
                metal_routes += 1
                continue
            if layer == PIN_ACCESS_LAYER and length == 0 and patches == 0 and metals and \
                    len(metals) == len(vias) and all(PIN_ACCESS_LAYER in metal for metal in metals):
                continue
            size = f", {length / layout.design['scale']:g} um" if length else (" patch" if patches else "")
            misplaced.setdefault(f"wires on {layer}", []).append(net["name"] + size)
    if unknown:
        faults.append(f"vias in no LEF and not in the DEF: {listing(sorted(unknown))}")
    for what, nets in sorted(misplaced.items()):
        faults.append(f"{what}: {len(nets)} ({listing(nets, 3)})")

    checked = "; ".join(settings) + "; pins and power grid on met1 to met5"
    if routes:
        checked += (f"; signal wiring on met1 to met5 ({metal_routes} pieces), li1 only as the landing of "
                    f"{landings} li1-met1 vias for pin access")
    else:
        checked += "; no signal routes in this DEF, so their layers were not checked"
    report.line(not faults, "routing_layers", listing(faults) if faults else checked)


def check_scan(report, layout, chains):
    faults = []
    components = layout.design["components"]
    flops = {name for name, c in components.items() if FLOP_MASTER.match(c["master"])}
    listed = {}
    for chain, members in chains.items():
        for flop in members:
            if flop in listed:
                faults.append(f"{flop} in chains {listed[flop]} and {chain}")
            listed[flop] = chain
    if sorted(chains) != list(range(SCAN_CHAINS)):
        faults.append(f"chains {listing(sorted(chains), 20)}, the plan 0 to {SCAN_CHAINS - 1}")
    unknown = sorted(set(listed) - flops)
    if unknown:
        faults.append(f"not flops in the layout: {listing(unknown)}")
    missing = sorted(flops - set(listed))
    if missing:
        faults.append(f"{len(missing)} flops in no chain: {listing(missing)}")
    plain = sorted(f for f in flops if not SCAN_FLOP_MASTER.match(components[f]["master"]))
    if plain:
        faults.append(f"{len(plain)} flops without scan: {listing(plain)}")

    clocks = {}
    for chain, members in sorted(chains.items()):
        want = CHAIN_CLOCKS.get(chain)
        for flop in members:
            if flop not in flops:
                continue
            master = layout.masters[components[flop]["master"]]
            pin = "CLK" if "CLK" in master["pins"] else "CLK_N"
            found = layout.source(flop, pin, through_gates=True)
            clock = found[1] if found and found[0] == "PIN" else None
            if clock != want:
                clocks.setdefault(chain, []).append(f"{flop} on {clock or 'no clock port'}")
    for chain, wrong in clocks.items():
        faults.append(f"chain {chain} wants {CHAIN_CLOCKS.get(chain)}: {listing(wrong, 3)}")

    wiring = []
    for chain, members in sorted(chains.items()):
        previous = ("PIN", f"scan_in[{chain}]")
        for flop in members:
            if flop not in flops:
                break
            found = layout.source(flop, "SCD")
            if found is None or found[0] != previous[0] or (
                    previous[0] == "PIN" and found[1] != previous[1]):
                wiring.append(f"chain {chain}: {flop}/SCD from {found[0] + '/' + found[1] if found else 'nothing'}")
                break
            previous = (flop, None)
        else:
            found = layout.source("PIN", f"scan_out[{chain}]")
            if found is None or found[0] != members[-1]:
                wiring.append(f"chain {chain}: scan_out[{chain}] not from {members[-1]}")
    faults += wiring
    report.line(not faults, "scan_chains",
                listing(faults) if faults else
                f"{len(chains)} chains, {len(listed)} flops, each chain on its clock and wired as listed")


def check_scan_balance(report, chains):
    core = [len(chains.get(chain, [])) for chain in CORE_CHAINS]
    link = len(chains.get(LINK_CHAIN, []))
    mean = sum(core) / len(core)
    spread = max(2, math.ceil(0.02 * mean))
    faults = []
    if max(core) - min(core) > spread:
        faults.append(f"core chains {min(core)} to {max(core)} flops, more than {spread} apart")
    if link == 0 or link > max(core):
        faults.append(f"link chain {link} flops, core chains up to {max(core)}")
    report.line(not faults, "scan_balance",
                listing(faults) if faults else
                f"core chains {min(core)} to {max(core)} flops (at most {spread} apart), link chain {link}")


def check_scan_ends(report, layout, chains):
    last_stage = {}
    for name in layout.design["components"]:
        match = SYNC_STAGE.match(name)
        if match:
            last_stage[match.group(1)] = max(last_stage.get(match.group(1), 0), int(match.group(2)))
    faults = []
    for chain, members in sorted(chains.items()):
        match = SYNC_STAGE.match(members[-1])
        if match and int(match.group(2)) < last_stage.get(match.group(1), 0):
            faults.append(f"chain {chain} ends on {members[-1]}")
    report.line(not faults, "scan_ends",
                listing(faults) if faults else
                f"no chain ends on a synchronizer stage before its last ({len(last_stage)} synchronizers)")


def default_lefs():
    root = os.environ.get("PDK_ROOT")
    if not root:
        return []
    libs = os.path.join(root, "sky130A", "libs.ref")
    return [os.path.join(libs, "sky130_fd_sc_hd", "techlef", "sky130_fd_sc_hd__nom.tlef"),
            os.path.join(libs, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef")] + [
        os.path.join(libs, "sky130_sram_macros", "lef", f"{macro}.lef")
        for macro in (LINE_BUFFER_MACRO, TABLE_MACRO)]


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed or routed DEF and the flow settings to the floorplan and scan plan.")
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--config", required=True, action="append",
                        help="the layout flow's config.mk; repeated, later files override earlier ones")
    parser.add_argument("--chains", required=True,
                        help="scan chain list, one line per flop: chain order instance")
    parser.add_argument("--lef", action="append", default=[],
                        help="a LEF beside the kit's cell and SRAM LEFs (repeatable)")
    parser.add_argument("--netlist",
                        help="flat scan netlist that sized the outline, for macro columns")
    arguments = parser.parse_args()

    report = Report()
    config = chains = halo = None
    columns = False
    try:
        config = read_config(arguments.config)
        halo = config_halo(config)
        columns = config_value(config, "MACRO_COLUMN_WEST") not in (None, "")
    except InputError as error:
        config_error = str(error)
        config = None

    if columns:
        layout_checks = ["die_aspect", "die_area", "utilization", "macro_orientation", "macro_columns",
                         "macro_channels", "macro_keepout", "pin_sides", "pin_span", "pin_order"]
    else:
        layout_checks = ["die_aspect", "utilization", "macro_orientation", "macro_rows", "macro_keepout",
                         "pin_sides", "pin_span"]
    config_checks = ["start_utilization", "routing_layers"]
    scan_checks = ["scan_chains", "scan_balance", "scan_ends"]

    layout = None
    try:
        lefs = default_lefs()
        if not lefs:
            raise InputError("PDK_ROOT is not set, so the kit's LEFs can't be found")
        masters = {}
        vias = {}
        for path in lefs + arguments.lef:
            read_lef(path, masters, vias)
        layout = Layout(read_def(arguments.def_file), masters, vias)
    except InputError as error:
        report.not_run(layout_checks + config_checks + scan_checks, str(error))
        return 1
    if config is not None and halo is None and any(m["halo"] is None for m in layout.macros):
        config_error = f"{config['path']} sets no MACRO_HALO and the DEF gives no HALO"
        config = None
    try:
        chains = read_chains(arguments.chains)
    except InputError as error:
        chain_error = str(error)

    if columns and config is None:
        report.not_run(layout_checks + ["start_utilization"], config_error)
    elif columns:
        check_columns(report, layout, config, halo, arguments.netlist)
    else:
        check_rows(report, layout, config, halo, config_error if config is None else None)
    if config is not None:
        try:
            check_routing_layers(report, layout, config)
        except InputError as error:
            report.not_run(["routing_layers"], str(error))
    else:
        report.not_run(["routing_layers"], config_error)
    if chains is not None:
        check_scan(report, layout, chains)
        check_scan_balance(report, chains)
        check_scan_ends(report, layout, chains)
    else:
        report.not_run(scan_checks, chain_error)
    return 1 if report.failed else 0


def check_rows(report, layout, config, halo, config_error):
    check_outline(report, layout)
    if config is not None:
        try:
            check_start_utilization(report, layout, config)
            check_utilization(report, layout, halo)
        except InputError as error:
            report.not_run(["start_utilization", "utilization"], str(error))
    else:
        report.not_run(["start_utilization", "utilization"], config_error)
    check_macro_orientation(report, layout)
    check_macro_rows(report, layout)
    if config is not None:
        check_keepout(report, layout, halo)
    else:
        report.not_run(["macro_keepout"], config_error)
    check_pin_sides(report, layout)
    check_pin_span(report, layout)


def check_columns(report, layout, config, halo, netlist_path):
    check_outline(report, layout, COLUMN_DIE_ASPECT)
    check_die_area(report, layout)
    try:
        if not netlist_path:
            raise InputError("no --netlist, and macro columns take the start utilization from the scan netlist")
        netlist = read_netlist(netlist_path, layout.masters)
        check_column_start_utilization(report, layout, halo, netlist)
    except InputError as error:
        report.not_run(["start_utilization"], str(error))
    check_utilization(report, layout, halo)
    try:
        plan = column_plan(config)
    except InputError as error:
        report.not_run(["macro_orientation", "macro_columns", "macro_channels"], str(error))
    else:
        places, faults = column_places(layout, plan)
        check_column_orientation(report, places, faults)
        check_macro_columns(report, layout, places, faults, plan, halo)
        check_macro_channels(report, layout, places, plan)
    check_keepout(report, layout, halo)
    check_pin_sides(report, layout)
    check_column_pin_span(report, layout, halo)
    check_pin_order(report, layout)


if __name__ == "__main__":
    sys.exit(main())
