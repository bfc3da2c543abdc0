#!/usr/bin/env python3
import argparse
import os
import sys

CORNERS = ("slow", "fast")
GROUP_TITLES = {
    "sram": "SRAM clock pins",
    "unused": "unused SRAM port clock pins",
    "port": "port registers",
    "gated": "gated leaves",
    "other": "other registers",
    "all": "all sinks",
}

# columns after the kind, and which of them are numbers
ROW_COLUMNS = {
    "corner": ["corner", "library", "extraction"],
    "design": ["def"],
    "pair_skew": ["clock", "check", "skew", "source", "target"],
    "interface": ["inputs", "outputs", "excluded"],
    "port_gates": ["gates"],
    "group": ["clock", "group", "sinks", "min", "mean", "max", "skew", "levels_min", "levels_max"],
    "gates": ["clock", "sinks", "min", "mean", "max", "skew", "levels_min", "levels_max"],
    "gate": ["clock", "gate", "leaves", "arrival", "levels"],
    "tree": ["clock", "buffers", "inverters", "gates", "dummy_loads", "root_arrival", "inverted", "port_gated"],
    "latency_check": ["clock", "table_min", "table_max", "timer_min", "timer_max"],
    "path_check": ["clock", "group", "pin", "table", "path"],
    "end": [],
}
INTEGERS = {"inputs", "outputs", "gates", "sinks", "levels_min", "levels_max", "leaves", "levels",
            "buffers", "inverters", "dummy_loads", "inverted", "port_gated"}
TIMES = {"skew", "min", "mean", "max", "arrival", "root_arrival", "table_min", "table_max",
         "timer_min", "timer_max", "table", "path"}

# Both tables print times to 0.1 ps, so a check that agrees to the last digit
# may still differ by one step.
AGREEMENT_NS = 0.00015


class InputError(Exception):
    pass


def read_table(path, corner):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in ROW_COLUMNS or len(fields) != len(ROW_COLUMNS[kind]) + 1:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            row = {"kind": kind}
            for name, value in zip(ROW_COLUMNS[kind], fields[1:]):
                try:
                    if value == "-" and name in INTEGERS | TIMES:
                        row[name] = None
                    elif name in INTEGERS:
                        row[name] = int(value)
                    elif name in TIMES:
                        row[name] = float(value)
                    else:
                        row[name] = value
                except ValueError:
                    raise InputError(f"{path}:{number}: {name} is not a number: {value}")
            rows.append(row)
    if not rows or rows[-1]["kind"] != "end":
        raise InputError(f"{path}: ends before its end line")
    if sum(row["kind"] == "end" for row in rows) != 1:
        raise InputError(f"{path}: more than one end line")
    headers = [row for row in rows if row["kind"] == "corner"]
    if len(headers) != 1 or headers[0]["corner"] != corner:
        raise InputError(f"{path}: not the table of the {corner} corner")
    return rows


def one(rows, path, kind, **keys):
    found = [row for row in rows if row["kind"] == kind and all(row[k] == v for k, v in keys.items())]
    label = " ".join([kind] + [str(v) for v in keys.values()])
    if not found:
        raise InputError(f"{path}: no {label} line")
    if len(found) > 1:
        raise InputError(f"{path}: {len(found)} {label} lines")
    return found[0]


def check_table(rows, path, groups):
    for clock, names in groups.items():
        for group in names + ["all"]:
            row = one(rows, path, "group", clock=clock, group=group)
            if not row["sinks"] or row["min"] is None:
                raise InputError(f"{path}: {clock} group {group} has no sinks")
            if abs(row["max"] - row["min"] - row["skew"]) > 2 * AGREEMENT_NS:
                raise InputError(f"{path}: {clock} group {group}: skew is not max - min")
            checks = [r for r in rows if r["kind"] == "path_check" and r["clock"] == clock and r["group"] == group]
            # the clock pins of unused ports have no timed path
            if group == "unused":
                continue
            if len(checks) < 2:
                raise InputError(f"{path}: {clock} group {group} has no timing path check at both ends")
        listed = {row["group"] for row in rows if row["kind"] == "group" and row["clock"] == clock}
        if listed - set(names) - {"all"}:
            raise InputError(f"{path}: {clock} has groups {sorted(listed)}, expected {names}")
        gates = one(rows, path, "gates", clock=clock)
        tree = one(rows, path, "tree", clock=clock)
        listed_gates = sum(row["kind"] == "gate" and row["clock"] == clock for row in rows)
        if not gates["sinks"] == tree["gates"] == listed_gates:
            raise InputError(f"{path}: {clock} counts {gates['sinks']} clock gates, its tree {tree['gates']}, "
                             f"and {listed_gates} are listed")
        for check in ("setup", "hold"):
            one(rows, path, "pair_skew", clock=clock, check=check)
        latency = one(rows, path, "latency_check", clock=clock)
        if (abs(latency["table_min"] - latency["timer_min"]) > AGREEMENT_NS
                or abs(latency["table_max"] - latency["timer_max"]) > AGREEMENT_NS):
            raise InputError(f"{path}: {clock} disagrees with report_clock_latency")
    for row in rows:
        if row["kind"] == "path_check" and abs(row["table"] - row["path"]) > AGREEMENT_NS:
            raise InputError(f"{path}: {row['pin']} differs from its timing path")
        if row["kind"] == "group" and row["clock"] not in groups:
            raise InputError(f"{path}: clock {row['clock']} is not expected")
    for kind in ("design", "interface", "port_gates"):
        one(rows, path, kind)


def simple_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return text


def count(number, noun):
    if number == 0:
        return f"no {noun}"
    if number == 1:
        return f"one {noun}"
    return f"{number} {noun}s"


def ns(value):
    return "-" if value is None else f"{value:.3f}"


def levels(row):
    low, high = row["levels_min"], row["levels_max"]
    return str(low) if low == high else f"{low}-{high}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--groups", required=True,
                        help="expected groups, as clk_core:sram,port,gated,other clk_link:port,gated,other")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    groups = {}
    for item in args.groups.split():
        clock, _, names = item.partition(":")
        groups[clock] = [name for name in names.split(",") if name]
        unknown = set(groups[clock]) - set(GROUP_TITLES)
        if not groups[clock] or unknown:
            raise InputError(f"--groups: bad item {item}")

    paths = {"slow": args.slow, "fast": args.fast}
    tables = {corner: read_table(paths[corner], corner) for corner in CORNERS}
    for corner in CORNERS:
        check_table(tables[corner], paths[corner], groups)
    slow, fast = tables["slow"], tables["fast"]

    # one layout at both corners
    design = one(slow, args.slow, "design")["def"]
    if one(fast, args.fast, "design")["def"] != design:
        raise InputError("the two corners read different layouts")
    for kind in ("group", "gates", "gate"):
        counts = {}
        for corner in CORNERS:
            counts[corner] = sorted((row["clock"], row.get("group", row.get("gate", "")), row.get("sinks", row.get("leaves")))
                                    for row in tables[corner] if row["kind"] == kind)
        if counts["slow"] != counts["fast"]:
            raise InputError(f"the {kind} lines of the two corners count different sinks")

    header = {corner: one(tables[corner], paths[corner], "corner") for corner in CORNERS}
    interface = one(slow, args.slow, "interface")
    port_gates = one(slow, args.slow, "port_gates")["gates"]
    title = f"Clock tree of {args.name}"
    text = [title, "=" * len(title), ""]
    text += [
        f"Layout ``{design}``. The slow corner is {header['slow']['library']} with {header['slow']['extraction']} "
        f"extraction, the fast corner {header['fast']['library']} with {header['fast']['extraction']} extraction. "
        "Times are in ns and give the arrival of the clock's rising edge at the pin, with propagated clocks and "
        "extracted wires, and without the on-chip variation derates of the constraints, which would move late "
        "arrivals up and early arrivals down. They count from the clock edge at the port, so they include the delay "
        "of the driving cell that the constraints give the port. Levels count the buffers, inverters and clock "
        "gates between the port and the pin.",
        "",
        f"Port registers are the flops that capture from one of the {interface['inputs']} input ports or launch to "
        f"one of the {interface['outputs']} output ports that remain once these are left out: "
        f"{interface['excluded'].replace(',', ', ')}. A port register behind a clock gate is counted as a port "
        f"register and as a gated leaf. {count(port_gates, 'clock gate').capitalize()} of the block take their enable "
        "from an input port. "
        "Other registers are the flops that are neither.",
        "",
    ]

    summary = []
    for clock, names in groups.items():
        text += [clock, "-" * len(clock), ""]
        lines = []
        for group in names + ["all"]:
            rows = {corner: one(tables[corner], paths[corner], "group", clock=clock, group=group) for corner in CORNERS}
            lines.append([GROUP_TITLES[group], rows["slow"]["sinks"], levels(rows["slow"])]
                         + [ns(rows[corner][name]) for corner in CORNERS for name in ("min", "mean", "max", "skew")])
        gates = {corner: one(tables[corner], paths[corner], "gates", clock=clock) for corner in CORNERS}
        if gates["slow"]["sinks"]:
            lines.append(["clock gates (CLK pins)", gates["slow"]["sinks"], levels(gates["slow"])]
                         + [ns(gates[corner][name]) for corner in CORNERS for name in ("min", "mean", "max", "skew")])
        text += simple_table(["Group", "Sinks", "Levels",
                              "Slow min", "Slow mean", "Slow max", "Slow skew",
                              "Fast min", "Fast mean", "Fast max", "Fast skew"], lines)
        tree = {corner: one(tables[corner], paths[corner], "tree", clock=clock) for corner in CORNERS}
        text += ["",
                 f"The tree has {tree['slow']['buffers']} buffers, {tree['slow']['inverters']} inverters, "
                 f"{tree['slow']['gates']} clock gates and {count(tree['slow']['dummy_loads'], 'dummy load')} (buffers "
                 f"whose output drives nothing). The edge reaches the first tree cell after "
                 f"{ns(tree['slow']['root_arrival'])} ns at the slow corner and {ns(tree['fast']['root_arrival'])} ns "
                 f"at the fast one. Clock gates stand before {count(tree['slow']['port_gated'], 'port register')}, "
                 f"and the edge arrives inverted at {count(tree['slow']['inverted'], 'sink')}.",
                 ""]
        overall = {corner: one(tables[corner], paths[corner], "group", clock=clock, group="all") for corner in CORNERS}
        skews = {(corner, check): one(tables[corner], paths[corner], "pair_skew", clock=clock, check=check)
                 for corner in CORNERS for check in ("setup", "hold")}
        summary.append(
            f"{clock}: {overall['slow']['sinks']} sinks, levels {levels(overall['slow'])}; "
            f"slow {ns(overall['slow']['min'])} to {ns(overall['slow']['max'])} ns (skew {ns(overall['slow']['skew'])}), "
            f"fast {ns(overall['fast']['min'])} to {ns(overall['fast']['max'])} ns (skew {ns(overall['fast']['skew'])}); "
            f"path skew setup/hold slow {ns(skews['slow', 'setup']['skew'])}/{ns(skews['slow', 'hold']['skew'])}, "
            f"fast {ns(skews['fast', 'setup']['skew'])}/{ns(skews['fast', 'hold']['skew'])} ns")

    title = "Skew between registers joined by a path"
    text += [title, "-" * len(title), "",
             "This is the timer's report_clock_skew, with the derates, clock uncertainty and CRPR of the "
             "constraints. The skew is the launch latency less the capture latency, and the clock pin of a "
             "clock gate counts as the capture pin of its gating check.",
             ""]
    lines = []
    for clock in groups:
        for check in ("setup", "hold"):
            rows = {corner: one(tables[corner], paths[corner], "pair_skew", clock=clock, check=check) for corner in CORNERS}
            for corner in CORNERS:
                lines.append([clock, check, corner, ns(rows[corner]["skew"]), rows[corner]["source"], rows[corner]["target"]])
    text += simple_table(["Clock", "Check", "Corner", "Skew", "Launch pin", "Capture pin"], lines)

    title = "Checks"
    path_checks = sum(row["kind"] == "path_check" for corner in CORNERS for row in tables[corner])
    text += ["", title, "-" * len(title), "",
             "At both corners the earliest and latest arrival of every clock agree with report_clock_latency, "
             f"and {path_checks} arrivals at the earliest and latest sinks of each group agree with the clock "
             "path of a report_checks path through that sink.",
             ""]

    title = "Clock gates"
    text += [title, "-" * len(title), ""]
    fast_gates = {(row["clock"], row["gate"]): row for row in fast if row["kind"] == "gate"}
    lines = []
    for row in slow:
        if row["kind"] == "gate":
            lines.append([row["gate"], row["clock"], row["leaves"], row["levels"],
                          ns(row["arrival"]), ns(fast_gates[row["clock"], row["gate"]]["arrival"])])
    text += simple_table(["Gate", "Clock", "Leaves", "Levels", "Slow", "Fast"], lines)

    with open(args.out + ".new", "w") as report:
        report.write("\n".join(text) + "\n")
    os.replace(args.out + ".new", args.out)
    for line in summary:
        print(line)
    print(f"clock report: {args.out}")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"clock report: {error}", file=sys.stderr)
        sys.exit(1)
