#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with the set pin (SET_B) of one register tied to logic 1.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--instance", required=True, help="instance name, for example u_config.g_set[1].limit_q[2]$_DFFE_PP1P_")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

identifier = arguments.instance if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", arguments.instance) else "\\" + arguments.instance
instance = re.compile(r"^\s*sky130_fd_sc_hd__\w+\s+" + re.escape(identifier) + r"\s*\(", re.MULTILINE).search(text)
if instance is None:
    sys.exit(f"register {arguments.instance} is not in {arguments.netlist}")
end = text.index(";", instance.start())
pin = re.compile(r"\.SET_B\(([^()]*)\)").search(text, instance.start(), end)
if pin is None:
    sys.exit(f"register {arguments.instance} has no SET_B pin")

text = text[:pin.start(1)] + "1'b1" + text[pin.end(1):]
with open(arguments.output, "w") as target:
    target.write(text)
print(f"{arguments.instance}: SET_B tied to 1, was {pin.group(1).strip()}")
