#!/usr/bin/env python3
# ----------------------------------------------------------------------
# keepouts.py
# Keep-outs for the held route from the splice's violations
# ----------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="router violations of the spliced DEF")
    parser.add_argument("--nets", nargs="+", required=True, help="files of routed net names")
    parser.add_argument("--grow", type=float, default=0.036, help="um added on each side")
    parser.add_argument("--keepouts", required=True, help="file of keep-outs, appended to")
    options = parser.parse_args()

    routed = set()
    for path in options.nets:
        routed.update(line.strip() for line in open(path) if line.strip())

    text = open(options.report).read()
    added = []
    for block in text.split("violation type: ")[1:]:
        kind = block.split("\n")[0].strip()
        nets = re.findall(r"net:(\S+)", block)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", block)
        if not box:
            sys.exit("unread violation: %s" % block[:200])
        if not any(net in routed for net in nets):
            sys.exit("a violation touches no routed net: %s %s" % (kind, " ".join(nets)))
        x0, y0, x1, y1 = (float(value) for value in box.groups()[:4])
        added.append("%s %.3f %.3f %.3f %.3f" % (box.group(5), x0 - options.grow, y0 - options.grow,
                                                   x1 + options.grow, y1 + options.grow))
    with open(options.keepouts, "a") as keepouts:
        for line in added:
            keepouts.write(line + "\n")
    print("%d keep-outs added" % len(added))


if __name__ == "__main__":
    main()
