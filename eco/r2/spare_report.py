#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_report.py
# Count, area and TT leakage of spare cells
# ----------------------------------------------------------------------

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit("no %s section" % name)
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_spares(path):
    text = open(path).read()
    spares = {}
    for item in section(text, "COMPONENTS"):
        words = item.split()
        if words[1].startswith("spare_"):
            spares[words[1]] = {"master": words[2], "pins": {}}
    for item in section(text, "NETS"):
        name = item.split()[1]
        level = re.match(r"spare_tie_\w+_(hi|lo)$", name)
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0]):
            if owner in spares:
                spares[owner]["pins"][pin] = (level.group(1) == "hi") if level else None
    return spares


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def braced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    sys.exit("unbalanced Liberty group")


def read_cells(masters):
    cells = {}
    wanted = set(masters)
    for path in sorted(glob.glob(os.path.join(LIBRARY, "asap7sc7p5t_*_TT_nldm_*.lib*"))):
        flavor = re.search(r"_(RVT|LVT|SLVT)_", path)
        if not flavor or not any(FLAVORS[master.rsplit("_", 1)[1]] == flavor.group(1) for master in wanted):
            continue
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for master in list(wanted):
            start = text.find("cell (%s)" % master)
            if start < 0:
                continue
            body = braced(text, text.index("{", start))
            cell = {"area": float(re.search(r"\barea : ([\d.]+)", body).group(1)), "groups": [], "functions": {}}
            for group in re.finditer(r"leakage_power \(\) \{(.*?)\}", body, re.S):
                value = float(re.search(r"value : ([\d.eE+-]+)", group.group(1)).group(1))
                when = re.search(r'when : "([^"]*)"', group.group(1))
                supply = re.search(r"related_pg_pin : (\w+)", group.group(1))
                cell["groups"].append((supply.group(1) if supply else "", when.group(1) if when else None, value))
            for pin in re.finditer(r"\bpin \((\w+)\)", body):
                pin_body = braced(body, body.index("{", pin.start()))
                function = re.search(r'function : "([^"]*)"', pin_body)
                if function:
                    cell["functions"][pin.group(1)] = function.group(1)
            cells[master] = cell
            wanted.discard(master)
    if wanted:
        sys.exit("no TT Liberty cell for %s" % ", ".join(sorted(wanted)))
    return cells


def expression(text):
    text = text.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    return text.replace("+", " or ").replace("|", " or ")


# Leakage in the tied state. Pins that the ties do not set (a flop's QN)
# are taken as equally likely high or low, and each supply's groups are
# weighted by how often their condition holds.
def leakage(cell, pins):
    state = {pin: value for pin, value in pins.items() if value is not None}
    for pin, function in cell["functions"].items():
        try:
            state[pin] = bool(eval(expression(function), {}, dict(state)))
        except NameError:
            pass
    free = sorted({name for _, when, _ in cell["groups"] if when
                   for name in re.findall(r"[A-Za-z_]\w*", when)} - set(state))
    assignments = [dict(state, **dict(zip(free, values))) for values in itertools.product([False, True], repeat=len(free))]
    total = 0.0
    for supply in sorted({supply for supply, _, _ in cell["groups"]}):
        groups = [(when, value) for name, when, value in cell["groups"] if name == supply]
        default = [value for when, value in groups if when is None]
        covered = 0.0
        for when, value in groups:
            if when is None:
                continue
            share = sum(bool(eval(expression(when), {}, assignment)) for assignment in assignments) / len(assignments)
            total += share * value
            covered += share
        if default and covered < 1.0:
            total += (1.0 - covered) * default[0]
    return total


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cells of a DEF: count, area and leakage at TT")
    parser.add_argument("def_file")
    options = parser.parse_args()

    spares = read_spares(options.def_file)
    if not spares:
        sys.exit("no spare_* cells in %s" % options.def_file)
    cells = read_cells({spare["master"] for spare in spares.values()})

    kinds = {}
    for name, spare in sorted(spares.items()):
        kind = name.split("_")[2]
        cell = cells[spare["master"]]
        entry = kinds.setdefault(kind, [spare["master"], 0, 0.0, 0.0])
        entry[1] += 1
        entry[2] += cell["area"]
        entry[3] += leakage(cell, spare["pins"]) / 1000.0

    print("leakage at TT, RVT, tied state")
    print("%-6s %-22s %6s %10s %12s" % ("kind", "master", "cells", "area um2", "leakage nW"))
    for kind, (master, count, area, power) in sorted(kinds.items(), key=lambda item: -item[1][3]):
        print("%-6s %-22s %6d %10.3f %12.3f" % (kind, master, count, area, power))
    print("%-6s %-22s %6d %10.3f %12.3f" % ("total", "", sum(entry[1] for entry in kinds.values()),
                                            sum(entry[2] for entry in kinds.values()),
                                            sum(entry[3] for entry in kinds.values())))


if __name__ == "__main__":
    main()
