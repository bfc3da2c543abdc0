#!/usr/bin/env python3
"""Signal wires beside clock wires after an ECO route.

Lists every signal wire segment of the routed DEF that lies on the same layer
as a wire of the given nets, runs beside it within two track pitches and
overlaps it. The given nets are the clock nets above the leaves, or those
named in a file. With the DEF that the ECO started from, only segments that
are not in the start count.
Each line of the output is "net NAME" or "rect LAYER x1 y1 x2 y2" (database
units), the rectangle being the segment's own footprint. The ECO routes
these nets again with their old footprints kept free. Signal nets named as
held are never listed.
"""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

WIDTHS = {"met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}
NEIGHBOUR_PITCHES = 2
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
SPLIT = re.compile(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ")


def read_nets(path):
    pitches = {}
    nets = {}
    uses = {}
    inside = False
    name = None
    text = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "TRACKS" and words[1] == "Y":
                pitches[words[words.index("LAYER") + 1]] = int(words[6])
            elif words[0] == "NETS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                if name:
                    nets[name] = " ".join(text)
                break
            elif inside:
                if words[0] == "-":
                    if name:
                        nets[name] = " ".join(text)
                    # DEF escapes the brackets of bus names; the database does not
                    name = words[1].replace("\\", "")
                    text = [line.strip()]
                else:
                    text.append(line.strip())
    for name, statement in nets.items():
        use = re.search(r"\+ USE (\w+)", statement)
        uses[name] = use.group(1) if use else "SIGNAL"
    return pitches, nets, uses


def segments(statement):
    """Straight wire segments as (layer, x1, y1, x2, y2)."""
    found = []
    for part in SPLIT.split(statement)[1:]:
        words = part.split()
        if not words or words[0] not in WIDTHS:
            continue
        part = part.split(" RECT ")[0]
        points = []
        for x, y in POINT.findall(part):
            px = points[-1][0] if x == "*" else int(x)
            py = points[-1][1] if y == "*" else int(y)
            points.append((px, py))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if (x1, y1) != (x2, y2):
                found.append((words[0], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_def")
    parser.add_argument("output")
    parser.add_argument("--start", help="DEF that the ECO started from; only segments not in it count")
    parser.add_argument("--leaves", action="append", default=[],
                        help="clock nets left out, as a pattern: the leaves, which reach the sinks among the cells")
    parser.add_argument("--nets", help="file of the clock nets to keep clear, one name a line, in place of all")
    parser.add_argument("--keep", help="file of clock nets whose neighbours stay where they are, one name a line")
    parser.add_argument("--held", help="file of signal nets that stay where they are, one name a line")
    args = parser.parse_args()

    pitches, nets, uses = read_nets(args.routed_def)
    old = set()
    if args.start:
        _, start_nets, _ = read_nets(args.start)
        old = {(name, segment) for name, statement in start_nets.items() for segment in segments(statement)}
    def listed_nets(path):
        with open(path) as listed:
            names = {line.strip() for line in listed if line.strip()}
        missing = sorted(names - set(nets))
        if missing:
            sys.exit(f"clock_neighbours: no net {missing[0]} in {args.routed_def}")
        return names

    kept = listed_nets(args.keep) if args.keep else set()
    staying = listed_nets(args.held) if args.held else set()
    if args.nets:
        targets = listed_nets(args.nets) - kept
    else:
        targets = {name for name in nets if uses[name] == "CLOCK"
                   and not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.leaves)}

    # clock wires by layer and direction
    # Named nets keep their met1 stubs out: those reach pins among the cells.
    def wires(names):
        by_layer = defaultdict(list)
        for name in names:
            for layer, x1, y1, x2, y2 in segments(nets[name]):
                if args.nets and layer == "met1":
                    continue
                horizontal = y1 == y2
                by_layer[(layer, horizontal)].append((y1 if horizontal else x1, x1 if horizontal else y1,
                                                      x2 if horizontal else y2, name))
        return by_layer

    def beside(segment, by_layer):
        layer, x1, y1, x2, y2 = segment
        horizontal = y1 == y2
        centre, low, high = (y1, x1, x2) if horizontal else (x1, y1, y2)
        reach = NEIGHBOUR_PITCHES * pitches.get(layer, 0)
        for clock_centre, clock_low, clock_high, clock_name in by_layer[(layer, horizontal)]:
            if 0 < abs(clock_centre - centre) <= reach and min(high, clock_high) > max(low, clock_low):
                return clock_name
        return None

    clock = wires(targets)
    keep = wires(kept)
    found = defaultdict(list)
    held = 0
    for name, statement in nets.items():
        if uses[name] != "SIGNAL" or name in targets or name in kept or name in staying:
            continue
        net_segments = segments(statement)
        hits = []
        for segment in net_segments:
            if (name, segment) in old:
                continue
            clock_name = beside(segment, clock)
            if clock_name:
                hits.append((segment, clock_name))
        # A net beside a kept clock net stays, since routing it away would
        # make that net's sinks earlier.
        if hits and kept and any(beside(segment, keep) for segment in net_segments):
            held += 1
            continue
        if hits:
            found[name] = hits

    half = {layer: width // 2 for layer, width in WIDTHS.items()}
    with open(args.output, "w") as output:
        for name in sorted(found):
            output.write(f"net {name}\n")
            for (layer, x1, y1, x2, y2), _ in found[name]:
                h = half[layer]
                output.write(f"rect {layer} {x1 - h} {y1 - h} {x2 + h} {y2 + h}\n")
    clocks = sorted({clock_name for group in found.values() for _, clock_name in group})
    print(f"clock neighbours: {sum(len(group) for group in found.values())} {'new ' if args.start else ''}segments of {len(found)} nets "
          f"beside {len(clocks)} clock nets" + (f", {held} nets held beside kept ones" if kept else ""))


if __name__ == "__main__":
    sys.exit(main())
