#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter

SIMPLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
                     "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                    "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "NETS", "SCANCHAINS",
                    "GROUPS", "STYLES"}
READ_SECTIONS = {"VIAS", "COMPONENTS", "SPECIALNETS"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_ATTRIBUTES = {"USE": 1, "VOLTAGE": 1, "SOURCE": 1, "ORIGINAL": 1, "PATTERN": 1, "WEIGHT": 1,
                  "ESTCAP": 1, "FIXEDBUMP": 0, "PROPERTY": 2}
WORD = re.compile(r'"[^"]*"|\S+')
EXAMPLES = 3


class InputError(Exception):
    pass


# lef

def read_masters(paths):
    blocks = set()
    known = set()
    for path in paths:
        try:
            lef = open(path)
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        macro = None
        with lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and macro is None and len(words) > 1:
                    macro = words[1]
                    known.add(macro)
                elif macro is not None and words[0] == "CLASS" and len(words) > 1:
                    if words[1].rstrip(";") == "BLOCK":
                        blocks.add(macro)
                elif macro is not None and words[:2] == ["END", macro]:
                    macro = None
        if macro is not None:
            raise InputError(f"{path}: MACRO {macro} has no END")
    return blocks, known


# def

class Layout:
    def __init__(self, path):
        self.path = path
        self.scale = None
        self.components = {}
        self.component_count = 0
        self.vias = {}
        self.special = {}
        self.sections = set()


def statements(lines, path, section):
    words = []
    start = None
    for number, line in lines:
        found = WORD.findall(line)
        if not words and found[:1] == ["END"]:
            if found[1:2] != [section]:
                raise InputError(f"{path}:{number}: END {' '.join(found[1:2])} inside {section}")
            return
        for word in found:
            if word.startswith("#"):
                break
            if start is None:
                start = number
            if word == ";":
                yield words, start
                words, start = [], None
            elif word.endswith(";") and not word.startswith('"'):
                words.append(word[:-1])
                yield words, start
                words, start = [], None
            else:
                words.append(word)
    raise InputError(f"{path}: file ends inside {section}")


def read_def(path, is_macro):
    try:
        text = open(path, encoding="utf-8")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    layout = Layout(path)
    ended = False
    with text:
        lines = enumerate(text, 1)
        try:
            for number, line in lines:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0]
                if ended:
                    raise InputError(f"{path}:{number}: text after END DESIGN")
                if words[:2] == ["END", "DESIGN"]:
                    ended = True
                elif keyword in SIMPLE_STATEMENTS:
                    if not line.rstrip().endswith(";"):
                        raise InputError(f"{path}:{number}: {keyword} statement not closed on its line")
                    if keyword == "UNITS":
                        if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3:4] or not words[3].isdigit():
                            raise InputError(f"{path}:{number}: unparsed UNITS")
                        layout.scale = int(words[3])
                elif keyword == "BEGINEXT":
                    for number, line in lines:
                        if line.split()[:1] == ["ENDEXT"]:
                            break
                    else:
                        raise InputError(f"{path}: file ends inside BEGINEXT")
                elif keyword in SKIPPED_SECTIONS:
                    layout.sections.add(keyword)
                    closing = ["END", keyword]
                    for number, line in lines:
                        if line.split() == closing:
                            break
                    else:
                        raise InputError(f"{path}: file ends inside {keyword}")
                elif keyword in READ_SECTIONS:
                    if keyword in layout.sections:
                        raise InputError(f"{path}:{number}: a second {keyword} section")
                    layout.sections.add(keyword)
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise InputError(f"{path}:{number}: unparsed {keyword} header")
                    read_section(layout, keyword, int(words[1]), lines, is_macro)
                else:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
        except UnicodeDecodeError as error:
            raise InputError(f"{path}: not a text file ({error.reason})")
    if not ended:
        raise InputError(f"{path}: no END DESIGN, the file is cut short")
    if layout.scale is None:
        raise InputError(f"{path}: no UNITS")
    for section in ("COMPONENTS", "SPECIALNETS"):
        if section not in layout.sections:
            raise InputError(f"{path}: no {section} section")
    return layout


def read_section(layout, section, declared, lines, is_macro):
    found = 0
    for words, number in statements(lines, layout.path, section):
        found += 1
        try:
            read_statement(layout, section, words, number, is_macro)
        except IndexError:
            raise InputError(f"{layout.path}:{number}: {section} statement ends early")
    if found != declared:
        raise InputError(f"{layout.path}: {section} declares {declared} statements and holds {found}")
    if section == "COMPONENTS":
        layout.component_count = found


def read_statement(layout, section, words, number, is_macro):
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"{layout.path}:{number}: unparsed {section} statement: {' '.join(words[:4])}")
    if section == "COMPONENTS":
        if len(words) < 3:
            raise InputError(f"{layout.path}:{number}: component without a master")
        if is_macro(words[2]):
            if words[1] in layout.components:
                raise InputError(f"{layout.path}:{number}: component {words[1]} given twice")
            layout.components[words[1]] = parse_component(words, layout.path, number)
    elif section == "VIAS":
        layout.vias[words[1]] = tuple(words[2:])
    else:
        if words[1] in layout.special:
            raise InputError(f"{layout.path}:{number}: special net {words[1]} given twice")
        layout.special[words[1]] = parse_special_net(words, layout.path, number)


def parse_component(words, path, number):
    record = {"master": words[2], "status": None, "location": None, "orient": None, "halo": None}
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise InputError(f"{path}:{number}: unparsed component {words[1]} near {words[index]}")
        key = words[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            values = words[index + 2:index + 7]
            if len(values) != 5 or values[0] != "(" or values[3] != ")" or values[4] not in ORIENTATIONS \
                    or not all(re.fullmatch(r"-?\d+", v) for v in values[1:3]):
                raise InputError(f"{path}:{number}: unparsed placement of {words[1]}")
            record["status"] = key
            record["location"] = (int(values[1]), int(values[2]))
            record["orient"] = values[4]
            index += 7
        elif key == "UNPLACED":
            record["status"] = key
            index += 2
        elif key == "HALO":
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            record["halo"] = tuple(words[index + 2:end])
            index = end
        else:
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            index = end
    return record


# special wiring

class Wiring:
    def __init__(self, path, number):
        self.path = path
        self.number = number
        self.shapes = Counter()
        self.status = None
        self.layer = None
        self.width = None
        self.shape = None
        self.style = None
        self.mask = None
        self.point_mask = None
        self.point = None
        self.drawn = True

    def fail(self, message):
        raise InputError(f"{self.path}:{self.number}: {message}")

    def start(self, layer, width):
        self.close()
        if not re.fullmatch(r"\d+", width):
            self.fail(f"unparsed wire width {width}")
        self.layer, self.width = layer, int(width)
        self.shape = self.style = self.mask = self.point_mask = None
        self.point = None
        self.drawn = True

    def close(self):
        if self.point is not None and not self.drawn:
            self.add("wire", (self.width, self.point, self.point))
        self.point = None
        self.drawn = True

    def add(self, kind, geometry, layer=None):
        mask = self.point_mask or self.mask
        self.point_mask = None
        self.shapes[(layer or self.layer, kind, self.status, self.shape, self.style, mask) + geometry] += 1

    def step(self, point):
        if self.layer is None:
            self.fail("a point before any layer")
        if self.point is None:
            self.point = point
            self.drawn = False
            return
        ends = sorted([self.point, point])
        self.add("wire", (self.width, ends[0], ends[1]))
        self.point = point
        self.drawn = True

    def via(self, name, orient, array):
        if self.point is None:
            self.fail(f"via {name} without a point")
        self.add("via", (name, orient, self.point, array))
        self.drawn = True


def read_point(words, index, previous, wiring):
    end = index + 1
    while end < len(words) and words[end] != ")":
        end += 1
    inside = words[index + 1:end]
    if end >= len(words) or len(inside) not in (2, 3):
        wiring.fail("unparsed point")
    values = []
    for axis, value in enumerate(inside):
        if value == "*":
            if previous is None or axis >= len(previous):
                wiring.fail("* without a point before it")
            values.append(previous[axis])
        elif re.fullmatch(r"-?\d+", value):
            values.append(int(value))
        else:
            wiring.fail(f"unparsed coordinate {value}")
    return tuple(values[:2]) + ((values[2],) if len(values) == 3 else ()), end + 1


def parse_special_net(words, path, number):
    wiring = Wiring(path, number)
    connections = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] == "(":
            end = index + 1
            while end < len(words) and words[end] != ")":
                end += 1
            if end >= len(words):
                wiring.fail("unclosed connection")
            connections.append(tuple(words[index + 1:end]))
            index = end + 1
        elif words[index] == "MUSTJOIN":
            connections.append(("MUSTJOIN",))
            index += 1
        else:
            wiring.fail(f"unparsed connection {words[index]}")
    attributes = []
    while index < len(words):
        word = words[index]
        if word == "+":
            key = words[index + 1] if index + 1 < len(words) else ""
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                wiring.close()
                wiring.status = key
                if key == "SHIELD":
                    wiring.status = f"SHIELD {words[index]}"
                    index += 1
                if index < len(words) and words[index] != "+":
                    wiring.start(words[index], words[index + 1] if index + 1 < len(words) else "")
                    index += 2
                else:
                    wiring.layer = None
            elif key in ("SHAPE", "STYLE", "MASK"):
                if index >= len(words):
                    wiring.fail(f"+ {key} without a value")
                setattr(wiring, key.lower(), words[index])
                index += 1
            elif key in ("RECT", "POLYGON"):
                wiring.close()
                layer = words[index]
                index += 1
                points = []
                while index < len(words) and words[index] == "(":
                    point, index = read_point(words, index, points[-1] if points else None, wiring)
                    points.append(point)
                if len(points) < 2 or (key == "RECT" and len(points) != 2):
                    wiring.fail(f"unparsed + {key}")
                if key == "RECT":
                    points = [(min(points[0][0], points[1][0]), min(points[0][1], points[1][1])),
                              (max(points[0][0], points[1][0]), max(points[0][1], points[1][1]))]
                wiring.add(key.lower(), (tuple(points),), layer)
            elif key == "VIA":
                wiring.close()
                name = words[index]
                index += 1
                orient = "N"
                if index < len(words) and words[index] in ORIENTATIONS:
                    orient = words[index]
                    index += 1
                found = False
                while index < len(words) and words[index] == "(":
                    point, index = read_point(words, index, None, wiring)
                    wiring.add("via", (name, orient, point, None), "VIA")
                    found = True
                if not found:
                    wiring.fail(f"+ VIA {name} without a point")
            elif key in NET_ATTRIBUTES:
                wiring.close()
                count = NET_ATTRIBUTES[key]
                attributes.append((key,) + tuple(words[index:index + count]))
                index += count
            else:
                wiring.fail(f"unparsed special net attribute + {key}")
        elif word == "NEW":
            if index + 2 >= len(words):
                wiring.fail("NEW without a layer and width")
            wiring.start(words[index + 1], words[index + 2])
            index += 3
        elif word == "(":
            point, index = read_point(words, index, wiring.point, wiring)
            wiring.step(point)
        elif word == "MASK":
            if index + 1 >= len(words):
                wiring.fail("MASK without a value")
            wiring.point_mask = words[index + 1]
            index += 2
        elif wiring.point is not None and re.fullmatch(r"[A-Za-z_][\w\[\].$/-]*", word):
            index += 1
            orient = "N"
            if index < len(words) and words[index] in ORIENTATIONS:
                orient = words[index]
                index += 1
            array = None
            if index < len(words) and words[index] == "DO":
                array = tuple(words[index:index + 8])
                if len(array) != 8 or array[2] != "BY" or array[4] != "STEP":
                    wiring.fail(f"unparsed via array after {word}")
                index += 8
            wiring.via(word, orient, array)
        else:
            wiring.fail(f"unparsed special wiring near {word}")
    wiring.close()
    return {"header": (tuple(connections), tuple(sorted(attributes))), "shapes": wiring.shapes}


# comparison

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def line(self, passed, name, text):
        if passed:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'} {name:<12} {text}")


def microns(value, scale):
    return f"{value / scale:.3f}".rstrip("0").rstrip(".")


def placement(record, scale):
    if record["location"] is None:
        text = f"{record['master']} {record['status']}"
    else:
        x, y = record["location"]
        text = f"{record['master']} {record['status']} ({microns(x, scale)} {microns(y, scale)}) {record['orient']}"
    if record["halo"]:
        text += " HALO " + " ".join(record["halo"])
    return text


def compare_macros(report, start, final):
    if not start.components:
        report.line(False, "macro", f"no macro in {start.path}, so nothing to hold")
    for name in sorted(set(start.components) | set(final.components)):
        before = start.components.get(name)
        after = final.components.get(name)
        if after is None:
            report.line(False, "macro", f"{name} removed (was {placement(before, start.scale)})")
        elif before is None:
            report.line(False, "macro", f"{name} added ({placement(after, final.scale)})")
        elif before != after:
            changed = [key for key in ("master", "status", "location", "orient", "halo") if before[key] != after[key]]
            report.line(False, "macro", f"{name} {', '.join(changed)} changed: "
                        f"{placement(before, start.scale)}, now {placement(after, final.scale)}")
        else:
            report.line(True, "macro", f"{name} {placement(before, start.scale)}")


def describe_shape(record, scale):
    kind, status, shape, style, mask = record[1:6]
    geometry = record[6:]
    words = [kind, status or ""]
    if shape:
        words.append(shape)
    if mask:
        words.append(f"MASK {mask}")
    if style:
        words.append(f"STYLE {style}")
    if kind == "wire":
        width, first, second = geometry
        words.append(f"width {microns(width, scale)}")
        words.append(" to ".join("(" + " ".join(microns(v, scale) for v in p) + ")" for p in (first, second)))
    elif kind == "via":
        name, orient, point, array = geometry
        words.append(f"{name} {orient} at ({microns(point[0], scale)} {microns(point[1], scale)})")
        if array:
            words.append(" ".join(array))
    else:
        words.append(" ".join("(" + " ".join(microns(v, scale) for v in p) + ")" for p in geometry[0]))
    return " ".join(word for word in words if word)


def tally(counter):
    kinds = Counter()
    for record, count in counter.items():
        kinds[" ".join(word for word in (record[3], record[1] + "s") if word)] += count
    return ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "nothing"


def compare_special(report, start, final):
    if not start.special:
        report.line(False, "special", f"no special net in {start.path}, so nothing to hold")
    vias_used = set()
    for name in sorted(set(start.special) | set(final.special)):
        before = start.special.get(name)
        after = final.special.get(name)
        if after is None or before is None:
            report.line(False, "special_net", f"{name} {'removed' if after is None else 'added'}")
            continue
        if before["header"] != after["header"]:
            report.line(False, "special_net", f"{name} connections or attributes changed: "
                        f"{before['header']}, now {after['header']}")
        else:
            report.line(True, "special_net", f"{name} connections and attributes unchanged")
        if not before["shapes"]:
            report.line(False, "special", f"{name} has no wires in {start.path}")
        layers = sorted({record[0] for record in before["shapes"]} | {record[0] for record in after["shapes"]})
        for layer in layers:
            held = Counter({r: n for r, n in before["shapes"].items() if r[0] == layer})
            now = Counter({r: n for r, n in after["shapes"].items() if r[0] == layer})
            vias_used |= {r[6] for r in held if r[1] == "via"} | {r[6] for r in now if r[1] == "via"}
            missing = held - now
            added = now - held
            if not missing and not added:
                report.line(True, "special", f"{name} {layer}: {tally(held)} unchanged")
                continue
            examples = [f"missing {describe_shape(r, start.scale)}" for r in sorted(missing, key=str)[:EXAMPLES]]
            examples += [f"added {describe_shape(r, final.scale)}" for r in sorted(added, key=str)[:EXAMPLES]]
            report.line(False, "special", f"{name} {layer}: {sum(missing.values())} missing, "
                        f"{sum(added.values())} added of {sum(held.values())}; " + "; ".join(examples))
    return vias_used


def compare_vias(report, start, final, names):
    defined = sorted(name for name in names if name in start.vias or name in final.vias)
    changed = [name for name in defined if start.vias.get(name) != final.vias.get(name)]
    if changed:
        report.line(False, "special_via", "definitions changed: " + ", ".join(changed))
    else:
        report.line(True, "special_via", f"{len(defined)} via definitions of the grid unchanged, "
                    f"{len(names) - len(defined)} taken from the LEF")


def main():
    parser = argparse.ArgumentParser(
        description="Compares the macros and special wiring of a revision's final DEF with its start DEF.")
    parser.add_argument("start", metavar="START_DEF")
    parser.add_argument("final", metavar="FINAL_DEF")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF whose CLASS BLOCK masters count as macros (repeatable)")
    parser.add_argument("--macro-pattern", default="sky130_sram_*",
                        help="master name pattern that also counts as a macro (default %(default)s)")
    arguments = parser.parse_args()

    report = Report()
    try:
        blocks, known = read_masters(arguments.lef)
        if arguments.lef and not blocks:
            raise InputError("no CLASS BLOCK master in " + " ".join(arguments.lef))

        # With LEFs given, a master that none of them holds could be a macro
        # that the pattern misses, so it stops the comparison.
        def is_macro(master):
            if arguments.lef and master not in known:
                raise InputError(f"no LEF gives the master {master}")
            return master in blocks or fnmatch.fnmatchcase(master, arguments.macro_pattern)

        start = read_def(arguments.start, is_macro)
        final = read_def(arguments.final, is_macro)
        if start.scale != final.scale:
            raise InputError(f"UNITS differ: {start.scale} and {final.scale} per micron")
    except InputError as error:
        report.line(False, "input", str(error))
        print(f"FAIL frozen layout: not compared, {arguments.start} against {arguments.final}")
        return 2

    compare_macros(report, start, final)
    vias = compare_special(report, start, final)
    compare_vias(report, start, final, vias)
    verdict = "PASS" if report.failed == 0 else "FAIL"
    print(f"{verdict} frozen layout: {report.passed} items held, {report.failed} changed; "
          f"{len(start.components)} macros of {start.component_count} components and "
          f"{sum(sum(n['shapes'].values()) for n in start.special.values())} special shapes in {arguments.start}")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
