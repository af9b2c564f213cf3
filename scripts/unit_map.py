#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_map.py
# Picture of a placed DEF coloured by unit
# ----------------------------------------------------------------------
"""Usage: unit_map.py DEF PNG [--pixel UM] [--lef LEF...]

Draws every placed register of the DEF as one pixel at its origin,
coloured by the unit that its instance name starts with, the macros
whose size a --lef file gives as grey boxes, and the notch of the L in
dark grey. Synthesis keeps the hierarchy in register names alone,
so gates are left out. Lanes get a colour each. Prints the register
count and the centre of each unit in um."""

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

UNITS = [
    (r"u_compute\.g_lane\\?\[(\d+)\\?\]", "lane"),
    (r"u_compute\.u_gather", "gather"),
    (r"u_compute\.u_delay", "delay"),
    (r"u_compute\.u_sample_mem", "sample_mem"),
    (r"u_compute\.u_grid_mem", "grid_mem"),
    (r"u_compute", "compute"),
    (r"u_image", "image_mem"),
    (r"u_unpacker", "unpacker"),
    (r"u_sequencer", "sequencer"),
    (r"u_apb_regs", "registers"),
]

COLOURS = {
    "gather": (230, 25, 75), "delay": (60, 180, 75), "sample_mem": (255, 225, 25),
    "grid_mem": (0, 130, 200), "compute": (245, 130, 48), "image_mem": (145, 30, 180),
    "unpacker": (70, 240, 240), "sequencer": (240, 50, 230), "registers": (210, 245, 60),
    "other": (90, 90, 90),
}
LANE_COLOURS = [(128, 0, 0), (170, 110, 40), (128, 128, 0), (0, 128, 128),
                (0, 0, 128), (255, 150, 150), (150, 255, 150), (150, 150, 255)]


def unit_of(name):
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            return f"lane{match.group(1)}" if unit == "lane" else unit
    return "other"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--pixel", type=float, default=0.5, help="um a pixel")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the macros' sizes")
    arguments = parser.parse_args()

    sizes = {}
    for path in arguments.lef:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)",
                                              open(path).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))

    text = open(arguments.def_file).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components)
    if not placed:
        sys.exit("no placed component in the DEF")

    scale = 1.0 / (arguments.pixel * dbu)
    width = int(die[2] * scale) + 1
    height = int(die[3] * scale) + 1
    pixels = bytearray([255]) * (width * height * 3)
    sums = defaultdict(lambda: [0, 0.0, 0.0])

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, height - 1 - int(y1 * scale)), min(height, height - int(y0 * scale))):
            for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                offset = (row * width + column) * 3
                pixels[offset:offset + 3] = bytes(colour)

    fill(die[2] / 2, die[3] / 2, die[2], die[3], (90, 90, 90))
    for name, master, x, y in placed:
        if master in sizes:
            macro_width, macro_height = sizes[master]
            fill(int(x), int(y), int(x) + macro_width * dbu, int(y) + macro_height * dbu, (215, 215, 215))

    for name, master, x, y in placed:
        x, y = int(x), int(y)
        if master in sizes:
            continue
        if master.startswith("fakeram7"):
            colour, unit = (200, 200, 200), None
        else:
            unit = unit_of(name)
            if unit == "other":
                continue
            colour = LANE_COLOURS[int(unit[4:]) % 8] if unit.startswith("lane") else COLOURS[unit]
            entry = sums[unit]
            entry[0] += 1
            entry[1] += x / dbu
            entry[2] += y / dbu
        column = min(width - 1, int(x * scale))
        row = height - 1 - min(height - 1, int(y * scale))
        offset = (row * width + column) * 3
        pixels[offset:offset + 3] = bytes(colour)

    write_png(arguments.png, width, height, pixels)
    for unit in sorted(sums):
        count, x_sum, y_sum = sums[unit]
        print(f"{unit:12s} {count:7d} cells, centre {x_sum / count:7.1f} {y_sum / count:7.1f} um")


if __name__ == "__main__":
    main()
