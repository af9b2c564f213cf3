#!/usr/bin/env python3
# ----------------------------------------------------------------------
# prune.py
# Wiring over the pins that the edit cut off
# ----------------------------------------------------------------------
# A net that lost pins keeps its wiring but the shapes that lie over a
# cut pin's metal, and the branches that then serve no pin. Where that
# splits the net, the parts are listed to be joined by a new connection.
# A via left without the wire beside it gets the patch that the area rule
# asks for.

import argparse
import collections
import sys

import defnets

UNITS = 1000
# Patch beyond a lone via pad, along the layer's direction, for the area
# rule (0.000666 um2 at 0.018 um width on M2 and M3).
PATCH = {"M2": ("x", 5, 23), "M3": ("y", 5, 23)}


def load_pins(path):
    pins = collections.defaultdict(list)
    for line in open(path):
        net, inst, pin, layer, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
        pins[net].append(((inst, pin), layer, int(x0), int(y0), int(x1), int(y1)))
    return pins


def overlap(a, b):
    return a[0] == b[0] and a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


def segment_ends(m):
    x, y = int(m["x"]), int(m["y"])
    return (x, y), (x if m["x2"] == "*" else int(m["x2"]), y if m["y2"] == "*" else int(m["y2"]))


def graph(parsed, live):
    """Edges between points (layer, x, y) of the live pieces, and patches by point."""
    points = set()
    for index in live:
        m = parsed[index]
        if m["x2"]:
            for x, y in segment_ends(m):
                points.add((m["layer"], x, y))
        elif m["via"]:
            lower, upper = defnets.via_layers(m["via"])
            points.add((lower, int(m["x"]), int(m["y"])))
            points.add((upper, int(m["x"]), int(m["y"])))
    edges, pendants = [], collections.defaultdict(list)
    for index in live:
        m = parsed[index]
        layer = m["layer"]
        if m["x2"]:
            (x, y), (x2, y2) = segment_ends(m)
            inner = sorted(p for p in points if p[0] == layer and
                           min(x, x2) <= p[1] <= max(x, x2) and min(y, y2) <= p[2] <= max(y, y2) and
                           (p[1] == x == x2 or p[2] == y == y2))
            for a, b in zip(inner, inner[1:]):
                edges.append((a, b, index))
            if len(inner) == 1:
                pendants[inner[0]].append(index)
        elif m["via"]:
            lower, upper = defnets.via_layers(m["via"])
            if lower != layer:
                sys.exit("via %s drawn from %s" % (m["via"], layer))
            edges.append(((lower, int(m["x"]), int(m["y"])), (upper, int(m["x"]), int(m["y"])), index))
        else:
            pendants[(layer, int(m["x"]), int(m["y"]))].append(index)
    return edges, pendants


def prune(name, pieces, pins, new_pins, cut_pins, tech):
    widths, vias = tech
    parsed = [defnets.parse(piece) for piece in pieces]
    geometry = [defnets.shapes(m, widths, vias, UNITS) for m in parsed]

    # Shapes over the metal of a cut pin go first.
    cut_shapes = [s[1:] for s in pins if s[0] in cut_pins]
    over = {i for i, rects in enumerate(geometry) if any(overlap(r, c) for r in rects for c in cut_shapes)}
    live = [i for i in range(len(pieces)) if i not in over]

    edges, pendants = graph(parsed, live)
    nodes = {p for a, b, _ in edges for p in (a, b)} | set(pendants)

    # Terminals: points of the wiring on a pin that stays and was wired.
    terminals = collections.defaultdict(set)
    wired = set()
    for key, *shape in pins:
        if key in new_pins or key in cut_pins:
            continue
        wired.add(key)
        for node in nodes:
            layer, x0, y0, x1, y1 = shape
            if node[0] == layer and x0 <= node[1] <= x1 and y0 <= node[2] <= y1:
                terminals[node].add(key)
    reached = {key for keys in terminals.values() for key in keys}
    if wired - reached:
        sys.exit("net %s: no wiring reaches %s" % (name, sorted(wired - reached)))

    alive = list(edges)
    while True:
        degree = collections.Counter()
        for a, b, _ in alive:
            degree[a] += 1
            degree[b] += 1
        leaves = {n for n in degree if degree[n] == 1 and n not in terminals}
        if not leaves:
            break
        alive = [e for e in alive if e[0] not in leaves and e[1] not in leaves]
    live_nodes = {p for a, b, _ in alive for p in (a, b)} | set(terminals)

    # Parts of the net, by the pins that they reach
    parent = {n: n for n in live_nodes}
    def find(n):
        while parent[n] != n:
            parent[n] = parent[parent[n]]
            n = parent[n]
        return n
    for a, b, _ in alive:
        parent[find(a)] = find(b)
    parts = collections.defaultdict(set)
    for node, keys in terminals.items():
        parts[find(node)] |= keys
    parts = sorted(parts.values(), key=len, reverse=True)

    kept, removed, added = [], [], []
    spans = collections.defaultdict(list)
    for a, b, index in alive:
        spans[index].append((a, b))
    for index, m in enumerate(parsed):
        piece = pieces[index]
        if m["x2"]:
            if index in spans:
                ends = sorted(p for span in spans[index] for p in span)
                first, last = ends[0], ends[-1]
                (x, y), (x2, y2) = segment_ends(m)
                if {(first[1], first[2]), (last[1], last[2])} == {(x, y), (x2, y2)}:
                    kept.append(piece)
                    continue
                taper = " TAPER" if m["taper"] else ""
                second = "( %d * )" % last[1] if first[2] == last[2] else "( * %d )" % last[2]
                kept.append("%s%s ( %d %d ) %s" % (m["layer"], taper, first[1], first[2], second))
                added.append(kept[-1])
            removed.append(piece)
        elif m["via"]:
            (kept if index in spans else removed).append(piece)
        else:
            node = (m["layer"], int(m["x"]), int(m["y"]))
            (kept if node in live_nodes and index not in over else removed).append(piece)

    # Area patches where a live via lost the wire beside it on M2 or M3
    metal = collections.defaultdict(int)
    for piece in kept:
        m = defnets.parse(piece)
        if m["x2"]:
            for x, y in segment_ends(m):
                metal[(m["layer"], x, y)] += 1
            (x, y), (x2, y2) = segment_ends(m)
            for node in live_nodes:
                if node[0] == m["layer"] and min(x, x2) <= node[1] <= max(x, x2) and min(y, y2) <= node[2] <= max(y, y2):
                    metal[node] += 1
        elif m["rect"]:
            metal[(m["layer"], int(m["x"]), int(m["y"]))] += 1
    for piece in removed:
        m = defnets.parse(piece)
        if not m["x2"]:
            continue
        (x, y), (x2, y2) = segment_ends(m)
        for (px, py), (ox, oy) in (((x, y), (x2, y2)), ((x2, y2), (x, y))):
            node = (m["layer"], px, py)
            if node not in live_nodes or metal[node]:
                continue
            if m["layer"] not in PATCH:
                sys.exit("net %s: a lone via pad on %s needs a patch" % (name, m["layer"]))
            axis, near, far = PATCH[m["layer"]]
            half = round(widths[m["layer"]] * UNITS / 2)
            sign = 1 if (ox - px if axis == "x" else oy - py) > 0 else -1
            a, b = sorted((sign * near, sign * far))
            rect = (a, -half, b, half) if axis == "x" else (-half, a, half, b)
            patch = "%s ( %d %d ) RECT ( %d %d %d %d )" % ((m["layer"], px, py) + rect)
            kept.append(patch)
            added.append(patch)
            metal[node] += 1
    return kept, removed, added, parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--moves", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rejoins", required=True)
    options = parser.parse_args()

    tech = defnets.read_tech(options.tech)
    moves = [line.rstrip("\n").split("\t") for line in open(options.moves)]
    cut = collections.defaultdict(set)
    new_pins = collections.defaultdict(set)
    for inst, pin, old, new, kind in moves:
        if old != "-":
            cut[old].add((inst, pin))
        new_pins[new].add((inst, pin))
    pins = load_pins(options.pins)
    # The cut pins' shapes are listed under their new nets.
    shapes_of = collections.defaultdict(list)
    for net, rows in pins.items():
        for row in rows:
            shapes_of[row[0]].append(row)

    before, statements, order, after = defnets.read(options.def_file)
    by_plain = {key.replace("\\", ""): key for key in statements}
    rejoins = []
    with open(options.report, "w") as report:
        for name in sorted(cut):
            key = by_plain.get(name)
            if key is None:
                sys.exit("net %s is not in %s" % (name, options.def_file))
            head, pieces = defnets.split(statements[key])
            if not pieces:
                report.write("net %s: cut %d pins, no wiring\n" % (name, len(cut[name])))
                continue
            net_pins = pins.get(name, []) + [row for c in cut[name] for row in shapes_of[c]]
            kept, removed, added, parts = prune(name, pieces, net_pins, new_pins.get(name, set()), cut[name], tech)
            statements[key] = defnets.join(head, kept)
            report.write("net %s: cut %s; %d pieces removed, %d added, %d parts\n" % (
                name, " ".join("%s/%s" % c for c in sorted(cut[name])), len(removed), len(added), len(parts)))
            for piece in removed:
                report.write("  removed %s\n" % piece)
            for piece in added:
                report.write("  added   %s\n" % piece)
            main_part = parts[0]
            for part in parts[1:]:
                rejoins.append((name, sorted(part), sorted(main_part)))
    with open(options.rejoins, "w") as out:
        for name, source, targets in rejoins:
            out.write("%s\t%s\t%s\n" % (name, " ".join("%s/%s" % t for t in source), " ".join("%s/%s" % t for t in targets)))
    defnets.write(options.out, before, statements, order, after)
    print("pruned the wiring of %d nets, %d parts to rejoin" % (len(cut), len(rejoins)))


if __name__ == "__main__":
    main()
