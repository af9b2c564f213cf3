#!/usr/bin/env python3
# ----------------------------------------------------------------------
# splice.py
# Routed nets of the patch into the placed DEF
# ----------------------------------------------------------------------

import argparse
import re
import sys


def net_statements(path):
    """Lines before NETS, the NETS statements by name, lines after."""
    before, after, statements, order = [], [], {}, []
    state = "before"
    current = []
    for line in open(path):
        if state == "before":
            before.append(line)
            if re.match(r"^NETS \d+ ;", line):
                state = "nets"
        elif state == "nets":
            if line.startswith("END NETS"):
                after.append(line)
                state = "after"
                continue
            current.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(current)
                name = text.split()[1]
                statements[name] = text
                order.append(name)
                current = []
        else:
            after.append(line)
    if state != "after":
        sys.exit("%s has no complete NETS section" % path)
    return before, statements, order, after


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", nargs="+", required=True, help="files of routed net names")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    names = set()
    for path in options.nets:
        names.update(line.strip() for line in open(path) if line.strip())

    before, placed, order, after = net_statements(options.placed)
    _, routed, _, _ = net_statements(options.routed)

    by_plain = {key.replace("\\", ""): key for key in placed}
    spliced = 0
    for name in sorted(names):
        key = by_plain.get(name)
        if key is None:
            sys.exit("net %s is not in %s" % (name, options.placed))
        if key not in routed:
            sys.exit("net %s is not routed in %s" % (name, options.routed))
        if "ROUTED" not in routed[key]:
            sys.exit("net %s has no wiring in %s" % (name, options.routed))
        placed[key] = routed[key]
        spliced += 1

    with open(options.out, "w") as out:
        out.writelines(before)
        for key in order:
            out.write(placed[key])
        out.writelines(after)
    print("spliced %d routed nets into %s" % (spliced, options.out))


if __name__ == "__main__":
    main()
