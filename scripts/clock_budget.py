#!/usr/bin/env python3
"""Clock tree stage budget"""

import argparse
import bisect
import re
import sys

# Stages of the core_clk tree to the latest register
# Each stage: name, cell, wire length in um, wire layer, loads as (cell or pin, count), extra load in pF.
# Lengths follow the frozen floorplan: pin at the south centre, channel at y 1048,
# gaps at x 900, 1673 and 2447, band middles at y 307 and 1787. Below the band
# arm the lengths are those of a quarter of about 800 by 570 um whose sinks
# are halved four times by count.
STAGES = [
    ("spine", "clkinv_8", 1026, "met4", [("clkinv_8", 2)], 0.0),
    ("channel arm", "clkinv_8", 773, "met3", [("clkinv_8", 2)], 0.0),
    ("gap arm", "clkinv_8", 739, "met4", [("clkinv_8", 2)], 0.0),
    ("band arm", "clkinv_8", 440, "met3", [("clkinv_8", 1)], 0.0),
    ("quarter", "clkinv_8", 400, "met3", [("clkinv_8", 2)], 0.0),
    ("eighth", "clkinv_8", 285, "met4", [("clkinv_8", 2)], 0.0),
    ("sixteenth", "clkinv_8", 200, "met3", [("clkinv_8", 2)], 0.0),
    ("group pair", "clkinv_8", 140, "met4", [("clkinv_8", 2)], 0.0),
    ("tip", "clkinv_8", 200, "met2", [("clkinv_8", 4)], 0.0),
    ("leaf", "clkinv_8", 300, "met2", [("sdlclkp_4:CLK", 13)], 0.0),
    ("clock gate", "sdlclkp_4", 150, "met1", [("sdfrtp_1:CLK", 9)], 0.0),
]

# Stand-in for a clock gate ahead of registers without an enable
STAND_IN = [
    ("stand-in, first", "clkinv_1", 10, "met1", [("clkinv_4", 1)], 0.0),
    ("stand-in, second", "clkinv_4", 150, "met1", [("sdfrtp_1:CLK", 9)], 0.0),
]

PREFIX = "sky130_fd_sc_hd__"


def read_cell(text, name):
    start = text.find('cell ("%s%s")' % (PREFIX, name))
    if start < 0:
        sys.exit("clock budget: FAIL: no cell %s in the Liberty" % name)
    end = text.find('\n    cell (', start + 10)
    return text[start:end if end > 0 else len(text)]


def pin_capacitance(cell, pin):
    found = re.search(r'pin \("%s"\) \{(.*?)\n        \}' % pin, cell, re.S)
    if not found:
        sys.exit("clock budget: FAIL: no pin %s" % pin)
    return float(re.search(r'\n\s+capacitance : ([0-9.eE+-]+)', found.group(1)).group(1))


def read_tables(cell, output, related):
    start = cell.index('pin ("%s")' % output)
    tables = {}
    for arc in cell[start:].split('timing () {')[1:]:
        if re.search(r'related_pin : "(\w+)"', arc).group(1) != related:
            continue
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            found = re.search(kind + r' \("\w+"\) \{\s*index_1\("([^"]+)"\);\s*index_2\("([^"]+)"\);\s*values\((.*?)\);',
                              arc, re.S)
            if found and kind not in tables:
                slews = [float(value) for value in found.group(1).split(",")]
                loads = [float(value) for value in found.group(2).split(",")]
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', found.group(3))]
                tables[kind] = (slews, loads, rows)
    if len(tables) != 4:
        sys.exit("clock budget: FAIL: arc %s to %s incomplete" % (related, output))
    return tables


def lookup(table, slew, load):
    slews, loads, rows = table

    def below(axis, value):
        return min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)

    i = below(slews, slew)
    j = below(loads, load)
    s = (slew - slews[i]) / (slews[i + 1] - slews[i])
    c = (load - loads[j]) / (loads[j + 1] - loads[j])
    return (rows[i][j] * (1 - s) * (1 - c) + rows[i + 1][j] * s * (1 - c)
            + rows[i][j + 1] * (1 - s) * c + rows[i + 1][j + 1] * s * c)


def read_layer_rc(path):
    layers = {}
    for line in open(path):
        found = re.match(r'\s*set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)', line)
        if found:
            layers[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    if "met3" not in layers:
        sys.exit("clock budget: FAIL: no layer RC in %s" % path)
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--slew", type=float, default=0.15, help="slew at the core_clk pin, ns")
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    arguments = parser.parse_args()

    text = open(arguments.liberty).read()
    layers = read_layer_rc(arguments.rc)
    outputs = {"sdlclkp_4": ("GCLK", "CLK")}

    # Load of each stage
    def load_of(stage):
        name, cell, length, layer, loads, extra = stage
        capacitance = length * layers[layer][0] + extra
        for load, count in loads:
            load_cell, _, pin = load.partition(":")
            capacitance += count * pin_capacitance(read_cell(text, load_cell), pin or "A")
        return capacitance

    # Carry the edge and the slew from stage to stage
    def walk(stages, edge, slew, start=0.0):
        rows = []
        arrival = start
        for stage in stages:
            name, cell, length, layer, loads, extra = stage
            output, related = outputs.get(cell, ("Y", "A"))
            tables = read_tables(read_cell(text, cell), output, related)
            load = load_of(stage)
            inverting = cell.startswith("clkinv")
            out_edge = ("fall" if edge == "rise" else "rise") if inverting else edge
            delay = lookup(tables["cell_" + out_edge], slew, load)
            out_slew = lookup(tables[out_edge + "_transition"], slew, load)
            wire = length * layers[layer][1] * 1000 * (length * layers[layer][0] / 2 + load - length * layers[layer][0]) / 1000
            arrival += delay + wire
            rows.append((name, cell, length, layer, load * 1000, delay + wire, out_slew, out_edge, arrival))
            edge, slew = out_edge, out_slew
        return rows, edge, slew, arrival

    rows, edge, slew, arrival = walk(STAGES, "rise", arguments.slew)
    leaf_arrival = rows[-2][-1]
    leaf_slew = rows[-2][6]
    stand_rows, stand_edge, _, stand_arrival = walk(STAND_IN, rows[-2][7], leaf_slew, leaf_arrival)

    if edge != "rise" or stand_edge != "rise":
        print("clock budget: FAIL: a register sees the falling edge")
        return 1
    if arguments.rst:
        rule = "====================  ===========  ======  =====  ========  =========  =========  ==========  ======"
        print(rule)
        print("Stage                 Cell         Wire    Layer  Load      Delay      Slew       Arrival     Output")
        print("                                   (um)           (fF)      (ns)       (ns)       (ns)        edge")
        print(rule)
        for name, cell, length, layer, load, delay, out_slew, out_edge, at in rows + stand_rows:
            print("%-20s  %-11s  %6d  %-5s  %8.0f  %9.3f  %9.3f  %10.3f  %-6s" % (name, cell, length, layer, load, delay, out_slew, at, out_edge))
        print(rule)
    else:
        print("clock budget at the slow corner, %s, slew %.2f ns at the pin" % (arguments.liberty, arguments.slew))
        for name, cell, length, layer, load, delay, out_slew, out_edge, at in rows + stand_rows:
            print("  %-18s %-10s %5d um %-4s %6.1f fF  delay %.3f  slew %.3f  %s  at %.3f" %
                  (name, cell, length, layer, load, delay, out_slew, out_edge, at))
        print("clock budget: latest gated register %.3f ns, register behind the stand-in %.3f ns" % (arrival, stand_arrival))
    return 0


if __name__ == "__main__":
    sys.exit(main())
