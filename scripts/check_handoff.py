#!/usr/bin/env python3
# Hand-off view check

import argparse
import collections
import hashlib
import json
import os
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


def checksum(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 22), b""):
                digest.update(block)
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


# Stamp of the views: stage, commit, state of the tree, and checksums of the layout and views
def read_stamp(path):
    stamp = {"changed": [], "layout": {}, "view": {}}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("stage", "commit", "tree") and len(words) == 2:
            stamp[words[0]] = words[1]
        elif words[0] == "changed":
            stamp["changed"].append(" ".join(words[1:]))
        elif words[0] in ("layout", "view") and len(words) == 3 and re.fullmatch(r"[0-9a-f]{64}", words[1]):
            stamp[words[0]][os.path.basename(words[2])] = words[1]
        else:
            stop(f"{path}:{number}: cannot read '{line}'")
    for key in ("stage", "commit", "tree"):
        if key not in stamp:
            stop(f"{path} has no {key} line")
    if not stamp["layout"] or not stamp["view"]:
        stop(f"{path} lists no layout or no view")
    return stamp


# Components of a DEF by master
def def_masters(path):
    counts = collections.Counter()
    inside = False
    declared = None
    with open(path) as file:
        for line in file:
            if not inside:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    inside = True
                    declared = int(match.group(1))
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                counts[match.group(1)] += 1
    if declared is None or sum(counts.values()) != declared:
        stop(f"{path}: {sum(counts.values())} components read where {declared} are declared")
    return counts


# Instances of the GDS top cell by cell, vias left out
def gds_cells(path, design):
    try:
        import klayout.db as db
    except ImportError:
        stop("the klayout Python module is not installed, so the GDS cannot be read")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    top = layout.cell(design)
    if top is None:
        stop(f"{path} has no cell {design}")
    counts = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sky130_"):
            counts[name] += instance.na * instance.nb if instance.is_regular_array() else 1
    return counts


# Flat timing of the compared ports: port, clock, kind, edge, value in ns
def read_flat(path):
    figures = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if len(words) != 6 or words[2] not in ("setup", "hold", "late", "early") or words[3] not in ("rise", "fall"):
            stop(f"{path}:{number}: cannot read '{line}'")
        try:
            figures[tuple(words[:4])] = float(words[4])
        except ValueError:
            stop(f"{path}:{number}: '{words[4]}' is not a number")
    return figures


# Derates and port loads of written constraints
def sdc_figures(path):
    text = read_text(path).replace("\\\n", " ")
    derates = {}
    for side, value in re.findall(r"^set_timing_derate\s+-(early|late)\s+([\d.]+)\s*$", text, re.M):
        derates[side] = float(value)
    loads = {}
    for value, name in re.findall(r"^set_load\s+-pin_load\s+([\d.]+)\s+\[get_ports\s+\{([^}]+)\}\]\s*$", text, re.M):
        loads[name] = float(value)
    if set(derates) != {"early", "late"} or not loads:
        stop(f"{path} sets no design-wide early and late derates or no port loads")
    return derates, loads


# The model's value for one flat figure, as a timer at the top reads it: zero
# slew at the clock and data pins, the model's own capacitance at an output
# plus the constraints' load, and the constraints' derates on its delays
def model_value(pins, templates, port, clock, kind, edge, derates, loads):
    if port not in pins:
        return None
    own = float(pins[port][2].get("capacitance", ["0"])[0])
    timing_types = {"setup": ("setup_rising",), "hold": ("hold_rising",),
                    "late": ("rising_edge",), "early": ("rising_edge",)}[kind]
    table_name = {"setup": f"{edge}_constraint", "hold": f"{edge}_constraint",
                  "late": f"cell_{edge}", "early": f"cell_{edge}"}[kind]
    if kind in ("late", "early") and port not in loads:
        stop(f"the constraints set no load on {port}")
    point = {"input_net_transition": 0.0, "total_output_net_capacitance": own + loads.get(port, 0.0),
             "related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    values = []
    for name, _, attributes, tables in pins[port][3]:
        if name != "timing" or attributes.get("related_pin", [""])[0] != clock:
            continue
        if attributes.get("timing_type", ["combinational"])[0] not in timing_types:
            continue
        if kind in ("late", "early") and (("sdf_cond" in attributes) != (kind == "early")):
            continue
        for table in tables:
            if table[0] == table_name:
                values.append(table_value(table, templates, point))
    if not values:
        return None
    if kind == "late":
        return max(values) * derates["late"]
    if kind == "early":
        return min(values) * derates["early"]
    return max(values)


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
    parser.add_argument("--stamp", required=True, help="stamp written with the views")
    parser.add_argument("--stage", required=True, help="stage that the views must come from")
    parser.add_argument("--commit", required=True, help="commit that the views must come from")
    parser.add_argument("--signoff", help="report.json of the sign-off run, whose DEF and GDS the views must match")
    parser.add_argument("--gds", help="GDS, whose cells must be the DEF's components")
    parser.add_argument("--flat", action="append", default=[], metavar="CORNER=FILE",
                        help="flat timing of some ports at a corner, to compare with that corner's model")
    parser.add_argument("--sdc", help="written functional constraints, whose derates and loads the comparison applies")
    parser.add_argument("--tolerance", type=float, default=0.010,
                        help="largest difference in ns between a model arc and flat timing (default 0.010)")
    options = parser.parse_args()
    if len(options.liberty) < 2:
        stop("give at least a slow and a fast Liberty")

    ports = netlist_ports(options.netlist, options.design)
    print(f"check_handoff: {len(ports)} port bits in {options.netlist}", flush=True)

    # Source of the views
    stamp = read_stamp(options.stamp)
    print(f"check_handoff: stamp {options.stamp}: stage {stamp['stage']}, commit {stamp['commit']}, "
          f"tree {stamp['tree']}", flush=True)
    report(stamp["stage"] == options.stage,
           f"the views come from stage {stamp['stage']}, the expected {options.stage}")
    report(stamp["commit"] == options.commit,
           f"the views come from commit {stamp['commit'][:12]}, the expected {options.commit[:12]}")
    report(stamp["tree"] == "clean" and not stamp["changed"],
           f"the tree was clean when the views were written (tree {stamp['tree']}, {len(stamp['changed'])} files changed"
           + (f", such as {stamp['changed'][0]})" if stamp["changed"] else ")"))
    def_name = os.path.basename(options.def_path)
    def_sum = checksum(options.def_path)
    report(def_name == f"{options.stage}.def" and stamp["layout"].get(def_name) == def_sum,
           f"the DEF read, {def_name}, is the stage's and the one stamped with the views")
    given = [options.lef, options.netlist] + [item.partition("=")[2] for item in options.liberty + options.spef]
    if options.gds:
        given.append(options.gds)
    unstamped = [path for path in given if stamp["view"].get(os.path.basename(path)) != checksum(path)]
    report(not unstamped, f"each of the {len(given)} views read is the stamped one ({len(unstamped)} differ"
           + (f", such as {unstamped[0]})" if unstamped else ")"))
    folder = os.path.dirname(options.stamp)
    changed = [name for name, value in stamp["view"].items()
               if not os.path.isfile(os.path.join(folder, name)) or checksum(os.path.join(folder, name)) != value]
    report(not changed, f"the {len(stamp['view'])} stamped files beside the stamp are unchanged ({len(changed)} differ"
           + (f", such as {changed[0]})" if changed else ")"))
    if options.signoff:
        try:
            with open(options.signoff) as file:
                inputs = json.load(file).get("inputs", {})
        except (OSError, ValueError) as error:
            stop(f"cannot read the inputs of {options.signoff}: {error}")
        judged = {path: value for path, value in inputs.items() if path.endswith((".def", ".gds"))}
        defs = [path for path in judged if path.endswith(".def")]
        gds_files = [path for path in judged if path.endswith(".gds")]
        stamped_gds = [value for name, value in stamp["view"].items() if name.endswith(".gds")]
        report(len(defs) == 1 and os.path.basename(defs[0]) == def_name and judged[defs[0]] == def_sum,
               f"the sign-off run judged this DEF ({', '.join(defs) or 'no DEF'} in {options.signoff})")
        report(len(gds_files) == 1 and stamped_gds == [judged[gds_files[0]]],
               f"the sign-off run judged the stamped GDS ({', '.join(gds_files) or 'no GDS'} in {options.signoff})")

    # Layout against the DEF
    if options.gds:
        components = def_masters(options.def_path)
        cells = gds_cells(options.gds, options.design)
        differ = sorted(name for name in set(components) | set(cells) if components[name] != cells[name])
        report(not differ, f"the GDS places the DEF's {sum(components.values())} components, cell by cell "
               f"({sum(cells.values())} in the GDS; {len(differ)} cells differ"
               + (f", such as {differ[0]}: {components[differ[0]]} in the DEF, {cells[differ[0]]} in the GDS)" if differ else ")"))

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

    # Models against flat timing
    if options.flat and not options.sdc:
        stop("--flat needs --sdc for the derates and loads")
    if options.flat:
        derates, loads = sdc_figures(options.sdc)
        print(f"check_handoff: the model's delays are derated by {derates['early']:g} early and {derates['late']:g} "
              f"late, as at the top; setup and hold are taken as written", flush=True)
    for item in options.flat:
        corner, _, path = item.partition("=")
        if corner not in models:
            stop(f"--flat {item} names a corner without a model")
        templates, pins = models[corner]
        figures = read_flat(path)
        worst = None
        missing = []
        for key, value in sorted(figures.items()):
            modelled = model_value(pins, templates, *key, derates, loads)
            if modelled is None:
                missing.append(" ".join(key))
                continue
            gap = modelled - value
            print(f"check_handoff: {corner}: {key[0]:20s} {key[1]:8s} {key[2]:5s} {key[3]:4s} "
                  f"flat {value:7.3f} model {modelled:7.3f} ns", flush=True)
            if worst is None or abs(gap) > abs(worst[0]):
                worst = (gap, key)
        report(not missing and worst is not None and abs(worst[0]) <= options.tolerance,
               f"{corner}: the model agrees with flat timing within {options.tolerance * 1000:.0f} ps at "
               f"{len(figures)} figures of {len({key[0] for key in figures})} ports"
               + (f"; worst {worst[0] * 1000:+.1f} ps at {' '.join(worst[1])}" if worst else "")
               + (f"; no arc for {missing[0]}" if missing else ""))

    if failures:
        print(f"check_handoff: FAIL: {failures} checks failed", flush=True)
        sys.exit(1)
    print("check_handoff: PASS", flush=True)


if __name__ == "__main__":
    main()
