#!/usr/bin/env python3
# Hand-off view check

import argparse
import re
import sys
import tomllib

failures = 0


def report(passed, message):
    global failures
    print(("PASS  " if passed else "FAIL  ") + message, flush=True)
    if not passed:
        failures += 1


def stop(message):
    print(f"check_handoff: FAIL: {message}", flush=True)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        stop(f"{path} is empty")
    return text


def expand(name, width):
    return [name] if width is None else [f"{name}[{bit}]" for bit in range(width[0], width[1] + 1)]


# Netlist ports, one name a bit, with their directions
def netlist_ports(path, design):
    text = read_text(path)
    module = re.search(r"\bmodule\s+" + re.escape(design) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        stop(f"{path} has no module {design}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        width = None if high == "" else (min(int(high), int(low)), max(int(high), int(low)))
        for name in names.split(","):
            for bit in expand(name.strip(), width):
                ports[bit] = direction
    if not ports:
        stop(f"{path} declares no port of {design}")
    return ports


# Die of the routed DEF in microns
def def_die(path):
    units = None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+(.*);", line)
            if match and units:
                numbers = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
                xs, ys = numbers[0::2], numbers[1::2]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
            if re.match(r"\s*(COMPONENTS|PINS)\s", line):
                break
    stop(f"{path} has no UNITS and DIEAREA ahead of its components")


# Total of the nets' capacitances in a SPEF, in its own unit
def spef_capacitance(path):
    total = 0.0
    nets = 0
    try:
        with open(path) as file:
            for line in file:
                if line.startswith("*D_NET "):
                    total += float(line.split()[2])
                    nets += 1
    except (OSError, IndexError, ValueError) as error:
        stop(f"cannot read the nets of {path}: {error}")
    if nets == 0:
        stop(f"{path} has no nets")
    return nets, total


# LEF abstract: size, class, pins with their shapes, and obstructions
def read_lef(path, design):
    macro = None
    pins = {}
    pin = None
    in_obstruction = False
    obstruction_shapes = 0
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro is not None:
                stop(f"{path} holds more than one macro")
            macro = {"name": words[1], "class": None, "size": None}
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None and not in_obstruction:
            macro["class"] = words[1]
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": 0}
            pins[words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if pin is not None:
                pin["shapes"] += 1
            elif in_obstruction:
                obstruction_shapes += 1
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] in pins:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
    if macro is None or macro["name"] != design:
        stop(f"{path} has no macro {design}")
    return macro, pins, obstruction_shapes


# Liberty as nested groups: (name, arguments, attributes, groups)
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = TOKEN.findall(text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body():
        nonlocal position
        attributes = {}
        groups = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                words = []
                while tokens[position] != ";":
                    words.append(value(tokens[position]))
                    position += 1
                position += 1
                attributes.setdefault(name, []).append(" ".join(words))
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = group_body()
                    position += 1
                    groups.append((name, arguments, inner_attributes, inner_groups))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, []).append(arguments)
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after '{name}'")
        return attributes, groups

    try:
        attributes, groups = group_body()
    except (IndexError, ValueError) as error:
        stop(f"{path} does not parse: {error}")
    if len(groups) != 1 or groups[0][0] != "library":
        stop(f"{path} holds no single library group")
    return groups[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


# A table's value at one slew and load, extrapolated where it must be
def table_value(table, templates, point):
    name, arguments, attributes, _ = table
    template = templates.get(arguments[0], {}) if arguments else {}
    variables = [template.get(f"variable_{axis}") for axis in (1, 2)]
    axes = []
    for axis in (1, 2):
        index = attributes.get(f"index_{axis}") or template.get(f"index_{axis}")
        if index:
            axes.append(numbers(index[0][0] if isinstance(index[0], list) else index[0]))
    rows = [numbers(row) for row in attributes["values"][0]]
    coordinates = [point[variable] for variable in variables[:len(axes)]]
    if len(axes) == 2:
        column = [interpolate(axes[1], row, coordinates[1]) for row in rows]
        return interpolate(axes[0], column, coordinates[0])
    return interpolate(axes[0] if axes else [0.0], rows[0], coordinates[0] if coordinates else 0.0)


def read_model(path, design):
    library = parse_liberty(path)
    _, _, attributes, groups = library
    templates = {}
    for name, arguments, template_attributes, _ in groups:
        if name == "lu_table_template":
            templates[arguments[0]] = {key: values[0] if key.startswith("variable") else values
                                       for key, values in template_attributes.items()}
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != [design]:
        stop(f"{path} does not hold exactly the cell {design}")
    pins = {}

    def collect(groups_in):
        for group in groups_in:
            if group[0] == "pin":
                pins[group[1][0]] = group
            if group[0] in ("bus", "pin"):
                collect(group[3])

    collect(cells[0][3])
    return attributes, templates, pins


def corner_conditions(corner):
    match = re.fullmatch(r"[a-z]+_(n?)(\d+)C_(\d)v(\d+)", corner)
    if not match:
        stop(f"corner {corner} is not named PROCESS_TEMPERATUREC_VOLTAGE")
    temperature = float(match.group(2)) * (-1 if match.group(1) else 1)
    voltage = float(f"{match.group(3)}.{match.group(4)}")
    return temperature, voltage


DELAY_TYPES = {"combinational", "rising_edge", "falling_edge", "max_clock_tree_path", "min_clock_tree_path"}
POINT = {"input_net_transition": 0.1, "total_output_net_capacitance": 0.01,
         "related_pin_transition": 0.1, "constrained_pin_transition": 0.1}


def arcs_of(pins, templates):
    arcs = {}
    for pin_name, (_, _, _, pin_groups) in pins.items():
        for name, _, attributes, tables in pin_groups:
            if name != "timing":
                continue
            related = attributes.get("related_pin", [""])[0]
            kind = attributes.get("timing_type", ["combinational"])[0]
            side = "early" if "sdf_cond" in attributes else "late"
            for table in tables:
                if table[0] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    key = (pin_name, related, kind, side, table[0])
                    arcs[key] = max(arcs.get(key, float("-inf")), table_value(table, templates, POINT))
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of a block")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="slowest corner first, fastest last")
    parser.add_argument("--spef", action="append", default=[], metavar="RC=FILE",
                        help="least RC first, greatest last")
    parser.add_argument("--allow", help="sign-off configuration whose [[allow]] lists ports that are constant or unread")
    options = parser.parse_args()
    if len(options.liberty) < 2:
        stop("give at least a slow and a fast Liberty")

    ports = netlist_ports(options.netlist, options.design)
    print(f"check_handoff: {len(ports)} port bits in {options.netlist}", flush=True)

    # Abstract
    die = def_die(options.def_path)
    macro, lef_pins, obstructions = read_lef(options.lef, options.design)
    report(macro["class"] == "BLOCK", f"abstract {options.lef} is of class BLOCK ({macro['class']})")
    size = macro["size"] or (0.0, 0.0)
    report(abs(size[0] - die[0]) < 0.005 and abs(size[1] - die[1]) < 0.005,
           f"abstract size {size[0]:.2f} x {size[1]:.2f} um is the die's {die[0]:.2f} x {die[1]:.2f} um")
    missing = sorted(port for port in ports if port not in lef_pins or lef_pins[port]["shapes"] == 0)
    report(not missing, f"every port has a pin with a shape in the abstract ({len(missing)} missing"
           + (f", such as {', '.join(missing[:5])})" if missing else ")"))
    wrong = sorted(port for port in ports if port in lef_pins and lef_pins[port]["direction"] != ports[port])
    report(not wrong, f"every pin's direction is the netlist's ({len(wrong)} differ)")
    supplies = {name: pin["use"] for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND") and pin["shapes"] > 0}
    extra = sorted(name for name in lef_pins if name not in ports and name not in supplies)
    report("POWER" in supplies.values() and "GROUND" in supplies.values() and not extra,
           f"the abstract's other pins are supplies with shapes ({', '.join(sorted(supplies)) or 'none'}"
           + (f"; unknown: {', '.join(extra[:5])})" if extra else ")"))
    report(obstructions > 0, f"the abstract has obstructions ({obstructions} shapes)")

    # Parasitics
    totals = []
    for item in options.spef:
        rc, _, path = item.partition("=")
        if not path:
            stop(f"--spef {item} is not RC=FILE")
        nets, total = spef_capacitance(path)
        totals.append((rc, nets, total))
    if totals:
        report(len({nets for _, nets, _ in totals}) == 1
               and all(earlier[2] < later[2] for earlier, later in zip(totals, totals[1:])),
               "capacitance rises from RC corner to RC corner over the same nets: "
               + ", ".join(f"{rc} {total:.1f} ({nets} nets)" for rc, nets, total in totals))

    # Ports that may have no arc
    allowed = set()
    if options.allow:
        with open(options.allow, "rb") as file:
            configuration = tomllib.load(file)
        for entry in configuration.get("allow", []):
            if entry.get("what") in ("constant_output", "unread_input"):
                for name in entry.get("names", []):
                    allowed.update(port for port in ports if port == name or port.startswith(name + "["))

    # Timing models
    models = {}
    for item in options.liberty:
        corner, _, path = item.partition("=")
        if not path:
            stop(f"--liberty {item} is not CORNER=FILE")
        attributes, templates, pins = read_model(path, options.design)
        models[corner] = (templates, pins)
        temperature, voltage = corner_conditions(corner)
        nominal = (float(attributes.get("nom_temperature", ["nan"])[0]), float(attributes.get("nom_voltage", ["nan"])[0]))
        report(nominal == (temperature, voltage),
               f"{corner}: model is at {nominal[0]:g} C and {nominal[1]:.2f} V")
        missing = sorted(port for port in ports if port not in pins)
        report(not missing, f"{corner}: every port is a pin of the model ({len(missing)} missing"
               + (f", such as {', '.join(missing[:5])})" if missing else ")"))
        clocks = {name for name, group in pins.items() if group[2].get("clock", ["false"])[0] == "true"}
        without = []
        for port in sorted(ports):
            if port in clocks or port not in pins:
                continue
            related = {attributes.get("related_pin", [""])[0]
                       for name, _, attributes, _ in pins[port][3] if name == "timing"}
            if not related & clocks:
                without.append(port)
        unexpected = [port for port in without if port not in allowed]
        report(not unexpected,
               f"{corner}: every port but the clocks ({', '.join(sorted(clocks))}) has an arc from a clock; "
               f"{len(without)} have none, {len(without) - len(unexpected)} of them listed as constant or unread"
               + (f"; unlisted: {', '.join(unexpected[:8])}" if unexpected else ""))

    # Fast against slow, at 0.1 ns slew and 10 fF
    corners = [item.partition("=")[0] for item in options.liberty]
    arcs = {corner: arcs_of(models[corner][1], models[corner][0]) for corner in corners}
    slow, fast = corners[0], corners[-1]
    delays = [key for key in arcs[slow] if key in arcs[fast] and key[2] in DELAY_TYPES and key[3] == "late"]
    slower = [key for key in delays if arcs[fast][key] >= arcs[slow][key]]
    report(delays and not slower,
           f"{fast} is faster than {slow} in each of {len(delays)} late delay tables ({len(slower)} are not"
           + (f", such as {slower[0][1]} to {slower[0][0]})" if slower else ")"))
    means = []
    for corner in corners:
        outputs = [value for key, value in arcs[corner].items() if key[2] in ("rising_edge", "falling_edge") and key[3] == "late"]
        insertion = {key[0]: value for key, value in arcs[corner].items() if key[2] == "max_clock_tree_path" and key[4] == "cell_rise"}
        setups = [value for key, value in arcs[corner].items() if key[2].startswith("setup") and key[3] == "late"]
        if not outputs or not setups:
            stop(f"{corner}: the model has no late delay or setup arcs")
        means.append(sum(outputs) / len(outputs))
        print(f"check_handoff: {corner}: clock to output mean {means[-1]:.3f} ns, max {max(outputs):.3f} ns "
              f"({len(outputs)} tables); setup mean {sum(setups) / len(setups):.3f} ns ({len(setups)} tables); insertion "
              + ", ".join(f"{clock} {value:.3f} ns" for clock, value in sorted(insertion.items())), flush=True)
    report(all(earlier > later for earlier, later in zip(means, means[1:])),
           "mean clock to output falls from corner to corner: " + ", ".join(f"{corner} {mean:.3f} ns" for corner, mean in zip(corners, means)))

    if failures:
        print(f"check_handoff: FAIL: {failures} checks failed", flush=True)
        sys.exit(1)
    print("check_handoff: PASS", flush=True)


if __name__ == "__main__":
    main()
