import argparse
import math
import re
import sys

# Constraint arcs are written from paths timed with the block's derates, so
# they carry them already. The clock tree arcs give the insertion delay that a
# chip's tree is balanced against, which is figured without derates.
CONSTRAINTS = {
    "setup_rising", "setup_falling", "hold_rising", "hold_falling",
    "recovery_rising", "recovery_falling", "removal_rising", "removal_falling",
    "min_pulse_width", "minimum_period",
}
CLOCK_TREE = {"min_clock_tree_path", "max_clock_tree_path"}
DELAYS = {"rising_edge", "falling_edge", "combinational"}
TABLES = {"cell_rise", "cell_fall"}


class LibertyError(Exception):
    pass


def scale(text, factor, rounding):
    def number(match):
        return f"{rounding(float(match.group(0)) * factor * 1e5) / 1e5:.5f}"

    return re.sub(r'"[^"]*"', lambda string: re.sub(r"-?\d+(\.\d*)?([eE][-+]?\d+)?", number, string.group(0)), text)


def attribute(lines, name):
    for line, _ in lines:
        match = re.match(rf"\s*{name}\s*:\s*(.*?)\s*;\s*$", line)
        if match:
            return match.group(1).strip('"')
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--early", type=float, required=True)
    parser.add_argument("--late", type=float, required=True)
    parser.add_argument("written")
    parser.add_argument("derated")
    arguments = parser.parse_args()

    try:
        lines = open(arguments.written).read().splitlines()
    except OSError as error:
        print(f"FAIL derate: {arguments.written}: {error.strerror}")
        return 1

    output = []
    stack = []
    timing = None
    arcs = {}
    counts = {"late": 0, "early": 0, "constraint": 0, "clock tree": 0}
    try:
        for number, line in enumerate(lines, 1):
            code = re.sub(r'"[^"]*"', '""', re.sub(r"/\*.*?\*/", "", line))
            opened = re.match(r'\s*(\w+)\s*\((.*)\)\s*\{\s*$', line)
            if code.count("{") + code.count("}") > 1 or ("{" in code and not opened):
                raise LibertyError(f"{arguments.written}:{number}: unparsed line: {line.strip()}")

            if timing is not None:
                timing.append((line, stack[-1][0]))
            else:
                output.append(line)

            if opened:
                stack.append((opened.group(1), opened.group(2).strip('"')))
                if opened.group(1) == "library" and len(stack) == 1:
                    output.append(f"  /* Every delay arc carries the block's derate: {arguments.late:g} late and "
                                  f"{arguments.early:g} early on cell and net delays. */")
                if opened.group(1) == "timing":
                    if timing is not None:
                        raise LibertyError(f"{arguments.written}:{number}: timing group within a timing group")
                    timing = [(output.pop(), "")]
            elif code.strip() == "}":
                if not stack:
                    raise LibertyError(f"{arguments.written}:{number}: unmatched brace")
                group = stack.pop()
                if group[0] != "timing":
                    continue

                # one timing group, complete
                kind = attribute(timing, "timing_type") or "combinational"
                pin = next((argument for name, argument in reversed(stack) if name == "pin"), None)
                related = attribute(timing, "related_pin")
                early = attribute(timing, "sdf_cond") is not None
                if kind in CONSTRAINTS:
                    counts["constraint"] += 1
                    output.extend(text for text, _ in timing)
                elif kind in CLOCK_TREE:
                    counts["clock tree"] += 1
                    output.extend(text for text, _ in timing)
                elif kind in DELAYS:
                    side = "early" if early else "late"
                    counts[side] += 1
                    arcs.setdefault((pin, related, kind), []).append(side)
                    factor = arguments.early if early else arguments.late
                    rounding = math.floor if early else math.ceil
                    output.extend(scale(text, factor, rounding) if inner in TABLES else text for text, inner in timing)
                else:
                    raise LibertyError(f"{arguments.written}:{number}: timing type {kind} of pin {pin} is not known here")
                timing = None
        if stack or timing is not None:
            raise LibertyError(f"{arguments.written}: the library does not end")
    except LibertyError as error:
        print(f"FAIL derate: {error}")
        return 1

    # The written model gives each delay arc twice, the early times in the
    # group with an sdf_cond. A single table would serve both sides and
    # could not carry both derates.
    failures = 0
    for (pin, related, kind), sides in sorted(arcs.items()):
        if sorted(sides) != ["early", "late"]:
            print(f"FAIL derate: pin {pin} from {related} ({kind}) has {' and '.join(sorted(sides))} arcs, not one of each")
            failures += 1
    if not arcs:
        print(f"FAIL derate: no delay arcs in {arguments.written}")
        failures += 1
    if failures:
        return 1

    with open(arguments.derated, "w") as out:
        out.write("\n".join(output) + "\n")
    print(f"derate: {counts['late']} late arcs by {arguments.late:g}, {counts['early']} early arcs by {arguments.early:g}; "
          f"{counts['constraint']} constraint and {counts['clock tree']} clock tree arcs as written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
