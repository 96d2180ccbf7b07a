#!/usr/bin/env python3
"""Standard cells of a layout, with and without the spare cells"""

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: layout_cells.py LAYOUT.def")
    counts = {"cells": 0, "spares": 0, "fill, decap and taps": 0, "macros": 0}
    inside = False
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
            if not match:
                continue
            name, master = match.groups()
            if re.search(r"__(fill|decap|tapvpwrvgnd)_\d+$", master):
                counts["fill, decap and taps"] += 1
            elif not master.startswith("sky130_fd_sc_hd__"):
                counts["macros"] += 1
            else:
                counts["cells"] += 1
                counts["spares"] += name.startswith("spare_")
    if counts["cells"] == 0:
        sys.exit(f"layout_cells: no standard cell in {sys.argv[1]}")
    print(f"standard cells without fill, decap and taps: {counts['cells']}")
    print(f"of them spare cells: {counts['spares']}")
    print(f"without the spares: {counts['cells'] - counts['spares']}")
    print(f"fill, decap and taps: {counts['fill, decap and taps']}, macros: {counts['macros']}")


if __name__ == "__main__":
    main()
