import argparse
import sys

import klayout.db as kdb


class LefError(Exception):
    pass


def read_abstract(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")

    header = []
    pins = {}
    obstructions = {}
    macro = None
    pin = None
    port = None
    layer = None
    in_obstructions = False
    in_units = False
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        keyword = words[0]

        # library header and units
        if macro is None:
            if keyword == "MACRO":
                macro = words[1]
                header.append(line)
            elif keyword == "UNITS":
                in_units = True
                header.append(line)
            elif keyword == "END" and words[1:] == ["UNITS"]:
                in_units = False
                header.append(line)
            elif in_units or keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                header.append(line)
            else:
                raise LefError(f"{path}:{number}: unparsed line: {line}")
            continue

        if macro == "":
            if keyword == "END" and words[1:] == ["LIBRARY"]:
                continue
            raise LefError(f"{path}:{number}: unparsed line after the macro: {line}")

        # geometry of a pin port or of the obstructions
        if port is not None or in_obstructions:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    raise LefError(f"{path}:{number}: shape without a layer")
                shape = (keyword, tuple(float(value) for value in words[1:-1]))
                if port is not None:
                    port.append((layer, shape))
                else:
                    obstructions.setdefault(layer, []).append(shape)
            elif keyword == "END" and len(words) == 1:
                if port is not None:
                    pins[pin]["ports"].append(tuple(sorted(port)))
                    port = None
                else:
                    in_obstructions = False
                layer = None
            else:
                raise LefError(f"{path}:{number}: unparsed line: {line}")
            continue

        if pin is not None:
            if keyword == "PORT":
                port = []
            elif keyword == "END" and words[1:] == [pin]:
                pin = None
            elif keyword in ("DIRECTION", "USE", "SHAPE"):
                pins[pin]["statements"].append(line)
            elif keyword.startswith("ANTENNA"):
                pins[pin]["antenna"].append(line)
            else:
                raise LefError(f"{path}:{number}: unparsed line in pin {pin}: {line}")
            continue

        if keyword == "PIN":
            pin = words[1]
            if pin in pins:
                raise LefError(f"{path}:{number}: pin {pin} appears twice")
            pins[pin] = {"statements": [], "antenna": [], "ports": []}
        elif keyword == "OBS":
            in_obstructions = True
        elif keyword == "END" and words[1:] == [macro]:
            macro = ""
        elif keyword in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
            header.append(line)
        else:
            raise LefError(f"{path}:{number}: unparsed line: {line}")

    if macro != "":
        raise LefError(f"{path}: the macro does not end")
    if not pins:
        raise LefError(f"{path}: no pins")
    return header, pins, obstructions


def region(shapes):
    result = kdb.Region()
    for kind, values in shapes:
        points = [kdb.Point(round(x * 1000), round(y * 1000)) for x, y in zip(values[0::2], values[1::2])]
        if kind == "RECT":
            result.insert(kdb.Box(points[0], points[1]))
        else:
            result.insert(kdb.Polygon(points))
    result.merge()
    return result


def microns(box):
    return f"({box.left / 1000:g} {box.bottom / 1000:g}) ({box.right / 1000:g} {box.top / 1000:g})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("revision")
    parser.add_argument("--listed", type=int, default=5, help="differences listed for each pin or layer")
    arguments = parser.parse_args()

    try:
        reference = read_abstract(arguments.reference)
        revision = read_abstract(arguments.revision)
    except (LefError, ValueError, IndexError) as error:
        print(f"FAIL lef: {error}")
        return 1

    failures = 0

    # macro header
    if reference[0] != revision[0]:
        for line in sorted(set(reference[0]) ^ set(revision[0])):
            side = "reference" if line in reference[0] else "revision"
            print(f"FAIL header: only in the {side}: {line}")
        failures += 1

    # pins: names, statements and every shape
    reference_pins, revision_pins = reference[1], revision[1]
    for name in sorted(set(reference_pins) - set(revision_pins)):
        print(f"FAIL pin {name}: missing from the revision")
        failures += 1
    for name in sorted(set(revision_pins) - set(reference_pins)):
        print(f"FAIL pin {name}: not in the reference")
        failures += 1
    for name in sorted(set(reference_pins) & set(revision_pins)):
        old, new = reference_pins[name], revision_pins[name]
        if old["statements"] != new["statements"]:
            print(f"FAIL pin {name}: {' '.join(old['statements'])} in the reference, {' '.join(new['statements'])} in the revision")
            failures += 1
        old_shapes = sorted(shape for port in old["ports"] for shape in port)
        new_shapes = sorted(shape for port in new["ports"] for shape in port)
        if old_shapes != new_shapes or len(old["ports"]) != len(new["ports"]):
            removed = sorted(set(old_shapes) - set(new_shapes))
            added = sorted(set(new_shapes) - set(old_shapes))
            print(f"FAIL pin {name}: {len(removed)} shapes only in the reference, {len(added)} only in the revision")
            for side, shapes in (("reference", removed), ("revision", added)):
                for layer, (kind, values) in shapes[:arguments.listed]:
                    print(f"  only in the {side}: {layer} {kind} {' '.join(f'{value:g}' for value in values)}")
            failures += 1
    print(f"pins: {len(reference_pins)} in the reference, {len(revision_pins)} in the revision")

    # antenna figures of the pins
    # They describe the revision's own wiring of each pin's net, which an ECO
    # may reroute, so they are listed and not held equal.
    antenna_changes = 0
    for name in sorted(set(reference_pins) & set(revision_pins)):
        old, new = reference_pins[name]["antenna"], revision_pins[name]["antenna"]
        if old != new:
            antenna_changes += 1
            if antenna_changes <= arguments.listed:
                removed = [line for line in old if line not in new]
                added = [line for line in new if line not in old]
                print(f"antenna {name}: {'; '.join(removed)} -> {'; '.join(added)}")
    print(f"antenna: {antenna_changes} pins changed")

    # obstructions, compared as merged areas on each layer
    reference_obstructions, revision_obstructions = reference[2], revision[2]
    changed_layers = 0
    for layer in sorted(set(reference_obstructions) | set(revision_obstructions)):
        old = region(reference_obstructions.get(layer, []))
        new = region(revision_obstructions.get(layer, []))
        removed = old - new
        added = new - old
        if removed.is_empty() and added.is_empty():
            print(f"obstructions {layer}: equal, {old.area() / 1e6:.1f} um2")
            continue
        changed_layers += 1
        failures += 1
        print(f"FAIL obstructions {layer}: {old.area() / 1e6:.1f} um2 in the reference, "
              f"{removed.area() / 1e6:.2f} um2 removed in {removed.count()} pieces, "
              f"{added.area() / 1e6:.2f} um2 added in {added.count()} pieces")
        for side, pieces in (("removed", removed), ("added", added)):
            ranked = sorted(pieces.each(), key=lambda piece: -piece.area())
            for piece in ranked[:arguments.listed]:
                print(f"  {side} {piece.area() / 1e6:.2f} um2 at {microns(piece.bbox())}")
    print(f"obstructions: {changed_layers} layers changed")

    print(f"lef: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
