#!/usr/bin/env python3
# ----------------------------------------------------------------------
# splice.py
# Routed connections into revision 3's pruned DEF
# ----------------------------------------------------------------------
# A net without wiring takes its routed wiring whole. A connection net
# adds its pieces to the wiring of the net it joins, which keeps every
# piece that it had.

import argparse
import sys

import defnets


def clipped(pieces, old):
    """New pieces less what the old wiring already covers: a duplicate goes,
    and a segment along an old one of the same track keeps only its rest."""
    tracks = {}
    for piece in old:
        m = defnets.parse(piece)
        if m["x2"] and not m["taper"]:
            x, y = int(m["x"]), int(m["y"])
            x2 = x if m["x2"] == "*" else int(m["x2"])
            y2 = y if m["y2"] == "*" else int(m["y2"])
            if y == y2:
                tracks.setdefault((m["layer"], "h", y), []).append((min(x, x2), max(x, x2)))
            else:
                tracks.setdefault((m["layer"], "v", x), []).append((min(y, y2), max(y, y2)))
    out = []
    for piece in pieces:
        if piece in old:
            continue
        m = defnets.parse(piece)
        if not m["x2"] or m["taper"]:
            out.append(piece)
            continue
        x, y = int(m["x"]), int(m["y"])
        x2 = x if m["x2"] == "*" else int(m["x2"])
        y2 = y if m["y2"] == "*" else int(m["y2"])
        key = (m["layer"], "h", y) if y == y2 else (m["layer"], "v", x)
        start, end = (min(x, x2), max(x, x2)) if y == y2 else (min(y, y2), max(y, y2))
        rest = [(start, end)]
        for a, b in tracks.get(key, []):
            rest = [part for lo, hi in rest for part in ((lo, min(hi, a)), (max(lo, b), hi)) if part[1] > part[0]]
        if rest == [(start, end)]:
            out.append(piece)
            continue
        for lo, hi in rest:
            if y == y2:
                out.append("%s ( %d %d ) ( %d * )" % (m["layer"], lo, y, hi))
            else:
                out.append("%s ( %d %d ) ( * %d )" % (m["layer"], x, lo, hi))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pruned", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="nets routed in the scratch")
    parser.add_argument("--connections", required=True)
    parser.add_argument("--spliced", required=True, help="names of the nets that gained wiring")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    before, pruned, order, after = defnets.read(options.pruned)
    _, routed, _, _ = defnets.read(options.routed)
    plain = lambda table: {key.replace("\\", ""): key for key in table}
    pruned_keys, routed_keys = plain(pruned), plain(routed)

    joins = {}
    for line in open(options.connections):
        connection, net, _, _ = line.rstrip("\n").split("\t")
        joins[connection] = net

    whole = added = 0
    for name in (line.strip() for line in open(options.nets)):
        if not name:
            continue
        key = routed_keys.get(name)
        if key is None:
            sys.exit("net %s is not in %s" % (name, options.routed))
        _, pieces = defnets.split(routed[key])
        if not pieces:
            sys.exit("net %s has no wiring in %s" % (name, options.routed))
        target = joins.get(name, name)
        target_key = pruned_keys.get(target)
        if target_key is None:
            sys.exit("net %s is not in %s" % (target, options.pruned))
        head, old = defnets.split(pruned[target_key])
        if name in joins:
            pruned[target_key] = defnets.join(head, old + clipped(pieces, old))
            added += 1
        else:
            if old:
                sys.exit("net %s had wiring, and is routed whole" % name)
            pruned[target_key] = defnets.join(head, pieces)
            whole += 1
    defnets.write(options.out, before, pruned, order, after)
    with open(options.spliced, "w") as out:
        names = sorted({joins.get(n.strip(), n.strip()) for n in open(options.nets) if n.strip()})
        out.write("\n".join(names) + "\n")
    print("spliced %d nets routed whole and %d connections into %s" % (whole, added, options.out))


if __name__ == "__main__":
    main()
