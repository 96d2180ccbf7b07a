#!/usr/bin/env python3
# Cell count by unit

import argparse
import csv
import re
import sys

# Units at their instance counts in the cluster, as (unit, instances, where)
SUMMED = [
    ("stpb_affil", 4, "port"),
    ("stpb_sas_rx", 4, "port"),
    ("stpb_fis_buf", 4, "port, host to drive"),
    ("stpb_ncq", 4, "port"),
    ("stpb_tagmap", 4, "port"),
    ("stpb_sata_tx", 4, "port"),
    ("stpb_sata_rx", 4, "port"),
    ("stpb_fis_buf.d2h", 4, "port, drive to host"),
    ("stpb_sdb_queue", 4, "port"),
    ("stpb_sas_tx", 4, "port"),
    ("stpb_log_answer", 4, "port"),
    ("stpb_write_phase", 4, "port"),
    ("stpb_regs", 1, "cluster"),
    ("stpb_counters", 1, "cluster"),
    ("stpb_reset_sync", 1, "cluster, core_clk"),
    ("stpb_reset_sync.cfg", 1, "cluster, cfg_clk"),
]

# Units that lie inside the summed ones, shown but not added
CONTAINED = [
    ("stpb_sram_512x32", 8, "in stpb_fis_buf"),
    ("stpb_clock_gate", None, "in most units"),
]

# Units that hold the summed ones
WHOLE = [
    ("stpb_port", 4),
    ("stpb_cluster", 1),
]

COLUMNS = ["cells", "flip_flops", "clock_gates", "inverters", "buffers", "area_um2"]
FLAT_LABELS = {
    "cells": "standard cells (no SRAM)",
    "flip_flops": "flip-flops",
    "clock_gates": "clock gates",
    "inverters": "inverters",
    "buffers": "buffers",
    "area_um2": "standard-cell area (um2)",
}


def fail(message):
    print(f"unit_table: FAIL: {message}")
    sys.exit(1)


def read_units(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows:
        fail(f"{path} holds no unit")
    missing = [column for column in ["unit", "parameters"] + COLUMNS if column not in rows[0]]
    if missing:
        fail(f"{path} lacks the columns {', '.join(missing)}")
    units = {}
    for row in rows:
        try:
            units[row["unit"]] = {
                "parameters": row["parameters"],
                **{column: float(row[column]) for column in COLUMNS},
            }
        except (TypeError, ValueError):
            fail(f"{path}: unreadable row for {row.get('unit')}")
    return units


def read_flat(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")
    flat = {"title": lines[0]}
    for column, label in FLAT_LABELS.items():
        for line in lines[1:]:
            match = re.fullmatch(r"\s*" + re.escape(label) + r"\s+([0-9.]+)", line)
            if match:
                flat[column] = float(match.group(1))
                break
        else:
            fail(f"{path} has no line '{label}'")
    return flat


def contexts_of(parameters):
    match = re.search(r"NUM_CONTEXTS=(\d+)", parameters)
    return match.group(1) if match else None


def row(label, instances, figures, scale):
    count = "" if instances is None else str(instances)
    values = [figures[column] * scale for column in COLUMNS]
    cells = "".join(f"{value:>10,.0f}" for value in values)
    return f"{label:<44}{count:>5}{cells}"


def main():
    parser = argparse.ArgumentParser(description="Table by unit at the cluster's instance counts")
    parser.add_argument("--units", default="build/synth_units/units.csv")
    parser.add_argument("--flat", default="build/synth/cells.txt")
    arguments = parser.parse_args()

    print(f"unit_table: reading {arguments.units} and {arguments.flat}")
    units = read_units(arguments.units)
    flat = read_flat(arguments.flat)

    # Every unit of the table must be measured, and every measured unit placed in the table
    listed = [name for name, *_ in SUMMED + CONTAINED + WHOLE]
    absent = [name for name in listed if name not in units]
    if absent:
        fail(f"{arguments.units} lacks the units {', '.join(absent)}")
    unplaced = [name for name in units if name not in listed]
    if unplaced:
        fail(f"the units {', '.join(unplaced)} have no instance count here")

    # Units and the flat netlist must be built for the same number of contexts
    unit_contexts = {contexts_of(units[name]["parameters"]) for name in units} - {None}
    if len(unit_contexts) != 1:
        fail(f"the units are built for NUM_CONTEXTS {sorted(unit_contexts)}")
    contexts = unit_contexts.pop()
    if contexts_of(flat["title"]) != contexts:
        fail(f"the units have NUM_CONTEXTS={contexts}, {arguments.flat} has '{flat['title']}'")

    header = f"{'unit':<44}{'n':>5}" + "".join(
        f"{title:>10}" for title in ["cells", "flops", "gates", "inverters", "buffers", "area um2"])
    print(f"\nCell count by unit at NUM_CONTEXTS={contexts}, each unit times its instances")
    print(header)
    total = {column: 0.0 for column in COLUMNS}
    for name, instances, where in SUMMED:
        print(row(f"{name} ({where})", instances, units[name], instances))
        for column in COLUMNS:
            total[column] += units[name][column] * instances
    print(row("sum of units", None, total, 1))

    print("\nInside the units above, not added")
    for name, instances, where in CONTAINED:
        print(row(f"{name} ({where})", instances, units[name], instances or 1))

    # Reconciliation, from the units to the flat netlist
    port = units["stpb_port"]
    cluster_level = {column: sum(units[name][column] * instances
                                 for name, instances, where in SUMMED if where.startswith("cluster"))
                     for column in COLUMNS}
    ports_whole = {column: port[column] * 4 + cluster_level[column] for column in COLUMNS}
    print("\nFrom the units to the flat netlist")
    print(header)
    print(row("sum of units", None, total, 1))
    print(row("stpb_port alone x 4, cluster's units", None, ports_whole, 1))
    print(row("stpb_cluster alone", None, units["stpb_cluster"], 1))
    print(row("flat synthesis", None, flat, 1))
    difference = {column: flat[column] - total[column] for column in COLUMNS}
    print(row("flat minus sum of units", None, difference, 1))
    share = 100.0 * difference["cells"] / total["cells"]
    print(f"\nunit_table: {total['cells']:,.0f} cells in the units, {flat['cells']:,.0f} flat, "
          f"{difference['cells']:+,.0f} ({share:+.1f}%)")


if __name__ == "__main__":
    main()
