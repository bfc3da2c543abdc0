#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db

# sky130 metal layers; pin shapes are datatype 16, drawn metal 20
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
DRAWING = 20


def main():
    parser = argparse.ArgumentParser(description="copy the top cell's pin shapes to drawn metal")
    parser.add_argument("--top", required=True)
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.input} has no cell {args.top}")

    # The stream from the DEF draws the ports on the pin datatype only, so a
    # wire that ends at a port would stop short of drawn metal.
    copied = 0
    for name, number in METALS.items():
        pins = layout.find_layer(number, PIN)
        if pins is None:
            continue
        shapes = top.shapes(pins)
        copied += shapes.size()
        top.shapes(layout.layer(number, DRAWING)).insert(shapes)
        print(f"{name}: {shapes.size()} pin shapes copied to {number}/{DRAWING}")
    if copied == 0:
        sys.exit(f"{args.input}: no pin shapes in {args.top}")
    layout.write(args.output)


if __name__ == "__main__":
    main()
