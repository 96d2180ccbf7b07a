#!/usr/bin/env python3
# Pin and strap tables from a DEF

import argparse
import re
import sys


def stop(message):
    print(f"pin_table: FAIL: {message}", flush=True)
    sys.exit(1)


# Pins of the DEF: name, direction, use, and each port's shapes placed on the die
def read_pins(path):
    units = None
    die = None
    pins = []
    inside = False
    statement = ""
    try:
        with open(path) as file:
            for line in file:
                if not inside:
                    match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                    if match:
                        units = int(match.group(1))
                    match = re.match(r"\s*DIEAREA\s+(.*);", line)
                    if match:
                        die = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
                    if re.match(r"\s*PINS\s+\d+\s*;", line):
                        inside = True
                    continue
                if re.match(r"\s*END\s+PINS", line):
                    break
                statement += line
                if ";" in line:
                    pins.append(statement)
                    statement = ""
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    if units is None or die is None or not pins:
        stop(f"{path} has no UNITS, DIEAREA or PINS section")
    result = []
    for text in pins:
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
        if not match:
            stop(f"{path}: cannot parse the pin '{text.strip()[:80]}'")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
        use = re.search(r"\+\s+USE\s+(\w+)", text)
        ports = []
        for port in re.split(r"\+\s+PORT\b", text)[1:] or [text]:
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                stop(f"{path}: pin {match.group(1)} has a port that is not placed")
            if place.group(3) != "N":
                stop(f"{path}: pin {match.group(1)} is placed in orientation {place.group(3)}, which is not read")
            x, y = int(place.group(1)), int(place.group(2))
            shapes = []
            for layer, numbers in re.findall(r"\+\s+LAYER\s+(\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", port):
                lx, ly, ux, uy = [int(value) for value in re.findall(r"-?\d+", numbers)]
                shapes.append((layer, (x + lx) / units, (y + ly) / units, (x + ux) / units, (y + uy) / units))
            if not shapes:
                stop(f"{path}: pin {match.group(1)} has a port without a shape")
            ports.append(shapes)
        result.append({"name": match.group(1), "direction": direction.group(1).lower() if direction else "",
                       "use": use.group(1) if use else "SIGNAL", "ports": ports})
    xs, ys = die[0::2], die[1::2]
    return (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units), result


def bus_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_rows(die, pins):
    lx, ly, ux, uy = die
    placed = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["ports"]) != 1 or len(pin["ports"][0]) != 1:
            stop(f"pin {pin['name']} has more than one shape")
        layer, x0, y0, x1, y1 = pin["ports"][0][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        edges = {"west": x0 - lx, "east": ux - x1, "south": y0 - ly, "north": uy - y1}
        edge = min(edges, key=edges.get)
        if edges[edge] > 0.01:
            stop(f"pin {pin['name']} does not touch an edge of the die")
        # West and east run north to south, south and north west to east
        position = y if edge in ("west", "east") else x
        placed.append((edge, layer, position, pin["name"], pin["direction"]))
    order = {"west": 0, "east": 1, "south": 2, "north": 3}
    placed.sort(key=lambda item: (order[item[0]], -item[2] if item[0] in ("west", "east") else item[2]))

    # Join the neighbouring bits of one bus into a row
    rows = []
    for edge, layer, position, name, direction in placed:
        bus, bit = bus_of(name)
        row = rows[-1] if rows else None
        if row and bit is not None and (row["bus"], row["edge"], row["layer"]) == (bus, edge, layer):
            row["names"].append(name)
            row["bits"].append(bit)
            row["to"] = position
            continue
        rows.append({"edge": edge, "layer": layer, "bus": bus, "names": [name], "bits": [bit],
                     "from": position, "to": position, "direction": direction})

    # Name the order of each bus's bits
    for row in rows:
        bits = row["bits"]
        if len(bits) == 1:
            row["order"] = ""
        elif bits == sorted(bits):
            row["order"] = "ascending"
        elif bits == sorted(bits, reverse=True):
            row["order"] = "descending"
        elif row["names"] == sorted(row["names"]):
            row["order"] = "by name"
        else:
            stop(f"the bits of {row['bus']} on the {row['edge']} edge follow no order that the table can name")
    seen = {}
    for row in rows:
        key = row["bus"]
        if key in seen:
            stop(f"the bits of {key} are split between two places on the {row['edge']} edge")
        seen[key] = row
    return rows, len(placed)


def strap_rows(die, pins):
    lx, ly, ux, uy = die
    straps = {}
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for shapes in pin["ports"]:
            for layer, x0, y0, x1, y1 in shapes:
                # Only shapes across the die are straps; the rest are their ends
                if x1 - x0 > (ux - lx) / 2:
                    straps.setdefault((pin["name"], layer, "horizontal"), set()).add((round((y0 + y1) / 2, 3), round(y1 - y0, 3)))
                elif y1 - y0 > (uy - ly) / 2:
                    straps.setdefault((pin["name"], layer, "vertical"), set()).add((round((x0 + x1) / 2, 3), round(x1 - x0, 3)))
    if not straps:
        stop("no supply pin spans the die")
    rows = []
    for (net, layer, direction), items in sorted(straps.items()):
        centres = sorted(centre for centre, _ in items)
        widths = {width for _, width in items}
        gaps = {round(later - earlier, 3) for earlier, later in zip(centres, centres[1:])}
        if len(widths) != 1 or len(gaps) > 1:
            stop(f"the {net} straps on {layer} are not evenly spaced ({len(widths)} widths, {len(gaps)} pitches)")
        rows.append({"net": net, "layer": layer, "direction": direction, "width": widths.pop(), "count": len(centres),
                     "first": centres[0], "last": centres[-1], "pitch": gaps.pop() if gaps else 0.0})
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def render(design, die, pins, source):
    rows, count = signal_rows(die, pins)
    straps = strap_rows(die, pins)
    lines = [f".. Generated by scripts/pin_table.py from the DEF of {source}. Do not edit.", ""]
    lines.append(f"The {count} signal pins of {design} are listed in order along each edge, west and east")
    lines.append("from north to south and south from west to east. First and Last are the centres of the")
    lines.append("first and last pin of a row in um, as y on the west and east edges and as x on the south")
    lines.append(f"edge, from the lower left corner of the {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um die.")
    lines.append("Bits by name run in the order of their full names, such as [0], [10] to [19], [1], [20].")
    lines.append("")
    body = []
    for row in rows:
        bits = [bit for bit in row["bits"] if bit is not None]
        name = f"``{row['bus']}[{max(bits)}:{min(bits)}]``" if bits else f"``{row['bus']}``"
        body.append([row["edge"], row["layer"], name, row["direction"], len(row["names"]),
                     f"{row['from']:.2f}", f"{row['to']:.2f}", row["order"]])
    lines += table(["Edge", "Layer", "Pins", "Direction", "Count", "First", "Last", "Bit order"], body)
    lines.append("")
    lines.append("The supply pins are the met5 straps, which run out to the die edge. First and Last are")
    lines.append("the centres of the first and last strap in um from the lower left corner.")
    lines.append("")
    body = [[row["net"], row["layer"], row["direction"], f"{row['width']:.2f}", row["count"],
             f"{row['first']:.2f}", f"{row['last']:.2f}", f"{row['pitch']:.2f}"] for row in straps]
    lines += table(["Net", "Layer", "Runs", "Width", "Count", "First", "Last", "Pitch"], body)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the pin and strap tables of a block from its DEF")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--source", help="what the DEF is, for the generated file's first line (default: its name)")
    parser.add_argument("--output", help="file to write (default: standard output)")
    parser.add_argument("--check", help="fail unless this file holds the same tables, comment lines aside")
    options = parser.parse_args()

    source = options.source or re.sub(r"\.def$", "", options.def_path.rsplit("/", 1)[-1])
    print(f"pin_table: reading {options.def_path}", file=sys.stderr, flush=True)
    die, pins = read_pins(options.def_path)
    text = render(options.design, die, pins, f"stage {source}")
    if options.check:
        try:
            with open(options.check) as file:
                committed = file.read()
        except OSError as error:
            stop(f"cannot read {options.check}: {error.strerror}")

        def content(text):
            return [line for line in text.splitlines() if not line.startswith("..")]

        differ = [index for index, (old, new) in enumerate(zip(content(committed), content(text))) if old != new]
        if differ or len(content(committed)) != len(content(text)):
            first = differ[0] if differ else min(len(content(committed)), len(content(text)))
            print(f"pin_table: {options.check} differs from {options.def_path} at table line {first + 1}:", flush=True)
            print(f"  committed: {(content(committed) + [''])[first]}", flush=True)
            print(f"  from DEF:  {(content(text) + [''])[first]}", flush=True)
            stop(f"{options.check} is not the DEF's table; write it again with --output")
        print(f"pin_table: PASS ({options.check} matches {options.def_path})", flush=True)
        return
    if options.output:
        with open(options.output, "w") as file:
            file.write(text)
        print(f"pin_table: wrote {options.output}", file=sys.stderr, flush=True)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
