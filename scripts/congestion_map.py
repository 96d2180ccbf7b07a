#!/usr/bin/env python3
"""Congestion map"""

import argparse
import re
import struct
import sys
import zlib

import numpy as np


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+)(?:(?!^END\s).)*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                read_text(path), re.M | re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def read_layout(path, sizes):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no units, die area or components")
    dbu = float(units.group(1))
    die = [int(value) / dbu for value in die.groups()]
    cells = []
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section.group(1), re.M):
        if master not in sizes:
            fail(f"no size for {master} of {name}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / dbu, int(y) / dbu, width, height)
        (macros if width * height > 10000 else cells).append(box)
    if not cells:
        fail(f"no placed cells in {path}")
    return die, cells, macros


def read_overflow(path):
    entries = re.findall(
        r"violation type: (Horizontal|Vertical) congestion\n.*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
        read_text(path), re.S)
    boxes = [tuple(float(value) for value in entry[1:]) for entry in entries]
    directions = [entry[0] for entry in entries]
    stated = len(re.findall(r"^violation type:", read_text(path), re.M))
    if stated != len(boxes):
        fail(f"{path}: read {len(boxes)} of {stated} entries")
    return boxes, directions


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw global-route overflow over the placed cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--bin", type=float, default=20.0, help="density bin in um")
    parser.add_argument("--area", type=float, nargs=4, help="x1 y1 x2 y2 in um")
    args = parser.parse_args()

    # Read the inputs
    sizes = read_sizes(args.lef)
    die, cells, macros = read_layout(args.def_file, sizes)
    boxes, directions = read_overflow(args.report)
    print(f"congestion_map: {len(cells)} cells, {len(macros)} macros, {len(boxes)} congested gcells "
          f"({directions.count('Horizontal')} horizontal, {directions.count('Vertical')} vertical)")
    x1, y1, x2, y2 = args.area if args.area else die
    scale = args.width / (x2 - x1)
    height = int(round((y2 - y1) * scale))

    # Sum the cell area in bins
    columns = int(np.ceil((x2 - x1) / args.bin))
    rows = int(np.ceil((y2 - y1) / args.bin))
    area = np.zeros((rows, columns))
    for x, y, width, cell_height in cells:
        column = int((x + width / 2 - x1) // args.bin)
        row = int((y + cell_height / 2 - y1) // args.bin)
        if 0 <= column < columns and 0 <= row < rows:
            area[row, column] += width * cell_height
    density = np.clip(area / (args.bin * args.bin), 0.0, 1.0)

    # Shade density from white to dark green
    pixel_x = ((np.arange(args.width) + 0.5) / scale / args.bin).astype(int).clip(0, columns - 1)
    pixel_y = ((np.arange(height)[::-1] + 0.5) / scale / args.bin).astype(int).clip(0, rows - 1)
    shade = density[pixel_y][:, pixel_x]
    image = np.empty((height, args.width, 3))
    for channel, dark in enumerate((20, 90, 40)):
        image[:, :, channel] = 255 - (255 - dark) * shade / 0.8
    image = image.clip(0, 255).astype(np.uint8)

    def fill(lx, ly, ux, uy, colour, least=1):
        left = int((lx - x1) * scale)
        right = max(left + least, int(np.ceil((ux - x1) * scale)))
        top = int((y2 - uy) * scale)
        bottom = max(top + least, int(np.ceil((y2 - ly) * scale)))
        left, right = max(0, left), min(args.width, right)
        top, bottom = max(0, top), min(height, bottom)
        if left < right and top < bottom:
            image[top:bottom, left:right] = colour

    # Draw the SRAMs, then each congested gcell at three pixels at least
    for x, y, width, macro_height in macros:
        fill(x, y, x + width, y + macro_height, (70, 80, 150))
    for lx, ly, ux, uy in boxes:
        centre_x, centre_y = (lx + ux) / 2, (ly + uy) / 2
        half = max((ux - lx) / 2, 1.5 / scale)
        fill(centre_x - half, centre_y - half, centre_x + half, centre_y + half, (220, 0, 0), 3)

    write_png(args.out, image)
    print(f"congestion_map: written {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
