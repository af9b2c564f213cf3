#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_wiring.py
# Revision 3's DEF against revision 2's: cells, pins and wiring
# ----------------------------------------------------------------------
# Every cell, fill included, and every pin must stay as placed. A net
# whose pins did not change keeps its wiring piece for piece. A touched
# net keeps every piece but those that the pruning report lists, and
# any piece added lies on the planned layers.

import argparse
import collections
import re
import sys

import defnets

PLANNED_METAL = {"M1", "M2", "M3", "M4", "M5"}
PLANNED_VIAS = {"VIA12", "VIA23", "VIA34", "VIA45"}


def section(path, name):
    lines, inside = [], False
    for line in open(path):
        if re.match(r"^%s \d+ ;" % name, line):
            inside = True
            continue
        if line.startswith("END %s" % name):
            break
        if inside:
            lines.append(line)
    return "".join(lines)


def components(path):
    cells = {}
    for statement in section(path, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            cells[words[1]] = (words[2], " ".join(words[3:]))
    return cells


def layer_of(piece):
    m = defnets.parse(piece)
    return m["via"] or m["layer"], m["via"] is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="revision 2's final DEF")
    parser.add_argument("--final", required=True, help="revision 3's final DEF")
    parser.add_argument("--pruned", required=True, help="pruning report of the ECO stage")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    lines, faults = [], []
    base, final = components(options.base), components(options.final)
    added = sorted(set(final) - set(base))
    removed = sorted(set(base) - set(final))
    resized = sorted(n for n in set(base) & set(final) if base[n][0] != final[n][0])
    moved = sorted(n for n in set(base) & set(final) if base[n][1] != final[n][1])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        lines.append("cells_%-8s %d" % (label, len(names)))
        for name in names[:20]:
            faults.append("cell %s %s" % (label, name))
    if section(options.base, "PINS") != section(options.final, "PINS"):
        faults.append("the pins changed")
    lines.append("pins         %s" % ("unchanged" if section(options.base, "PINS") == section(options.final, "PINS") else "changed"))

    allowed = collections.defaultdict(set)
    current = None
    for line in open(options.pruned):
        if line.startswith("net "):
            current = line.split()[1].rstrip(":")
        elif line.strip().startswith("removed "):
            allowed[current].add(line.strip()[len("removed "):])

    _, old, _, _ = defnets.read(options.base)
    _, new, _, _ = defnets.read(options.final)
    layers_added, layers_removed = collections.Counter(), collections.Counter()
    touched = []
    for name in sorted(set(old) | set(new)):
        plain = name.replace("\\", "")
        old_head, old_pieces = defnets.split(old.get(name, "- %s ;" % name))
        new_head, new_pieces = defnets.split(new.get(name, "- %s ;" % name))
        if old_head == new_head:
            if old_pieces != new_pieces:
                faults.append("net %s: its pins stayed and its wiring changed" % plain)
            continue
        touched.append(plain)
        gone = set(old_pieces) - set(new_pieces)
        for piece in sorted(gone - allowed.get(plain, set())):
            faults.append("net %s: piece taken off over no cut pin: %s" % (plain, piece))
        for piece in gone:
            layers_removed[layer_of(piece)[0]] += 1
        for piece in set(new_pieces) - set(old_pieces):
            layer, is_via = layer_of(piece)
            layers_added[layer] += 1
            if layer not in (PLANNED_VIAS if is_via else PLANNED_METAL):
                faults.append("net %s: piece on %s, off the planned layers: %s" % (plain, layer, piece))
    lines.append("nets_touched %d" % len(touched))
    for name in touched:
        lines.append("touched      %s" % name)
    for layer in sorted(set(layers_added) | set(layers_removed)):
        lines.append("layer        %-6s %4d pieces added, %4d removed" % (layer, layers_added[layer], layers_removed[layer]))
    for fault in faults:
        lines.append("FAIL  %s" % fault)
    lines.append("wiring comparison %s" % ("FAIL" if faults else "pass"))
    with open(options.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(l for l in lines if not l.startswith("touched")))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
