#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_layouts.py
# Cells moved, removed, added and nets rerouted against the base
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

FILL = re.compile(r"^FILLER")


def read_def(path):
    components = {}
    nets = {}
    section = None
    current = []
    for line in open(path):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]) and words[-1] == ";":
            section = words[0]
            continue
        if words[:1] == ["END"] and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(current)
            current = []
            name = text.split()[1].replace("\\", "")
            if section == "COMPONENTS":
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                components[name] = (text.split()[2], match.groups() if match else None)
            else:
                routing = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
                connections = " ".join(sorted(re.findall(r"\( \S+ \S+ \)", text.split("+")[0])))
                nets[name] = (connections, routing.strip())
    return components, nets


def layers(routing):
    found = Counter()
    for segment in routing.split("NEW"):
        words = segment.split()
        if not words:
            continue
        found[words[0]] += 1
        for word in words:
            if word.startswith("VIA"):
                found[word[:5]] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--allowed-removed", help="file of the cells that may be removed")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    base_cells, base_nets = read_def(options.base)
    final_cells, final_nets = read_def(options.final)

    moved = []
    removed = []
    for name, (master, place) in base_cells.items():
        if FILL.match(name):
            continue
        if name not in final_cells:
            removed.append(name)
        elif final_cells[name][1] != place or final_cells[name][0] != master:
            moved.append(name)
    added = [name for name in final_cells if name not in base_cells and not FILL.match(name)]

    rerouted = []
    connections_changed = []
    changed_layers = Counter()
    for name, (connections, routing) in final_nets.items():
        if name not in base_nets:
            changed_layers.update(layers(routing))
            continue
        if base_nets[name][1] != routing:
            rerouted.append(name)
            changed_layers.update(layers(routing))
            changed_layers.update(layers(base_nets[name][1]))
        if base_nets[name][0] != connections:
            connections_changed.append(name)
    untouched_rerouted = sorted(set(rerouted) - set(connections_changed))

    allowed = set()
    if options.allowed_removed:
        allowed = {line.strip() for line in open(options.allowed_removed) if line.strip()}
    unexpected = sorted(set(removed) - allowed)

    with open(options.report, "w") as report:
        report.write("cells_added          %d\n" % len(added))
        report.write("cells_removed        %d\n" % len(removed))
        report.write("cells_moved          %d\n" % len(moved))
        report.write("nets_added           %d\n" % len([n for n in final_nets if n not in base_nets]))
        report.write("nets_rerouted        %d\n" % len(rerouted))
        report.write("nets_reconnected     %d\n" % len(connections_changed))
        report.write("untouched_rerouted   %d\n" % len(untouched_rerouted))
        report.write("layers_changed       %s\n" % " ".join(sorted(changed_layers)))
        for name in untouched_rerouted:
            report.write("untouched net rerouted  %s\n" % name)
        for name in moved:
            report.write("moved    %s\n" % name)
        for name in unexpected:
            report.write("removed, not listed  %s\n" % name)
    print("".join(line for line in open(options.report) if not line.startswith(("untouched net", "moved ", "removed,"))), end="")
    if moved or unexpected:
        print("FAIL: %d base cells moved, %d removed without a listing" % (len(moved), len(unexpected)))
        sys.exit(1)
    print("pass: no base cell moved, every removed cell listed")


if __name__ == "__main__":
    main()
