import argparse
import re
import sys
from collections import Counter


class NetlistError(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "SIGNAL"
            elif words[0] == "USE" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:] == [name]:
                name = None
        if name is not None or pin is not None:
            raise NetlistError(f"{path}: macro {name} does not end")
    return masters


def read_spice(path):
    devices = {}
    subcircuit = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words or words[0].startswith(("*", "+")):
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            subcircuit = words[1]
            devices[subcircuit] = 0
        elif keyword == ".ends":
            subcircuit = None
        elif subcircuit is not None and not keyword.startswith("."):
            devices[subcircuit] += 1
    return devices


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;$(.*?)^END {section}$", text, re.M | re.S)
    if not match:
        raise NetlistError(f"no {section} section")
    body = match.group(1).split(";")
    if body[-1].strip():
        raise NetlistError(f"{section}: unterminated statement: {body[-1].strip()[:80]}")
    for statement in body[:-1]:
        words = statement.split()
        if not words or words[0] != "-" or len(words) < 2:
            raise NetlistError(f"{section}: unparsed statement: {statement.strip()[:80]}")
        yield words


def connections(words):
    # Pins stand in parentheses ahead of the first option.
    pairs = []
    position = 2
    while position < len(words) and words[position] != "+":
        if words[position] != "(":
            raise NetlistError(f"net {words[1]}: unparsed connection at {' '.join(words[position:position + 4])}")
        end = words.index(")", position)
        pairs.append(tuple(words[position + 1:end]))
        position = end + 1
    return pairs


def read_def(path, masters):
    text = read_text(path)
    components = {}
    for words in def_statements(text, "COMPONENTS"):
        if len(words) < 3:
            raise NetlistError(f"component without a master: {' '.join(words)}")
        name = def_name(words[1])
        if name in components:
            raise NetlistError(f"component {name} appears twice")
        if words[2] not in masters:
            raise NetlistError(f"component {name}: master {words[2]} is in no LEF")
        components[name] = words[2]

    signal = set()
    supply = set()
    by_pin = {}
    for name, master in components.items():
        for pin in masters[master]["pins"]:
            by_pin.setdefault(pin, []).append(name)
    for section in ("SPECIALNETS", "NETS"):
        for words in def_statements(text, section):
            for pair in connections(words):
                if len(pair) < 2 or (len(pair) > 2 and pair[2] != "+"):
                    raise NetlistError(f"net {words[1]}: unparsed connection ( {' '.join(pair)} )")
                instance, pin = pair[0], def_name(pair[1])
                if instance == "PIN":
                    continue
                names = by_pin.get(pin, []) if instance == "*" else [def_name(instance)]
                for name in names:
                    if name not in components:
                        raise NetlistError(f"net {words[1]} names an unknown component {name}")
                    use = masters[components[name]]["pins"].get(pin)
                    if use is None:
                        raise NetlistError(f"net {words[1]}: {name} has no pin {pin}")
                    (supply if use in ("POWER", "GROUND") else signal).add(name)
    return components, signal, supply


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", text)
    statements = []
    statement = []
    for token in tokens:
        if token == ";":
            statements.append(statement)
            statement = []
        elif token == "endmodule" and not statement:
            statements.append([token])
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"{path}: unterminated statement: {' '.join(statement[:8])}")

    instances = {}
    modules = 0
    for statement in statements:
        word = statement[0] if statement else ""
        if word == "module":
            modules += 1
            continue
        if word in ("endmodule", "input", "output", "inout", "wire", "supply0", "supply1", "assign", "tri"):
            continue
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise NetlistError(f"{path}: unparsed statement: {' '.join(statement[:8])}")
        name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
        if name in instances:
            raise NetlistError(f"{path}: instance {name} appears twice")
        pins = {statement[index + 1] for index, token in enumerate(statement[:-1]) if token == "."}
        instances[name] = (statement[0], pins)
    if modules != 1:
        raise NetlistError(f"{path}: {modules} modules, a flat netlist has one")
    return instances


def kind(name, master, devices):
    lef_class = master["class"] or "none"
    if lef_class == "CORE SPACER":
        return f"{lef_class}, {'no devices' if devices.get(name, 1) == 0 else 'devices'}"
    if all(use in ("POWER", "GROUND") for use in master["pins"].values()):
        return f"{lef_class}, supplies only"
    return lef_class


def instances_of(count):
    return f"{count} instance{'' if count == 1 else 's'}"


def compare(label, netlist, expected, components, masters, supplies, listed):
    failures = 0
    instances = {name: master for name, (master, pins) in netlist.items()}
    missing = sorted(expected - set(instances))
    extra = sorted(set(instances) - expected)
    for title, names in (("missing from", missing), ("extra in", extra)):
        if names:
            failures += len(names)
            print(f"FAIL {label}: {instances_of(len(names))} {title} the netlist")
            for name in names[:listed]:
                print(f"  {name} ({components.get(name, instances.get(name))})")
    wrong = sorted(name for name in expected & set(instances) if instances[name] != components[name])
    if wrong:
        failures += len(wrong)
        print(f"FAIL {label}: {instances_of(len(wrong))} of another master than in the layout")
        for name in wrong[:listed]:
            print(f"  {name}: {instances[name]} in the netlist, {components[name]} in the layout")

    # supply pins, all of them in the netlist with supplies and none in the other
    wrong = []
    for name, (master, pins) in netlist.items():
        supply_pins = {pin for pin, use in masters.get(master, {"pins": {}})["pins"].items() if use in ("POWER", "GROUND")}
        if (supplies and not supply_pins <= pins) or (not supplies and supply_pins & pins):
            wrong.append(name)
    if wrong:
        failures += len(wrong)
        print(f"FAIL {label}: {instances_of(len(wrong))} {'without all' if supplies else 'with'} their supply pins")
        for name in sorted(wrong)[:listed]:
            print(f"  {name} ({instances[name]})")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spice", required=True, help="the kit's cell netlist, which tells the cells without devices")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power-netlist", required=True)
    parser.add_argument("--listed", type=int, default=10, help="instances listed for each fault")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        devices = read_spice(arguments.spice)
        components, signal, supply = read_def(arguments.layout, masters)
        plain = read_netlist(arguments.netlist)
        power = read_netlist(arguments.power_netlist)
    except (NetlistError, ValueError, IndexError) as error:
        print(f"FAIL netlist: {error}")
        return 1

    failures = 0

    # Spacers without devices, the fill cells, are left out of the netlist
    # with supplies, since an extracted layout has nothing of theirs.
    empty = {name for name, master in components.items()
             if masters[master]["class"] == "CORE SPACER" and devices.get(master, 1) == 0}

    # A cell with signal pins stays in the plain netlist even when none of
    # them is connected, as a spare tie cell: its devices are in the layout.
    with_signal_pins = {name for name, master in components.items()
                        if any(use not in ("POWER", "GROUND") for use in masters[master]["pins"].values())}
    expected_plain = signal | with_signal_pins
    expected_power = (signal | supply) - empty
    failures += compare("plain", plain, expected_plain, components, masters, False, arguments.listed)
    failures += compare("supplies", power, expected_power, components, masters, True, arguments.listed)

    # counts by the LEF class of the master
    classes = Counter(kind(master, masters[master], devices) for master in components.values())
    rows = []
    for lef_class in sorted(classes):
        members = {name for name, master in components.items() if kind(master, masters[master], devices) == lef_class}
        rows.append((lef_class, len(members), len(members & signal), len(members & (signal | supply)),
                     len(members & set(plain)), len(members & set(power))))
    print(f"{'class':28} {'layout':>8} {'signal':>8} {'any pin':>8} {'plain':>8} {'supplies':>8}")
    for row in rows:
        print(f"{row[0]:28} {row[1]:8} {row[2]:8} {row[3]:8} {row[4]:8} {row[5]:8}")
    print(f"{'total':28} {len(components):8} {len(signal):8} {len(signal | supply):8} {len(plain):8} {len(power):8}")
    print(f"netlist: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
