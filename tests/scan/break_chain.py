#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with the scan inputs of two neighbouring flops of one chain swapped.")
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("output")
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--order", type=int, required=True, help="the first of the two flops")
arguments = parser.parse_args()

flops = {}
with open(arguments.chains) as chain_list:
    next(chain_list)
    for line in chain_list:
        chain, order, name = line.split()
        flops[(int(chain), int(order))] = name

names = [flops.get((arguments.chain, arguments.order + step)) for step in (0, 1)]
if None in names:
    sys.exit(f"chain {arguments.chain} has no flops {arguments.order} and {arguments.order + 1}")

with open(arguments.netlist) as source:
    text = source.read()


def scan_input(name):
    identifier = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name
    instance = re.compile(r"^\s*sky130_fd_sc_hd__\w+\s+" + re.escape(identifier) + r"\s*\(", re.MULTILINE).search(text)
    if instance is None:
        sys.exit(f"flop {name} is not in {arguments.netlist}")
    start = instance.start()
    end = text.index(";", start)
    pin = re.compile(r"\.SCD\(([^()]*)\)").search(text, start, end)
    if pin is None:
        sys.exit(f"flop {name} has no SCD pin")
    return pin


first, second = (scan_input(name) for name in names)
spans = sorted([(first.span(1), second.group(1)), (second.span(1), first.group(1))])
for (begin, end), net in reversed(spans):
    text = text[:begin] + net + text[end:]

with open(arguments.output, "w") as target:
    target.write(text)
print(f"chain {arguments.chain}: SCD of {names[0]} and {names[1]} swapped")
