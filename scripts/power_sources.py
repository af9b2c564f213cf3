#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_sources.py
# Supply feed points of the chip grid on M7
# ----------------------------------------------------------------------

import argparse
import re
import sys

# The chip's M8 straps of each net cross the block every 43.2 um, and the
# chip's vias land on every second M7 strap of that net, 10.8 um apart.
CROSSING_PITCH_UM = 43.2
STRAP_STEP        = 2

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--nets", default="VDD,VSS")
parser.add_argument("--name", default="needlefish_bf.power.toml", help="file name for the banner")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS") + 1]

lines = [
    "# ----------------------------------------------------------------------",
    f"# {arguments.name}",
    "# Supply feed points, written by scripts/power_sources.py",
    "# ----------------------------------------------------------------------",
    "",
    "[power]",
    'mode = "func"',
]

for net in arguments.nets.split(","):
    body = re.search(r"\n\s*- " + net + r" .*?;\n", special, re.S)
    if body is None:
        sys.exit(f"no special net {net} in {arguments.def_file}")
    stripes = re.findall(r"M7 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", body.group(0))
    if not stripes:
        sys.exit(f"no M7 straps on {net}")

    # Straps from west to east, every second one fed
    stripes = sorted((int(x1), int(y1), int(y2)) for x1, y1, x2, y2 in stripes)
    points = []
    for x, low, high in stripes[::STRAP_STEP]:
        y = CROSSING_PITCH_UM / 2
        while y * units <= high:
            if y * units >= low:
                points.append(f'["M7", {x / units:.3f}, {y:.3f}]')
            y += CROSSING_PITCH_UM
    lines.append(f"sources.{net} = [")
    lines.extend(f"  {point}," for point in points)
    lines.append("]")

print("\n".join(lines))
