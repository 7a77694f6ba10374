#!/usr/bin/env python3
"""Placement picture: every cell drawn in the colour of its unit."""

import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

UNITS = [
    ("u_history", (70, 130, 230)),
    ("u_ingress", (240, 240, 90)),
    ("u_slot_control", (240, 240, 90)),
    ("u_window", (250, 170, 60)),
    ("u_corr", (230, 70, 60)),
    ("u_template", (230, 70, 60)),
    ("u_accum", (170, 90, 220)),
    ("u_search", (90, 200, 110)),
    ("u_peaks", (250, 120, 200)),
    ("u_estimator", (250, 120, 200)),
    ("u_stamp_store", (100, 210, 220)),
    ("u_time_sync", (100, 210, 220)),
    ("u_delay_line", (210, 210, 210)),
    ("u_ring", (200, 150, 100)),
    ("u_core_config", (200, 150, 100)),
]
OTHER = (90, 90, 90)
MACRO_EDGE = (255, 255, 255)
SCALE = 4  # pixels a micron


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def colour_of(instance):
    for prefix, colour in UNITS:
        if prefix in instance:
            return colour
    return OTHER


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    def_file, png_file, *lef_files = sys.argv[1:]
    if not lef_files:
        sys.exit("usage: layout_picture.py DEF PNG LEF...")
    sizes = cell_sizes(lef_files)
    text = Path(def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    pixels = np.zeros((height, width, 3), dtype=np.uint8)

    # Draw each placed cell in its unit's colour
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section)
    count = 0
    macros = []
    for match in placed:
        instance, master, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit(f"layout_picture: no LEF size for {master}")
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left, bottom = int(x) / units, int(y) / units
        box = (int(left * SCALE), int(bottom * SCALE), int((left + cell_width) * SCALE), int((bottom + cell_height) * SCALE))
        if master.startswith(("fakeram", "fakeregfile")):
            macros.append((box, colour_of(instance)))
            continue
        if master.startswith(("TAP", "FILL", "DECAP")):
            continue
        pixels[box[1]:max(box[3], box[1] + 1), box[0]:max(box[2], box[0] + 1)] = colour_of(instance)
        count += 1

    # Outline the macros over the cells
    for (x0, y0, x1, y1), colour in macros:
        pixels[y0:y1, x0:x1] = np.array(colour) // 3
        pixels[y0:y1, [x0, x1 - 1]] = MACRO_EDGE
        pixels[[y0, y1 - 1], x0:x1] = MACRO_EDGE

    write_png(png_file, pixels[::-1].copy())
    print(f"layout_picture: {count} cells and {len(macros)} macros drawn into {png_file} ({width} x {height})")


if __name__ == "__main__":
    main()
