import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Turn output ports of a netlist's top module into plain wires.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
arguments = parser.parse_args()

text = open(arguments.netlist).read()
removed = set(arguments.port)

header = re.search(r"\bmodule\s+\\?" + re.escape(arguments.top) + r"\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"module {arguments.top} not found in {arguments.netlist}")
names = [name.strip() for name in header.group(1).split(",")]
missing = removed - set(names)
if missing:
    sys.exit(f"ports not in {arguments.top}: {' '.join(sorted(missing))}")
kept = ", ".join(name for name in names if name not in removed)
body_start = header.end()
body_end = text.find("endmodule", body_start)
body = text[body_start:body_end]


def rewrite(declaration):
    width = declaration.group(2) or ""
    signals = [name.strip() for name in declaration.group(3).split(",")]
    lines = []
    outputs = [name for name in signals if name not in removed]
    wires = [name for name in signals if name in removed]
    if outputs:
        lines.append(f"{declaration.group(1)}output {width}{', '.join(outputs)};")
    if wires:
        lines.append(f"{declaration.group(1)}wire {width}{', '.join(wires)};")
    return "\n".join(lines)


body, count = re.subn(r"(?m)^(\s*)output\s+(?:wire\s+)?(\[[^\]]+\]\s*)?([^;]+);", rewrite, body)
declared = re.findall(r"(?m)^\s*wire\s+(?:\[[^\]]+\]\s*)?([^;]+);", body)
found = {name.strip() for line in declared for name in line.split(",")}
if not removed <= found:
    sys.exit(f"no output declaration for: {' '.join(sorted(removed - found))}")

result = text[:header.start(1)] + kept + text[header.end(1):body_start] + body + text[body_end:]
open(arguments.output, "w").write(result)
