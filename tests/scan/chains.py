#!/usr/bin/env python3
# ----------------------------------------------------------------------
# chains.py
# Chain table for the scan bench, and a broken copy
# ----------------------------------------------------------------------

import argparse
import re
import sys

CHAINS = 16


def read_report(path):
    chains = []
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            index, clock, length, first, last = words
            chains.append({"index": int(index), "clock": clock, "length": int(length),
                           "first": first.replace("\\", ""), "last": last.replace("\\", "")})
    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        sys.exit("%s does not list chains 0 to %d in order" % (path, CHAINS - 1))
    return chains


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

# Every ASAP7 scan flop drives QN alone, and the stitching joins QN to
# the next SI directly, so a chain inverts when it holds an odd number
# of flops.
def write_table(options):
    chains = read_report(options.report)
    with open(options.output, "w") as table:
        for chain in chains:
            inverts = chain["length"] % 2 ^ (chain["index"] in options.flip)
            table.write("%x\n%x\n" % (chain["length"], inverts))


# ----------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------

# The first flops of two chains trade their SI nets, so each chain is
# fed from the other's scan_in.
def swap_inputs(options):
    chains = read_report(options.report)
    with open(options.netlist) as netlist:
        text = netlist.read()
    nets = []
    spans = []
    for index in options.chains:
        name = chains[index]["first"]
        start = text.find("\\%s " % name)
        if start < 0:
            sys.exit("no instance %s in %s" % (name, options.netlist))
        end = text.index(";", start)
        found = re.search(r"\.SI\(([^()]*)\)", text[start:end])
        if not found:
            sys.exit("%s has no SI connection" % name)
        nets.append(found.group(1))
        spans.append((start + found.start(1), start + found.end(1)))
    for (start, end), net in sorted(zip(spans, reversed(nets)), reverse=True):
        text = text[:start] + net + text[end:]
    with open(options.output, "w") as output:
        output.write(text)
    print("SI of %s and %s swapped (%s, %s)" % (chains[options.chains[0]]["first"],
                                                 chains[options.chains[1]]["first"], nets[0], nets[1]))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("table", help="lengths and inversions of the chains")
    table.add_argument("report", help="scan_chains.txt of the stitching")
    table.add_argument("output", help="table for $readmemh")
    table.add_argument("--flip", type=int, action="append", default=[], help="a chain given the wrong inversion")
    table.set_defaults(run=write_table)

    swap = commands.add_parser("swap", help="netlist copy with two chains crossed")
    swap.add_argument("report", help="scan_chains.txt of the stitching")
    swap.add_argument("netlist")
    swap.add_argument("output")
    swap.add_argument("--chains", type=int, nargs=2, default=[5, 6])
    swap.set_defaults(run=swap_inputs)

    options = parser.parse_args()
    options.run(options)


if __name__ == "__main__":
    main()
