#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cut_chain.py
# Routed netlist copy with one scan chain cut
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from chains import read_report  # noqa: E402

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(text):
    instances = {}
    sinks = {}
    for found in INSTANCE.finditer(text):
        master, name, body = found.groups()
        pins = {}
        for pin in PIN.finditer(body):
            net = pin.group(2).strip()
            pins[pin.group(1)] = (net, found.start(3) + pin.start(2), found.start(3) + pin.end(2))
            sinks.setdefault(net, []).append((name, pin.group(1)))
        instances[name] = (master, pins)
    return instances, sinks


# The next flop of a chain takes the QN net on its SI, directly or
# through the buffers and inverter pairs that repair put in, which may
# also feed logic.
def next_flop(instances, sinks, start):
    nets = [(start, 0)]
    found = []
    for depth in range(16):
        driven = []
        for net, inversions in nets:
            for name, pin in sinks.get(net, []):
                master, pins = instances[name]
                if pin == "SI" and master.startswith("SDFH") and inversions % 2 == 0:
                    found.append(name)
                elif pin == "A" and re.match(r"(BUF|HB)", master):
                    driven.append((pins["Y"][0], inversions))
                elif pin == "A" and master.startswith("INV"):
                    driven.append((pins["Y"][0], inversions + 1))
        nets = driven
    if len(found) != 1:
        sys.exit("QN net %s reaches %d SI pins" % (start, len(found)))
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="scan_chains.txt of the stitching")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=9)
    parser.add_argument("--position", type=int, default=369, help="flop whose SI is cut, counted from scan_in")
    options = parser.parse_args()

    chain = read_report(options.report)[options.chain]
    with open(options.netlist) as netlist:
        text = netlist.read()
    instances, sinks = read_netlist(text)

    # walk the chain from scan_in
    members = ["\\" + chain["first"]]
    while len(members) < chain["length"]:
        members.append(next_flop(instances, sinks, instances[members[-1]][1]["QN"][0]))
    if members[-1] != "\\" + chain["last"]:
        sys.exit("chain %d ends on %s, and the table gives %s" % (options.chain, members[-1], chain["last"]))

    # The stitching leaves an unstitched SI looped back from its own QN.
    target = members[options.position]
    pins = instances[target][1]
    start, end = pins["SI"][1], pins["SI"][2]
    text = text[:start] + pins["QN"][0] + text[end:]

    # A new file replaces the old, so a file shared with another copy
    # of the build is never written through.
    temporary = options.output + ".cut"
    with open(temporary, "w") as output:
        output.write(text)
    os.replace(temporary, options.output)
    print("chain %d cut before flop %d of %d, %s: SI from its own QN %s"
          % (options.chain, options.position, chain["length"], target[1:], pins["QN"][0]))


if __name__ == "__main__":
    main()
