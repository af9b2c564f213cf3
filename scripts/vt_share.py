#!/usr/bin/env python3
# ----------------------------------------------------------------------
# vt_share.py
# SLVT share of the standard cells in a DEF
# ----------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--limit-pct", type=float, default=32.0)
arguments = parser.parse_args()

text = open(arguments.def_file).read()
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
masters = re.findall(r"^\s*- \S+ (\S+)", components, re.M)
if not masters:
    sys.exit(f"no components in {arguments.def_file}")

# Fill, decap and tap cells carry no logic and would dilute the share.
physical = ("FILLER", "DECAP", "TAPCELL")
cells = [master for master in masters if "_ASAP7_75t_" in master and not master.startswith(physical)]
flavors = {"R": 0, "L": 0, "SL": 0}
for master in cells:
    flavors[master.rsplit("_", 1)[1]] += 1

share = 100.0 * flavors["SL"] / len(cells)
print(f"cells {len(cells)}  RVT {flavors['R']}  LVT {flavors['L']}  SLVT {flavors['SL']}")
verdict = "pass" if share <= arguments.limit_pct else "fail"
print(f"{verdict}  SLVT share {share:.1f}%, limit {arguments.limit_pct:g}%")
sys.exit(0 if verdict == "pass" else 1)
