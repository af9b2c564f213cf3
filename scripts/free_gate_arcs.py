#!/usr/bin/env python3
# ----------------------------------------------------------------------
# free_gate_arcs.py
# A copy of a sequential Liberty file whose clock gates pass the clock
# with the enable or the test enable held at 1
# ----------------------------------------------------------------------
#
# The clock gates' CLK to GCLK delay arc holds "when (ENA) + (!ENA * SE)".
# With scan_en held at 1 by case analysis, the timer then passes no
# rising clock edge through a gate, and the registers behind it get no
# clock arrival. The copy drops that condition from the delay arc, and
# keeps it on the power arcs and the pulse-width check, as sign-off's own
# timing does. Each clock gate cell must hold exactly one such arc;
# anything else fails.

import argparse
import re
import sys

CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')
CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    cell, freed, stack = None, {}, []
    for number, line in enumerate(lines):
        match = CELL.match(line)
        if match:
            cell = match.group(1)
        if CONDITION.match(line) and stack[-2:] == ["pin(GCLK)", "timing()"]:
            freed[cell] = freed.get(cell, 0) + 1
            lines[number] = ""
        group = GROUP.match(line)
        for mark in re.sub(r'"[^"]*"', "", line):
            if mark == "{":
                stack.append(f"{group.group(1)}({group.group(2)})" if group else "")
            elif mark == "}":
                if not stack:
                    sys.exit(f"FAIL: {args.source}:{number + 1}: unbalanced brace")
                stack.pop()
    if stack:
        sys.exit(f"FAIL: {args.source}: {len(stack)} groups left open")

    gates = [name for name in re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', "\n".join(lines), re.M)
             if name.startswith("ICG")]
    if not gates:
        sys.exit(f"FAIL: {args.source} holds no clock gate cell")
    wrong = [name for name in gates if freed.get(name) != 1]
    if wrong or set(freed) - set(gates):
        sys.exit(f"FAIL: {args.source}: clock gates without exactly one conditional CLK arc: "
                 f"{', '.join(wrong + sorted(set(freed) - set(gates)))}")
    with open(args.copy, "w") as copy:
        copy.write("\n".join(lines))
    print(f"{args.copy}: {len(gates)} clock gate arcs freed")


if __name__ == "__main__":
    main()
