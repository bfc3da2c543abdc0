#!/usr/bin/env python3
"""Free places beside given nets' wires in a routed DEF.

For each wire segment of the named nets on met2 to met5, and each met1
segment of 5 um or more, the tracks one and two pitches to either side are
walked along the segment's length. Whatever part of such a track keeps the
layer's spacing from the metal of every net and of the supplies, and one
pitch along the track from the ends of that metal, is listed as a rectangle
of the layer's wire width. An ECO lays these as obstructions while it routes
other nets again, so that no new wire lands beside the named nets and their
load can only fall. The nets are named in a file, or are all clock nets.
Each line of the output is "rect LAYER x1 y1 x2 y2" (database units).
"""
import argparse
import re
import sys
from collections import defaultdict

from clock_neighbours import NEIGHBOUR_PITCHES, SPLIT, WIDTHS, read_nets, segments

LAYERS = ["met1", "met2", "met3", "met4", "met5"]
MET1_LENGTH = 5.0
# the kit's least spacing of each layer, and what a via's pad adds to the
# wire's half width, in database units
SPACINGS = {"met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}
VIA_PAD = 100
# how far from a track metal is looked for, and half the widest supply via
REACH = 8000
SUPPLY_VIA = 900


def via_layers(path):
    """Metal layers of the vias that a DEF defines, by name."""
    layers = {}
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIAS":
                inside = True
            elif words[:2] == ["END", "VIAS"]:
                break
            elif inside and words[0] == "-" and "LAYERS" in words:
                index = words.index("LAYERS")
                layers[words[1]] = {words[index + 1], words[index + 3]}
            elif words[0] in ("COMPONENTS", "NETS"):
                break
    return layers


def supply_metal(path, defined):
    """Boxes of the supply nets' wires and vias, by layer: rails, stripes
    and the vias between them, each via taken as wide as the widest."""
    found = []
    inside = False
    start = re.compile(r"(?:ROUTED|FIXED|COVER|NEW) (met\d) (\d+)(.*)")
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["SPECIALNETS"]:
                inside = True
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                break
            match = start.search(line) if inside else None
            if not match or match.group(1) not in WIDTHS:
                continue
            layer, half, rest = match.group(1), int(match.group(2)) // 2, match.group(3)
            points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \)", rest)]
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                found.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
            tail = rest.replace(";", " ").split()
            if points and tail and tail[-1] != ")":
                x, y = points[-1]
                for via_layer in layers_of_via(tail[-1], defined) & set(LAYERS):
                    found.append((via_layer, (x - SUPPLY_VIA, y - SUPPLY_VIA, x + SUPPLY_VIA, y + SUPPLY_VIA)))
    return found


def layers_of_via(name, defined):
    """Metal layers that a via touches: from the DEF, from the kit's names
    (M1M2_PR and the like), or every layer where neither tells."""
    if name in defined:
        return defined[name]
    match = re.match(r"M(\d)M(\d)_PR", name)
    if match:
        return {f"met{match.group(1)}", f"met{match.group(2)}"}
    if name.startswith("L1M1_PR"):
        return {"met1"}
    return set(LAYERS)


def via_points(statement, defined):
    """Vias in a net's routing, as (x, y, layers)."""
    found = []
    for part in SPLIT.split(statement)[1:]:
        words = part.replace(";", " ").split()
        if not words or words[0] not in WIDTHS:
            continue
        points = []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                if words[index - 1] != "RECT":
                    x, y = words[index + 1], words[index + 2]
                    points.append((points[-1][0] if x == "*" else int(x), points[-1][1] if y == "*" else int(y)))
                index = end + 1
                continue
            if word == "+":
                break
            if word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
                continue
            if word not in ("RECT", "VIRTUAL", "TAPER") and points:
                found.append((*points[-1], layers_of_via(word, defined)))
            index += 1
    return found


class Bins:
    """Boxes of one layer, found by the squares of a grid that they touch."""

    SIZE = 10000

    def __init__(self):
        self.squares = defaultdict(list)

    def add(self, box):
        x1, y1, x2, y2 = box[:4]
        for i in range(x1 // self.SIZE, x2 // self.SIZE + 1):
            for j in range(y1 // self.SIZE, y2 // self.SIZE + 1):
                self.squares[(i, j)].append(box)

    def near(self, x1, y1, x2, y2):
        found = set()
        for i in range(x1 // self.SIZE, x2 // self.SIZE + 1):
            for j in range(y1 // self.SIZE, y2 // self.SIZE + 1):
                found.update(self.squares.get((i, j), ()))
        return found


def units(path):
    """Database units per micron of a DEF."""
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words and words[0] in ("COMPONENTS", "NETS"):
                break
    sys.exit(f"free_beside: no UNITS DISTANCE MICRONS in {path}")


def subtract(low, high, taken):
    """Parts of [low, high] outside the taken intervals."""
    parts = []
    start = low
    for taken_low, taken_high in sorted(taken):
        if taken_high < start or taken_low > high:
            continue
        if taken_low > start:
            parts.append((start, taken_low))
        start = max(start, taken_high)
    if start < high:
        parts.append((start, high))
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_def")
    parser.add_argument("output")
    parser.add_argument("--nets", help="file of the nets to keep clear, one name a line")
    parser.add_argument("--clock", action="store_true", help="keep every clock net clear")
    args = parser.parse_args()

    pitches, nets, uses = read_nets(args.routed_def)
    dbu = units(args.routed_def)

    def listed_nets(path):
        with open(path) as listed:
            names = {line.strip() for line in listed if line.strip()}
        missing = sorted(names - set(nets))
        if missing:
            sys.exit(f"free_beside: no net {missing[0]} in {args.routed_def}")
        return names

    names = listed_nets(args.nets) if args.nets else set()
    if args.clock:
        names |= {name for name in nets if uses[name] == "CLOCK"}
    if not names:
        sys.exit("free_beside: no nets to keep clear")
    for layer in LAYERS[1:]:
        if layer not in pitches:
            sys.exit(f"free_beside: no tracks of {layer} in {args.routed_def}")

    # the metal of every net and of the supplies on each layer, as boxes
    # with the least spacing of the layer: straight wires at the layer's
    # width, and a pad round each via. A clock wire of a wider rule counts at
    # the layer's width too, since the router keeps only the layer's spacing
    # beside a fixed wire, and the first track beside it must be blocked.
    wires = defaultdict(Bins)
    defined = via_layers(args.routed_def)
    for statement in nets.values():
        for layer, x1, y1, x2, y2 in segments(statement):
            half = WIDTHS[layer] // 2
            wires[layer].add((x1 - half, y1 - half, x2 + half, y2 + half, SPACINGS[layer]))
        for x, y, layers in via_points(statement, defined):
            for layer in layers & set(LAYERS):
                half = WIDTHS[layer] // 2 + VIA_PAD
                wires[layer].add((x - half, y - half, x + half, y + half, SPACINGS[layer]))
    for layer, box in supply_metal(args.routed_def, defined):
        wires[layer].add((*box, SPACINGS[layer]))

    rects = []
    for name in sorted(names):
        for layer, x1, y1, x2, y2 in segments(nets[name]):
            # short met1 pieces reach pins among the cells, whose access
            # stays free
            if layer == "met1" and max(x2 - x1, y2 - y1) < MET1_LENGTH * dbu:
                continue
            pitch = pitches[layer]
            half = WIDTHS[layer] // 2
            horizontal = y1 == y2
            centre, low, high = (y1, x1, x2) if horizontal else (x1, y1, y2)
            for step in range(1, NEIGHBOUR_PITCHES + 1):
                for side in (-1, 1):
                    track = centre + side * step * pitch
                    if horizontal:
                        area = (low - REACH, track - REACH, high + REACH, track + REACH)
                    else:
                        area = (track - REACH, low - REACH, track + REACH, high + REACH)
                    taken = []
                    # metal near this stretch of track: a block there must
                    # keep its spacing, and one pitch at least along the
                    # track from its ends
                    for a1, b1, a2, b2, spacing in wires[layer].near(*area):
                        clear = spacing + half
                        across_low, across_high = (b1, b2) if horizontal else (a1, a2)
                        along_low, along_high = (a1, a2) if horizontal else (b1, b2)
                        if across_low - clear < track < across_high + clear:
                            margin = max(clear, pitch)
                            if along_high + margin > low and along_low - margin < high:
                                taken.append((along_low - margin, along_high + margin))
                    for part_low, part_high in subtract(low, high, taken):
                        if part_high - part_low < pitch:
                            continue
                        if horizontal:
                            rects.append((layer, part_low - half, track - half, part_high + half, track + half))
                        else:
                            rects.append((layer, track - half, part_low - half, track + half, part_high + half))
    rects = sorted(set(rects))
    with open(args.output, "w") as output:
        for rect in rects:
            output.write("rect {} {} {} {} {}\n".format(*rect))
    length = sum(max(x2 - x1, y2 - y1) for _, x1, y1, x2, y2 in rects)
    print(f"free beside: {len(rects)} places of {length / dbu:.1f} um beside {len(names)} nets kept clear")


if __name__ == "__main__":
    sys.exit(main())
