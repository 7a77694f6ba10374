#!/usr/bin/env python3
# Layout picture by unit

import argparse
import re
import struct
import sys
import time
import zlib
from pathlib import Path

import numpy as np

# Colours of the unit rows of unit_cells.py
COLOURS = [
    ((250, 230, 70), "yellow", ["ingress"]),
    ((60, 110, 255), "blue", ["history"]),
    ((190, 190, 60), "olive", ["slot control"]),
    ((255, 150, 30), "orange", ["window"]),
    ((235, 45, 45), "red", ["correlator"]),
    ((160, 90, 255), "violet", ["segment accumulator"]),
    ((50, 200, 70), "green", ["frequency search"]),
    ((255, 130, 200), "pink", ["peak ordering"]),
    ((220, 40, 200), "magenta", ["estimator"]),
    ((60, 220, 230), "cyan", ["stamp store"]),
    ((190, 190, 190), "light grey", ["delay line"]),
    ((180, 110, 50), "brown", ["ring node"]),
    ((240, 200, 150), "tan", ["ring registers"]),
    ((0, 150, 140), "teal", ["core configuration"]),
    ((170, 255, 100), "lime", ["station time"]),
    ((255, 80, 130), "rose", ["template memory"]),
    ((255, 255, 160), "cream", ["clock muxes", "reset synchronisers", "top level"]),
    ((120, 170, 255), "light blue", ["clock tree"]),
    ((120, 120, 120), "grey", ["hold buffers"]),
    ((255, 255, 255), "white", ["port buffers"]),
]
MACRO_EDGE = (255, 255, 255)
PHYSICAL_MASTER = re.compile(r"TAPCELL|FILLER|DECAP")
PHYSICAL_CLASS = {"WELLTAP", "SPACER", "ANTENNACELL", "ENDCAP"}

# Picture scale in pixels a micron
SCALE = 2.1

# Each pixel takes the colour that covers most of a FINE x FINE grid inside
# it, and stays black where cells cover less than a tenth of it.
FINE = 10
LEAST_COVER = 0.1


def read_lefs(lef_files):
    sizes = {}
    physical = set()
    for path in lef_files:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:1] == ["CLASS"] and name and words[2:3] and words[2] in PHYSICAL_CLASS:
                physical.add(name)
    return sizes, physical


def read_units(path):
    units = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            sys.exit(f"layout_picture: error: {path}:{number}: expected an instance and a unit")
        units[fields[0]] = fields[1]
    return units


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(prog="layout_picture.py")
    parser.add_argument("--units", required=True, metavar="FILE", help="instance and unit a line (unit_cells.py --map)")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("png_file", metavar="PNG")
    parser.add_argument("lef_files", metavar="LEF", nargs="+")
    options = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    started = time.time()

    # Read the kit, the units and the layout
    sizes, physical_masters = read_lefs(options.lef_files)
    units = read_units(options.units)
    print(f"layout_picture: {len(sizes)} masters, {len(units)} instances in {options.units}")
    colour_index = {unit: index for index, (rgb, name, members) in enumerate(COLOURS, 1) for unit in members}
    strange = sorted(set(units.values()) - set(colour_index))
    if strange:
        sys.exit(f"layout_picture: error: {options.units} names units without a colour: {', '.join(strange)}")
    text = Path(options.def_file).read_text()
    distance = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / distance for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    width, height = int(np.ceil((die[2] - die[0]) * SCALE)), int(np.ceil((die[3] - die[1]) * SCALE))
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    del text
    print(f"layout_picture: {options.def_file}: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # Mark each placed cell on the fine grid
    # DEF escapes the brackets of a name that the netlist writes plain.
    grid = np.zeros((height * FINE, width * FINE), dtype=np.uint8)
    macros = []
    missing = []
    drawn = skipped = 0
    placed = set()
    for statement in section.split(";")[1:]:
        if not statement.strip():
            continue
        match = re.match(r"\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not match:
            sys.exit(f"layout_picture: error: unplaced component: {statement.strip()[:80]}")
        instance, master, x, y, orient = match.groups()
        instance = re.sub(r"\\(.)", r"\1", instance)
        if PHYSICAL_MASTER.match(master) or master in physical_masters:
            skipped += 1
            continue
        if master not in sizes:
            sys.exit(f"layout_picture: error: no LEF size for {master}")
        if instance not in units:
            missing.append(instance)
            continue
        placed.add(instance)
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left, bottom = int(x) / distance - die[0], int(y) / distance - die[1]
        colour = colour_index[units[instance]]
        if master.startswith(("fakeram", "fakeregfile")):
            box = [round(value * SCALE) for value in (left, bottom, left + cell_width, bottom + cell_height)]
            macros.append((box, colour))
            continue
        x0, y0, x1, y1 = (round(value * SCALE * FINE) for value in (left, bottom, left + cell_width, bottom + cell_height))
        grid[y0:y1, x0:x1] = colour
        drawn += 1
    if missing:
        sys.exit(f"layout_picture: error: {options.units} lacks {len(missing)} of the cells in the DEF, the first: {missing[0]}")
    absent = len(units) - len(placed)
    if absent:
        first = next(instance for instance in units if instance not in placed)
        sys.exit(f"layout_picture: error: the DEF lacks {absent} of the instances in {options.units}, the first: {first}")
    print(f"layout_picture: {drawn} cells and {len(macros)} macros placed, {skipped} physical cells left out")

    # Colour each pixel by the unit that covers most of it
    blocks = grid.reshape(height, FINE, width, FINE)
    counts = np.zeros((len(COLOURS) + 1, height, width), dtype=np.uint16)
    for index in range(1, len(COLOURS) + 1):
        counts[index] = (blocks == index).sum(axis=(1, 3), dtype=np.uint16)
    del grid, blocks
    cover = counts[1:].sum(axis=0) / FINE ** 2
    palette = np.array([(0, 0, 0)] + [rgb for rgb, name, members in COLOURS], dtype=np.uint8)
    pixels = palette[counts.argmax(axis=0)]
    pixels[cover < LEAST_COVER] = 0

    # Outline the macros over the cells
    for (x0, y0, x1, y1), colour in macros:
        pixels[y0:y1, x0:x1] = palette[colour] // 3
        pixels[y0:y1, [x0, x1 - 1]] = MACRO_EDGE
        pixels[[y0, y1 - 1], x0:x1] = MACRO_EDGE

    # Write the picture and its legend
    write_png(options.png_file, pixels[::-1].copy())
    print(f"layout_picture: {options.png_file} written, {width} x {height} pixels, {time.time() - started:.1f} s")
    print("legend: macros are outlined in white and filled with a third of their unit's colour")
    for rgb, name, members in COLOURS:
        print(f"  rgb({rgb[0]:3}, {rgb[1]:3}, {rgb[2]:3})  {name:<11} {', '.join(members)}")


if __name__ == "__main__":
    main()
