#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_buffers.py
# Hold buffers of a routed DEF, by the pins they serve
# ----------------------------------------------------------------------
"""Usage: hold_buffers.py DEF [--by-macro]

Counts the cells that hold repair inserted (named hold<number>) and
classes each by the pins at the end of its chain of buffers: an SRAM
input (by macro), a scan input (SI), the D pin of a register fed from
an in_data port, or another register pin. A buffer that serves pins of
several classes counts under the first in that order. Fails when the
DEF has no component or net section, or when a hold buffer's chain ends
on no pin. With --by-macro, the SRAM class is also listed by macro
instance and by the macro's pin bus."""

import re
import sys
from collections import Counter

BUFFER = re.compile(r"^(BUF|HB|INV)")
CLASSES = ("sram", "scan", "in_data", "register", "output")


def read_def(path):
    masters = {}
    nets = {}
    section = None
    text = open(path).read()
    for match in re.finditer(r"^(COMPONENTS|NETS|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        section, body = match.group(1), match.group(2)
        for entry in body.split(";"):
            entry = entry.strip()
            if not entry.startswith("-"):
                continue
            if section == "COMPONENTS":
                fields = entry.split()
                masters[fields[1]] = fields[2]
            elif section == "NETS":
                name = entry.split()[1]
                nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)", entry)
    if not masters or not nets:
        sys.exit(f"FAIL  {path}: no COMPONENTS or NETS section")
    return masters, nets


def main():
    args = sys.argv[1:]
    by_macro = "--by-macro" in args
    args = [arg for arg in args if arg != "--by-macro"]
    if len(args) != 1:
        sys.exit(__doc__)
    masters, nets = read_def(args[0])

    # Each pin to its net, and each net's driver and loads
    pin_net = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = name

    def loads(net):
        return [(inst, pin) for inst, pin in nets[net] if inst != "PIN" and pin not in ("Y", "QN", "Q")]

    def driver(net):
        for inst, pin in nets[net]:
            if inst == "PIN" or pin in ("Y", "QN", "Q"):
                return inst, pin
        return None

    # The ports reached backwards through buffers, for the in_data class
    def from_in_data(net, depth=0):
        source = driver(net)
        if source is None or depth > 20:
            return False
        inst, pin = source
        if inst == "PIN":
            return pin.startswith("in_data")
        if BUFFER.match(masters.get(inst, "")) and (inst, "A") in pin_net:
            return from_in_data(pin_net[(inst, "A")], depth + 1)
        return False

    def classify(inst, pin, net):
        master = masters.get(inst, "")
        if inst == "PIN":
            return "output"
        if master.startswith("fakeram7_"):
            return "sram"
        if pin == "SI":
            return "scan"
        if from_in_data(net):
            return "in_data"
        return "register"

    counts = Counter()
    sram_counts = Counter()
    instance_counts = Counter()
    bus_counts = Counter()
    faults = 0
    for inst, master in masters.items():
        if not re.fullmatch(r"hold\d+", inst):
            continue
        net = pin_net.get((inst, "Y"))
        seen = set()
        queue = [net] if net else []
        found = []
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for load_inst, load_pin in loads(current):
                if BUFFER.match(masters.get(load_inst, "")) and (load_inst, "Y") in pin_net:
                    queue.append(pin_net[(load_inst, "Y")])
                else:
                    found.append((load_inst, load_pin, current))
            if any(inst == "PIN" for inst, _ in nets[current]):
                found.append(("PIN", "", current))
        if not found:
            print(f"FAIL  {inst}: its chain ends on no pin")
            faults += 1
            continue
        kinds = {classify(*end) for end in found}
        kind = next(name for name in CLASSES if name in kinds)
        counts[kind] += 1
        if kind == "sram":
            for end in found:
                if masters.get(end[0], "").startswith("fakeram7_"):
                    sram_counts[masters[end[0]]] += 1
                    instance_counts[end[0]] += 1
                    bus_counts[(masters[end[0]], re.sub(r"\[\d+\]$", "", end[1]))] += 1
                    break

    total = sum(counts.values())
    cells = sum(1 for master in masters.values() if not re.match(r"(FILLER|TAPCELL|DECAP)", master))
    print(f"hold buffers: {total} of {cells} cells without fill and taps ({100.0 * total / cells:.1f}%)")
    for name in CLASSES:
        print(f"  {name:9s} {counts[name]:6d} buffers")
    for master, count in sorted(sram_counts.items()):
        print(f"  sram {master:20s} {count:6d} buffers")
    if by_macro:
        for inst, count in sorted(instance_counts.items()):
            print(f"  macro {inst:50s} {count:6d} buffers")
        for (master, bus), count in sorted(bus_counts.items()):
            print(f"  bus {master:20s} {bus:12s} {count:6d} buffers")
    if faults or total == 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
