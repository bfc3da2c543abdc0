#!/usr/bin/env python3

import argparse
import re
import struct
import sys
import zlib

import numpy as np

ROUTING_LAYERS = ("met1", "met2", "met3", "met4", "met5")


def read_lefs(paths):
    macros = {}
    pitches = {}
    for path in paths:
        text = open(path).read()
        for layer in re.finditer(r"^\s*LAYER\s+(\w+)[ \t]*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            pitch = re.search(r"^\s*PITCH\s+([\d.]+)", layer.group(2), re.M)
            if layer.group(1) in ROUTING_LAYERS and pitch:
                pitches[layer.group(1)] = float(pitch.group(1))
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                if rect:
                    x0, y0, x1, y1 = map(float, rect.groups())
                    pins[pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            macros[macro.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    missing = [layer for layer in ROUTING_LAYERS if layer not in pitches]
    if missing:
        sys.exit(f"no pitch for {' '.join(missing)} in the LEF files")
    return macros, pitches


def def_sections(text):
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        if not match:
            sys.exit(f"DEF has no {name} section")
        return [item.strip() for item in match.group(1).split(";") if item.strip()]

    return units, die, section("COMPONENTS"), section("PINS"), section("NETS")


def pin_position(macro, orient, px, py):
    width, height, _ = macro
    if orient == "N":
        return px, py
    if orient == "S":
        return width - px, height - py
    if orient == "FN":
        return width - px, py
    if orient == "FS":
        return px, height - py
    sys.exit(f"orientation {orient} is not handled")


def read_def(path, macros):
    units, die, components, pins, nets = def_sections(open(path).read())
    placed = {}
    boxes = []
    for item in components:
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item, re.S)
        if not match:
            sys.exit(f"unplaced component: {item[:80]}")
        name, master, x, y, orient = match.groups()
        if master not in macros:
            sys.exit(f"no LEF for {master}")
        placed[name] = (master, float(x) / units, float(y) / units, orient)
        if master.startswith("sky130_sram"):
            width, height, _ = macros[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((float(x) / units, float(y) / units, width, height))
    ports = {}
    for item in pins:
        name = item.split()[1]
        match = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", item)
        if match:
            ports[name] = (float(match.group(1)) / units, float(match.group(2)) / units)
    net_pins = []
    for item in nets:
        points = []
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item):
            if inst == "PIN":
                if pin in ports:
                    points.append(ports[pin])
                continue
            master, x, y, orient = placed[inst]
            macro = macros[master]
            px, py = macro[2].get(pin, (macro[0] / 2, macro[1] / 2))
            dx, dy = pin_position(macro, orient, px, py)
            points.append((x + dx, y + dy))
        if points:
            net_pins.append(np.array(points))
    return die, boxes, net_pins


def overlap(lo, hi, edges):
    return np.clip(np.minimum(hi, edges[1:]) - np.maximum(lo, edges[:-1]), 0.0, None)


# Both maps are image features of the kind described in "Multimodal Chip
# Physical Design Engineer Assistant", section 3.1.1 Initial Feature Types.
# RUDY spreads each net's wire length, taken as the half perimeter of its pin
# bounding box, evenly over that box; it is given here as a fraction of the
# tracks that the technology LEF offers on met1 to met5, so 1.0 is a bin whose
# every track would be used. The pin map counts pins per 100 um2.
def maps(die, net_pins, pitches, bin_size):
    x_edges = np.arange(die[0], die[2] + bin_size, bin_size)
    y_edges = np.arange(die[1], die[3] + bin_size, bin_size)
    rudy = np.zeros((len(y_edges) - 1, len(x_edges) - 1))
    pins = np.zeros_like(rudy)
    minimum = min(pitches.values())
    for points in net_pins:
        xs = np.clip(((points[:, 0] - die[0]) // bin_size).astype(int), 0, rudy.shape[1] - 1)
        ys = np.clip(((points[:, 1] - die[1]) // bin_size).astype(int), 0, rudy.shape[0] - 1)
        np.add.at(pins, (ys, xs), 1)
        if len(points) < 2:
            continue
        x0, y0 = points.min(axis=0)
        x1, y1 = points.max(axis=0)
        width = max(x1 - x0, minimum)
        height = max(y1 - y0, minimum)
        x1, y1 = x0 + width, y0 + height
        density = (width + height) / (width * height)
        rudy += density * np.outer(overlap(y0, y1, y_edges), overlap(x0, x1, x_edges))
    supply = sum(1.0 / pitch for pitch in pitches.values())
    return rudy / (bin_size * bin_size) / supply, pins / (bin_size * bin_size) * 100.0


FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "-": "00000 00000 00000 11111 00000 00000 00000",
}

COLOURS = np.array([[48, 18, 59], [65, 110, 231], [36, 198, 213], [71, 246, 121],
                    [196, 241, 52], [251, 185, 56], [236, 88, 24], [122, 4, 3]], dtype=float)


def colour(values):
    position = np.clip(values, 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(COLOURS) - 1)
    fraction = (position - low)[..., None]
    return (COLOURS[low] * (1 - fraction) + COLOURS[high] * fraction).astype(np.uint8)


def text(image, x, y, string, scale=2):
    for character in string:
        rows = FONT[character].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = 255
        x += 6 * scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def heat_map(path, values, top, die, boxes, bin_size, scale=4):
    rows, columns = values.shape
    bar = 140
    image = np.zeros((rows * scale + 40, columns * scale + bar, 3), dtype=np.uint8)
    cells = colour(values[::-1] / top)
    image[20:20 + rows * scale, :columns * scale] = np.repeat(np.repeat(cells, scale, axis=0), scale, axis=1)
    for x, y, width, height in boxes:
        left = int((x - die[0]) / bin_size * scale)
        right = int((x + width - die[0]) / bin_size * scale)
        top_row = 20 + rows * scale - int((y + height - die[1]) / bin_size * scale)
        bottom_row = 20 + rows * scale - int((y - die[1]) / bin_size * scale)
        image[top_row:bottom_row, [left, max(left, right - 1)]] = 255
        image[[top_row, max(top_row, bottom_row - 1)], left:right] = 255
    ramp = colour(np.linspace(1.0, 0.0, rows * scale))[:, None, :]
    image[20:20 + rows * scale, columns * scale + 10:columns * scale + 40] = ramp
    for step in range(5):
        level = top * (1 - step / 4)
        row = 20 + int(step / 4 * (rows * scale - 1))
        image[row, columns * scale + 40:columns * scale + 48] = 255
        text(image, columns * scale + 52, min(max(row - 7, 0), image.shape[0] - 14), f"{level:.3g}")
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description="routing-demand and pin-density maps of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="prefix of the output files")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    args = parser.parse_args()

    macros, pitches = read_lefs(args.lef)
    die, boxes, net_pins = read_def(args.def_file, macros)
    rudy, pins = maps(die, net_pins, pitches, args.bin)

    summary = []
    for name, values, unit in (("rudy", rudy, "of the tracks"), ("pin_density", pins, "pins per 100 um2")):
        top = max(float(np.percentile(values, 99.9)), 1e-9)
        heat_map(f"{args.out}_{name}.png", values, top, die, boxes, args.bin)
        row, column = np.unravel_index(np.argmax(values), values.shape)
        summary.append(f"{name}: max {values.max():.3f} at ({die[0] + (column + 0.5) * args.bin:.0f}, "
                       f"{die[1] + (row + 0.5) * args.bin:.0f}) um, 99th percentile {np.percentile(values, 99):.3f}, "
                       f"mean {values.mean():.3f} ({unit}; scale tops at the 99.9th percentile, {top:.3g})")
    with open(f"{args.out}_maps.txt", "w") as report:
        report.write("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
