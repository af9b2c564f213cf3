#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_report.py
# Spares used and left by cluster in revision 3
# ----------------------------------------------------------------------
# The spare-to-function map decides which spares are used. A used spare
# must have every pin on a signal net, no input on a cluster's tie net;
# a spare left unused keeps every input tied and its output open.

import argparse
import collections
import re
import sys


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit("no %s section" % name)
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    options = parser.parse_args()

    use = {}
    for line in open(options.map):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or fields[2] not in ("used", "unused"):
            sys.exit("unread line of the map: %s" % line.strip())
        use[fields[0]] = (fields[1], fields[2])

    text = open(options.def_file).read()
    masters = {}
    for item in section(text, "COMPONENTS"):
        words = item.split()
        if words[1].startswith("spare_"):
            masters[words[1]] = words[2]
    pins = collections.defaultdict(dict)
    for item in section(text, "NETS"):
        name = item.split()[1]
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0]):
            if owner in masters:
                pins[owner][pin] = name

    faults = []
    if set(use) != set(masters):
        faults.append("the map and the layout name other spares: %s" % " ".join(sorted(set(use) ^ set(masters))[:5]))
    clusters = collections.defaultdict(lambda: [0, 0])
    for name, master in sorted(masters.items()):
        mapped_master, state = use.get(name, (None, "unused"))
        if mapped_master and mapped_master != master:
            faults.append("%s is %s, the map says %s" % (name, master, mapped_master))
        cluster = name.split("_")[1]
        tied = [pin for pin, net in pins[name].items() if net.startswith("spare_tie_")]
        if state == "used":
            clusters[cluster][0] += 1
            if tied:
                faults.append("used spare %s keeps %s on a tie" % (name, " ".join(sorted(tied))))
            if not any(not net.startswith("spare_tie_") for net in pins[name].values()):
                faults.append("used spare %s has no signal pin" % name)
        else:
            clusters[cluster][1] += 1
            signal = [pin for pin, net in pins[name].items() if not net.startswith("spare_tie_")]
            if signal and not master.startswith("TIE"):
                faults.append("unused spare %s has %s on a signal net" % (name, " ".join(sorted(signal))))
    used = sum(c[0] for c in clusters.values())
    for cluster in sorted(clusters):
        if clusters[cluster][0]:
            print("cluster %-6s %2d used, %2d left" % (cluster, clusters[cluster][0], clusters[cluster][1]))
    print("clusters %d, spares %d: %d used, %d left" % (len(clusters), len(masters), used, len(masters) - used))
    for fault in faults:
        print("FAIL  %s" % fault)
    print("spare report %s" % ("FAIL" if faults else "pass"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
