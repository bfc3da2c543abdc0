#!/usr/bin/env python3
"""Free places beside given nets' wires in a routed DEF.

For each wire segment of the named nets on met2 to met5, the tracks one and
two pitches to either side are walked along the segment's length. Whatever
part of such a track no wire or via of any net comes near is listed as a
rectangle of the layer's wire width, kept one pitch clear of the wires and
vias that are there. An ECO lays these as obstructions while it routes other
nets again, so that no new wire lands beside the named nets and their load
can only fall.
Each line of the output is "rect LAYER x1 y1 x2 y2" (database units).
"""
import argparse
import sys
from collections import defaultdict

from clock_neighbours import NEIGHBOUR_PITCHES, SPLIT, WIDTHS, read_nets, segments

LAYERS = ["met1", "met2", "met3", "met4", "met5"]


def via_points(statement):
    """Points of the vias in a net's routing, as (x, y)."""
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
                found.append(points[-1])
            index += 1
    return found


class Bins:
    """Boxes of one layer, found by the squares of a grid that they touch."""

    SIZE = 10000

    def __init__(self):
        self.squares = defaultdict(list)

    def add(self, box):
        x1, y1, x2, y2 = box
        for i in range(x1 // self.SIZE, x2 // self.SIZE + 1):
            for j in range(y1 // self.SIZE, y2 // self.SIZE + 1):
                self.squares[(i, j)].append(box)

    def near(self, x1, y1, x2, y2):
        found = set()
        for i in range(x1 // self.SIZE, x2 // self.SIZE + 1):
            for j in range(y1 // self.SIZE, y2 // self.SIZE + 1):
                found.update(self.squares.get((i, j), ()))
        return found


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
    parser.add_argument("--nets", required=True, help="file of the nets to keep clear, one name a line")
    args = parser.parse_args()

    pitches, nets, _ = read_nets(args.routed_def)
    with open(args.nets) as listed:
        names = {line.strip() for line in listed if line.strip()}
    missing = sorted(names - set(nets))
    if missing:
        sys.exit(f"free_beside: no net {missing[0]} in {args.routed_def}")
    for layer in LAYERS[1:]:
        if layer not in pitches:
            sys.exit(f"free_beside: no tracks of {layer} in {args.routed_def}")

    # what every net has on each layer: straight wires, and via points on
    # every layer
    wires = defaultdict(Bins)
    vias = Bins()
    for statement in nets.values():
        for layer, x1, y1, x2, y2 in segments(statement):
            wires[layer].add((x1, y1, x2, y2))
        for x, y in via_points(statement):
            vias.add((x, y, x, y))

    rects = []
    for name in sorted(names):
        for layer, x1, y1, x2, y2 in segments(nets[name]):
            if layer == "met1":
                continue
            pitch = pitches[layer]
            half = WIDTHS[layer] // 2
            horizontal = y1 == y2
            centre, low, high = (y1, x1, x2) if horizontal else (x1, y1, y2)
            for step in range(1, NEIGHBOUR_PITCHES + 1):
                for side in (-1, 1):
                    track = centre + side * step * pitch
                    if horizontal:
                        area = (low - pitch, track - pitch, high + pitch, track + pitch)
                    else:
                        area = (track - pitch, low - pitch, track + pitch, high + pitch)
                    taken = []
                    # wires and vias of any net near this stretch of track,
                    # each with one pitch clear
                    for a1, b1, a2, b2 in wires[layer].near(*area) | vias.near(*area):
                        across_low, across_high = (b1, b2) if horizontal else (a1, a2)
                        along_low, along_high = (a1, a2) if horizontal else (b1, b2)
                        if across_low - pitch < track < across_high + pitch \
                                and along_high + pitch > low and along_low - pitch < high:
                            taken.append((along_low - pitch, along_high + pitch))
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
    print(f"free beside: {len(rects)} places of {length / 1000:.1f} um beside {len(names)} nets kept clear")


if __name__ == "__main__":
    sys.exit(main())
