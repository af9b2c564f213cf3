#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mask_list.py
# Masks that revision 3 changes, from the two revisions' GDS
# ----------------------------------------------------------------------
# The top cells are compared layer by layer: their own shapes as sets of
# polygons, and their cell placements. Every library cell must be equal
# in both files. A layer whose shapes differ is a changed mask; a changed
# placement or library cell changes the base layers and fails, as does a
# changed mask off the planned layers.

import argparse
import collections
import re
import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def top_shapes(layout, top):
    cell = layout.cell(top)
    if cell is None:
        sys.exit("no cell %s" % top)
    shapes = collections.defaultdict(set)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype)].add(str(shape.polygon if shape.is_box() or shape.is_path() else shape))
    return shapes


def placements(layout, top):
    """Cell placements of the top cell: the base's cells, and vias by cell."""
    cells, vias = [], collections.defaultdict(set)
    for inst in layout.cell(top).each_inst():
        name = layout.cell(inst.cell_index).name
        if name.startswith("VIA_"):
            vias[name].add(str(inst.trans))
        else:
            cells.append("%s %s" % (name, inst.trans))
    return sorted(cells), vias


def via_layers(layout, name):
    cell = layout.cell(name)
    return [(layout.get_info(i).layer, layout.get_info(i).datatype) for i in layout.layer_indexes()
            if not cell.shapes(i).is_empty()]


def library(layout, top):
    cells = {}
    for cell in layout.each_cell():
        if cell.name == top:
            continue
        digest = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            shapes = sorted(str(s) for s in cell.shapes(index).each())
            if shapes:
                digest[(info.layer, info.datatype)] = shapes
        cells[cell.name] = sorted(digest.items())
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer names")
    parser.add_argument("--planned", nargs="+", required=True, help="layer names that may change")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(options.tech).read()):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit("no layer map in %s" % options.tech)

    base, final = load(options.base), load(options.final)
    lines, faults = [], []
    base_cells, base_vias = placements(base, options.top)
    final_cells, final_vias = placements(final, options.top)
    if base_cells != final_cells:
        faults.append("cell placements differ")
    lines.append("placements   %d cells, %s" % (len(final_cells), "equal" if base_cells == final_cells else "differ"))
    base_library, final_library = library(base, options.top), library(final, options.top)
    changed_cells = sorted(n for n in set(base_library) | set(final_library)
                           if base_library.get(n) != final_library.get(n))
    if changed_cells:
        faults.append("library cells differ: %s" % " ".join(changed_cells[:5]))
    lines.append("cells        %d, %s" % (len(final_library), "equal" if not changed_cells else "differ"))

    # Vias count on every layer that their cell draws.
    old, new = top_shapes(base, options.top), top_shapes(final, options.top)
    for vias, layout, shapes in ((base_vias, base, old), (final_vias, final, new)):
        for name, places in vias.items():
            for key in via_layers(layout, name):
                shapes[key] |= {"%s %s" % (name, place) for place in places}
    changed = []
    for key in sorted(set(old) | set(new)):
        gone, came = len(old[key] - new[key]), len(new[key] - old[key])
        name = names.get(key, "%d/%d" % key)
        if gone or came:
            changed.append(name)
            lines.append("mask         %-8s %-7s %5d shapes added, %5d removed" % (name, "%d/%d" % key, came, gone))
            if name not in options.planned:
                faults.append("mask %s changed, off the planned layers" % name)
    lines.append("masks changed %d: %s" % (len(changed), " ".join(changed)))
    for fault in faults:
        lines.append("FAIL  %s" % fault)
    lines.append("mask list %s" % ("FAIL" if faults else "pass"))
    with open(options.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
