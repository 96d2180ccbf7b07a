#!/usr/bin/env python3
"""Clock network power by stage, from the power check's instance table"""

import argparse
import csv
import json
import re
import sys

STAGES = [
    ("trunk", re.compile(r"^clock_(spine|channel|gap|band)_?")),
    ("H-tree levels", re.compile(r"^clock_h_")),
    ("tips", re.compile(r"^clock_tip_")),
    ("leaves", re.compile(r"^clock_leaf_")),
    ("inverter pairs", re.compile(r"^clock_pair_")),
    ("cfg_clk tree", re.compile(r"^clock_cfg_")),
]


def stage_of(instance, cell):
    for name, pattern in STAGES:
        if pattern.match(instance):
            return name
    if re.search(r"__s?dlclkp_", cell):
        return "clock gates and copies"
    if instance.startswith("clock_"):
        return "other clock cells"
    return None


def main():
    parser = argparse.ArgumentParser(description="Split the clock network's power by stage")
    parser.add_argument("instances", help="power/instances.tsv of a power check")
    parser.add_argument("report", help="report.json of the same run, for clock_power_mw")
    args = parser.parse_args()

    totals = {}
    rows = 0
    with open(args.instances, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            sys.exit(f"clock_power: {args.instances} lacks the columns {sorted(needed)}")
        for row in reader:
            rows += 1
            try:
                values = [float(row[key]) for key in ("internal_w", "switching_w", "total_w")]
            except (TypeError, ValueError):
                sys.exit(f"clock_power: cannot read line {rows + 1} of {args.instances}")
            stage = stage_of(row["instance"], row["cell"])
            if stage is None:
                continue
            entry = totals.setdefault(stage, [0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
    if rows == 0 or not totals:
        sys.exit(f"clock_power: no clock cells in {args.instances}")

    try:
        with open(args.report) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError) as error:
        sys.exit(f"clock_power: cannot read {args.report}: {error}")
    if "clock_power_mw" not in figures:
        sys.exit(f"clock_power: no clock_power_mw in {args.report}")

    order = [name for name, _ in STAGES] + ["clock gates and copies", "other clock cells"]
    print(f"{'stage':24s} {'cells':>6s} {'internal':>9s} {'switching':>10s} {'total':>8s}   (mW)")
    total = 0.0
    for name in order:
        if name not in totals:
            continue
        count, internal, switching, power = totals[name]
        total += power
        print(f"{name:24s} {count:6d} {internal * 1e3:9.2f} {switching * 1e3:10.2f} {power * 1e3:8.2f}")
    print(f"{'sum of the stages':24s} {'':6s} {'':9s} {'':10s} {total * 1e3:8.2f}")
    print(f"{'clock_power_mw':24s} {'':6s} {'':9s} {'':10s} {figures['clock_power_mw']:8.2f}")
    print(f"{'power_mw':24s} {'':6s} {'':9s} {'':10s} {figures['power_mw']:8.2f}")


if __name__ == "__main__":
    main()
