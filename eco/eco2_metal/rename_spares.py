#!/usr/bin/env python3
"""Give the spare registers of a metal-only change the names of the registers
that they stand for, in a copy of the routed netlist for the equivalence
proof.

The metal-only stage lists each spare register that it takes in its patch
report as 'spare NAME CELL for REGISTER', as it lists the gates that it
takes. The copy renames the register instances and nothing else; the layout keeps the spare names. The output is written
only where its content changes.
"""

import argparse
import re
import sys
from pathlib import Path


def escaped(name):
    """A Verilog identifier for the name, escaped where it needs it."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="the stage's patch report")
    parser.add_argument("netlist", help="the routed netlist")
    parser.add_argument("output", help="the renamed copy")
    args = parser.parse_args()

    pairs = [line.split()[1::3] for line in Path(args.report).read_text().splitlines()
             if re.match(r"spare \S+ \S+__(sdfrtp|sdfstp)_\d+ for \S+$", line)]
    if not pairs:
        sys.exit(f"rename_spares: no spare register in {args.report}")
    text = Path(args.netlist).read_text()
    for spare, register in pairs:
        pattern = re.compile(r"(?<=\s)" + re.escape(spare) + r"(?=\s*\()")
        count = len(pattern.findall(text))
        if count != 1:
            sys.exit(f"rename_spares: {spare} is instantiated {count} times in {args.netlist}")
        if escaped(register).strip() in text:
            sys.exit(f"rename_spares: {register} already names a cell or net in {args.netlist}")
        text = pattern.sub(lambda _: escaped(register), text)
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    if not output.exists() or output.read_text() != text:
        output.write_text(text)
        print(f"rename_spares: {output}: inputs changed")
    print(f"rename_spares: {len(pairs)} spare registers renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
