import argparse
import sys

# Pessimism is model minus flat for late arrivals and for setup and hold
# requirements, and flat minus model for early arrivals. An input's time is
# the latest or earliest arrival that it accepts, so a larger setup
# requirement gives an earlier time and a larger hold requirement a later one.
CLASSES = {
    ("input", "max"): ("setup", -1),
    ("input", "min"): ("hold", 1),
    ("output", "max"): ("output max", 1),
    ("output", "min"): ("output min", -1),
}


class TimingError(Exception):
    pass


def read_port_timing(path):
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TimingError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if len(words) == 4 and words[3] == "none":
                key, figure = tuple(words[:3]), None
            elif len(words) == 6 and words[2] in ("max", "min", "load") and words[4] in ("clock", "bound", "load"):
                key, figure = tuple(words[:3]), (float(words[3]), words[4], words[5])
            else:
                raise ValueError
            if words[1] not in ("input", "output"):
                raise ValueError
        except ValueError:
            raise TimingError(f"{path}:{number}: unparsed line: {line}")
        if key in found:
            raise TimingError(f"{path}:{number}: {' '.join(key)} appears twice")
        found[key] = figure
    if not found:
        raise TimingError(f"{path}: no port timing")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat")
    parser.add_argument("model")
    parser.add_argument("--tolerance", type=float, required=True, help="optimism allowed, in ns")
    parser.add_argument("--pessimism", type=float, required=True, help="pessimism allowed, in ns")
    parser.add_argument("--load-tolerance", type=float, required=True, help="load difference allowed, in pF")
    arguments = parser.parse_args()

    try:
        flat = read_port_timing(arguments.flat)
        model = read_port_timing(arguments.model)
    except TimingError as error:
        print(f"FAIL timing model: {error}")
        return 1

    failures = 0
    for key in sorted(set(flat) ^ set(model)):
        print(f"FAIL timing model: {' '.join(key)} is timed only in the {'flat layout' if key in flat else 'model'}")
        failures += 1

    ranges = {}
    largest_load = (0.0, "")
    for key in sorted(set(flat) & set(model)):
        name, direction, side = key
        if flat[key] is None or model[key] is None:
            if flat[key] is not model[key]:
                print(f"FAIL timing model: {' '.join(key)} is timed only in the {'model' if flat[key] is None else 'flat layout'}")
                failures += 1
            continue
        (time, kind, _), (other, other_kind, _) = flat[key], model[key]
        difference = other - time

        if kind == "load":
            if abs(difference) > abs(largest_load[0]):
                largest_load = (difference, name)
            if abs(difference) > arguments.load_tolerance:
                print(f"FAIL timing model: {name} load flat {time:.5f}, model {other:.5f}, {difference:+.5f} pF")
                failures += 1
            continue

        # A set_max_delay -ignore_clock_latency bound has no form in a model,
        # whose arcs count from the clock pin, so these ports are listed but
        # not compared.
        if other_kind != kind:
            print(f"FAIL timing model: {' '.join(key)} ends on a {kind} path in the flat layout, on a {other_kind} path in the model")
            failures += 1
            continue
        if kind == "bound":
            print(f"timing model: {name} {side} bounded by set_max_delay, flat {time:.4f}, model {other:.4f}, not compared")
            continue

        label, sign = CLASSES[(direction, side)]
        pessimism = sign * difference
        low, high = ranges.get(label, ((float("inf"), ""), (float("-inf"), "")))
        ranges[label] = (min(low, (pessimism, name)), max(high, (pessimism, name)))
        message = f"{name} {label}, flat {time:.4f}, model {other:.4f}, model minus flat {difference:+.4f} ns"
        # Both files give times to 0.1 ps, so a difference is judged at that
        # resolution: one exactly at a limit passes.
        if round(pessimism, 4) < -arguments.tolerance:
            print(f"FAIL timing model: {message}, optimistic")
            failures += 1
        elif round(pessimism, 4) > arguments.pessimism:
            print(f"FAIL timing model: {message}, pessimistic beyond {arguments.pessimism:.3f} ns")
            failures += 1

    for label in ("setup", "hold", "output max", "output min"):
        if label not in ranges:
            print(f"FAIL timing model: no {label} arcs compared")
            failures += 1
            continue
        (low, low_port), (high, high_port) = ranges[label]
        print(f"timing model: {label} pessimism from {low:+.4f} ns ({low_port}) to {high:+.4f} ns ({high_port})")
    print(f"timing model: loads differ by at most {largest_load[0]:+.5f} pF ({largest_load[1]}); "
          f"optimism allowed {arguments.tolerance:.4f} ns, pessimism {arguments.pessimism:.3f} ns; {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
