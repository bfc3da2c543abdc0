#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with the port 0 clock pin of one SRAM macro tied low.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--macro", required=True, help="instance name, for example u_table.u_ram_1.u_macro")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

identifier = arguments.macro if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", arguments.macro) else "\\" + arguments.macro
instance = re.compile(r"^\s*sky130_sram_\w+\s+" + re.escape(identifier) + r"\s*\(", re.MULTILINE).search(text)
if instance is None:
    sys.exit(f"macro {arguments.macro} is not in {arguments.netlist}")
end = text.index(";", instance.start())
pin = re.compile(r"\.clk0\(([^()]*)\)").search(text, instance.start(), end)
if pin is None:
    sys.exit(f"macro {arguments.macro} has no clk0 pin")

text = text[:pin.start(1)] + "1'b0" + text[pin.end(1):]
with open(arguments.output, "w") as target:
    target.write(text)
print(f"{arguments.macro}: clk0 tied low, was {pin.group(1).strip()}")
