#!/usr/bin/env python3
"""Power of a sign-off run by class and unit, with clock-gate and SRAM duties."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SRAM_PREFIX = "sky130_sram_"
GATE_CELLS = ("sky130_fd_sc_hd__sdlclkp_", "sky130_fd_sc_hd__dlclkp_")
FLOP_PATTERN = re.compile(r"sky130_fd_sc_hd__(s?e?dfx|s?dfr|s?dfs|s?dfb|edf|dl[x]?t|dlr)")
CLOCK_BUFFER_PATTERN = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|buf|inv|clkdlybuf4s)\w*_\d+$")
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "clk0", "clk1"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}
PHYSICAL_CELLS = ("sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__decap", "sky130_fd_sc_hd__diode")
SRAM_WORDS_PER_WINDOW = 80


class InputError(Exception):
    pass


def read_figures(path):
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures")
    needed = ["power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "workload_ns"]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise InputError(f"{path}: figures missing: {' '.join(missing)}")
    return figures


def read_instances(path):
    instances = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: {len(fields)} fields")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: not a number")
        instances[fields[0]] = (fields[1], values)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    for number, line in enumerate(lines, start=1):
        if not line.startswith("set \"::so::activity("):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise InputError(f"{path}:{number}: unparsed activity line")
        name = match.group(1).replace("\\[", "[").replace("\\]", "]")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if "clk_core" not in activity:
        raise InputError(f"{path}: no activity for clk_core")
    return activity


INSTANCE_PATTERN = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN_PATTERN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    cells = {}
    for match in INSTANCE_PATTERN.finditer(text):
        name = match.group(2).lstrip("\\")
        pins = {pin: net.lstrip("\\") for pin, net in PIN_PATTERN.findall(match.group(3))}
        cells[name] = (match.group(1), pins)
    if not cells:
        raise InputError(f"{path}: no cell instances")
    return cells


def clock_roots(cells):
    """Map each clock pin's instance to the clock gate above it, or None."""
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, cell)

    def gate_above(net, depth=0):
        if depth > 64:
            raise InputError(f"clock path above {net} is deeper than 64 cells")
        source = driver.get(net)
        if source is None:
            return None
        name, cell = source
        if cell.startswith(GATE_CELLS):
            return name
        if CLOCK_BUFFER_PATTERN.match(cell):
            return gate_above(cells[name][1].get("A", ""), depth + 1)
        return None

    owner = {}
    for name, (cell, pins) in cells.items():
        if cell.startswith(GATE_CELLS):
            owner[name] = gate_above(pins.get("CLK", ""))
        elif cell.startswith(SRAM_PREFIX) or FLOP_PATTERN.match(cell):
            clock = pins.get("CLK") or pins.get("clk0") or pins.get("GATE") or pins.get("GATE_N")
            if clock is None:
                raise InputError(f"{name}: register without a clock pin")
            owner[name] = gate_above(clock)
        elif CLOCK_BUFFER_PATTERN.match(cell) and name.startswith(("clkbuf_", "clkload", "clk_")):
            owner[name] = gate_above(pins.get("A", ""))
    return owner


def unit_of(name):
    first = name.split(".", 1)[0]
    return first if first.startswith("u_") and "." in name else "top level"


def logic_units(cells):
    """Give each logic cell the unit of the nearest register that it feeds."""
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    unit = {}
    frontier = []
    for name, (cell, pins) in cells.items():
        if cell.startswith(SRAM_PREFIX) or cell.startswith(GATE_CELLS) or FLOP_PATTERN.match(cell):
            unit[name] = unit_of(name)
            frontier.append(name)
    while frontier:
        following = []
        for name in frontier:
            for pin, net in cells[name][1].items():
                if pin in OUTPUT_PINS:
                    continue
                source = driver.get(net)
                if source is None or source in unit:
                    continue
                unit[source] = unit[name]
                following.append(source)
        frontier = following
    return unit


def classify(name, cell):
    if cell.startswith(SRAM_PREFIX):
        return "SRAM"
    if cell.startswith(GATE_CELLS):
        return "clock gate"
    if cell.startswith(PHYSICAL_CELLS):
        return "fill, tap and diode"
    if FLOP_PATTERN.match(cell):
        return "flop"
    if name.startswith(("clkbuf_", "clkload", "clk_core_root", "clk_link_root")) and CLOCK_BUFFER_PATTERN.match(cell):
        return "clock tree"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="sign-off output folder")
    parser.add_argument("netlist", type=Path, help="final netlist")
    parser.add_argument("--macro-mw", type=float, default=3.0, help="modeled power of each SRAM")
    arguments = parser.parse_args()

    try:
        figures = read_figures(arguments.signoff / "report.json")
        instances = read_instances(arguments.signoff / "power" / "instances.tsv")
        activity = read_activity(arguments.signoff / "activity" / "activity.tcl")
        cells = read_netlist(arguments.netlist)
        owner = clock_roots(cells)
        logic_unit = logic_units(cells)
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1

    unknown = [name for name in instances if name not in cells and not instances[name][0].startswith(PHYSICAL_CELLS)]
    if unknown:
        print(f"power_breakdown: {len(unknown)} instances of the power table are not in the netlist, first {unknown[0]}", file=sys.stderr)
        return 1

    clock_rate = activity["clk_core"][0] / 2.0
    cycles = figures["workload_ns"] * 1e-9 * clock_rate

    classes = defaultdict(float)
    counts = defaultdict(int)
    units = defaultdict(lambda: defaultdict(float))
    unit_counts = defaultdict(lambda: defaultdict(int))
    gate_power = defaultdict(float)
    gate_sinks = defaultdict(int)
    for name, (cell, values) in instances.items():
        total_mw = values[3] * 1e3
        kind = classify(name, cell)
        if kind in ("flop", "clock tree"):
            gated = owner.get(name) is not None
            kind = f"{kind}, {'gated' if gated else 'free-running'}"
            if gated:
                gate_power[owner[name]] += total_mw
                if kind.startswith("flop"):
                    gate_sinks[owner[name]] += 1
        classes[kind] += total_mw
        counts[kind] += 1
        if not kind.startswith(("SRAM", "clock tree", "fill")):
            unit = unit_of(name) if kind != "logic" else logic_unit.get(name, "outputs and unused")
            units[unit][kind] += total_mw
            unit_counts[unit][kind] += 1

    sram_count = counts["SRAM"]
    total = sum(classes.values()) + sram_count * arguments.macro_mw
    if abs(total - figures["power_mw"]) > 0.005 * figures["power_mw"]:
        print(f"power_breakdown: the classes sum to {total:.2f} mW against power_mw {figures['power_mw']:.2f}",
              file=sys.stderr)
        return 1
    print(f"Workload: {cycles:.0f} core cycles ({figures['workload_ns']:.1f} ns)\n")
    print("Sign-off figures (mW)\n")
    for name in ["power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw"]:
        print(f"  {name:24} {figures[name]:8.2f}")
    print(f"  {'logic_power_mw':24} {figures['power_mw'] - figures['macro_power_mw']:8.2f}\n")

    print("By class (mW)\n")
    for kind in sorted(classes, key=lambda key: -classes[key]):
        print(f"  {kind:28} {counts[kind]:6d} {classes[kind]:8.2f}")
    print(f"  {'SRAM model':28} {sram_count:6d} {sram_count * arguments.macro_mw:8.2f}")
    print(f"  {'sum':28} {'':6} {total:8.2f}\n")

    print("By unit (mW: free-running flops, gated flops, clock gates, logic)\n")
    for unit in sorted(units, key=lambda key: -sum(units[key].values())):
        row = units[unit]
        print(f"  {unit:18} free {unit_counts[unit]['flop, free-running']:5d} {row['flop, free-running']:6.2f}"
              f"  gated {unit_counts[unit]['flop, gated']:5d} {row['flop, gated']:6.2f}"
              f"  gates {row['clock gate']:5.2f}  logic {row['logic']:6.2f}  total {sum(row.values()):6.2f}")

    print("\nClock gates (enable duty, clock edges passed, flops behind, mW of flops and buffers behind)\n")
    for name, (cell, pins) in sorted(cells.items()):
        if not cell.startswith(GATE_CELLS):
            continue
        enable = activity.get(f"{name}.GATE")
        output = activity.get(f"{name}.GCLK")
        if enable is None or output is None:
            print(f"power_breakdown: no activity for {name}", file=sys.stderr)
            return 1
        print(f"  {name:48} {enable[1]:6.3f} {output[0] / activity['clk_core'][0]:6.3f} "
              f"{gate_sinks[name]:5d} {gate_power[name]:6.3f}")

    print("\nSRAMs (select duty, write duty, reads, writes, mW)\n")
    line_reads = line_writes = 0.0
    for name, (cell, values) in sorted(instances.items()):
        if not cell.startswith(SRAM_PREFIX):
            continue
        select = activity.get(f"{name}.csb0")
        write = activity.get(f"{name}.web0")
        if select is None or write is None:
            print(f"power_breakdown: no select activity for {name}", file=sys.stderr)
            return 1
        select_duty = 1.0 - select[1]
        write_duty = 1.0 - write[1]
        reads = (select_duty - write_duty) * cycles
        writes = write_duty * cycles
        if name.startswith("u_line_buffer."):
            line_reads += reads
            line_writes += writes
        print(f"  {name:36} {select_duty:6.3f} {write_duty:6.3f} {reads:8.0f} {writes:8.0f} {values[3] * 1e3:7.3f}")
    if line_writes <= 0:
        print("power_breakdown: the line buffer was never written", file=sys.stderr)
        return 1
    windows = line_writes / SRAM_WORDS_PER_WINDOW
    print(f"\n  line buffer: {windows:.1f} windows, {line_reads / SRAM_WORDS_PER_WINDOW / windows:.2f} iterations per window, "
          f"{(line_reads + line_writes) / cycles:.3f} accesses per cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
