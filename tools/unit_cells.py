import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="Count the instances of a flat netlist by top-level unit.")
parser.add_argument("netlist")
parser.add_argument("--lib", action="append", required=True)
arguments = parser.parse_args()

# areas and output pins from Liberty
areas = {}
outputs = collections.defaultdict(set)
for library in arguments.lib:
    cell = pin = None
    for line in open(library):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
        match = re.match(r"\s*direction\s*:\s*\"?output", line)
        if match and cell and pin:
            outputs[cell].add(pin)

# instances and their nets
keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
instance_start = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
connection = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)")
net_name = re.compile(r"\\\S+|[A-Za-z_][\w$.]*(?:\s*\[\d+\])?")
text = open(arguments.netlist).read()
cells = {}
driven = collections.defaultdict(list)
read = collections.defaultdict(list)
for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S):
    cell, name, body = match.groups()
    if cell in keywords:
        continue
    name = name.lstrip("\\")
    cells[name] = cell
    for pin, nets in connection.findall(body.replace("\n", " ")):
        for net in net_name.findall(nets):
            net = net.strip().lstrip("\\").replace(" ", "")
            (driven if pin in outputs[cell] else read)[net].append(name)

if not cells:
    sys.exit(f"no instances found in {arguments.netlist}")
unknown = {cell for cell in cells.values() if cell not in areas}
if unknown:
    sys.exit(f"cells without a Liberty model: {' '.join(sorted(unknown))}")

# A name without a unit prefix is one that synthesis made up. Such a cell is
# counted with the nearest unit that it drives, else with the nearest unit
# that drives it.
made_up = re.compile(r"^_\d+_$")
unit = {}
for name in cells:
    if "." in name:
        unit[name] = name.split(".")[0]
    elif not made_up.match(name):
        unit[name] = "(top)"
readers = collections.defaultdict(set)
drivers = collections.defaultdict(set)
for net, names in driven.items():
    for driver in names:
        readers[driver].update(read.get(net, []))
        for reader in read.get(net, []):
            drivers[reader].add(driver)
for neighbours in (drivers, readers):
    queue = collections.deque(sorted(name for name in cells if name in unit))
    while queue:
        name = queue.popleft()
        for other in sorted(neighbours[name]):
            if other not in unit:
                unit[other] = unit[name]
                queue.append(other)
for name in cells:
    unit.setdefault(name, "(top)")

count = collections.Counter()
flops = collections.Counter()
area = collections.Counter()
for name, cell in cells.items():
    count[unit[name]] += 1
    area[unit[name]] += areas[cell]
    if re.search(r"__s?e?df", cell):
        flops[unit[name]] += 1

print(f"{'unit':<24}{'cells':>10}{'flops':>10}{'area_um2':>14}")
for name in sorted(count):
    print(f"{name:<24}{count[name]:>10}{flops[name]:>10}{area[name]:>14.1f}")
print(f"{'total':<24}{sum(count.values()):>10}{sum(flops.values()):>10}{sum(area.values()):>14.1f}")
