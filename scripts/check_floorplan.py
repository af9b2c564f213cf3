#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py
# Placed design held to the floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACROS = {"fakeram7_256x256": "image", "fakeram7_256x32": "sample", "fakeram7_128x64": "grid"}
NOTCH_PORTS = ["in_valid", "in_last", "in_ready", "clk", "rst_n"]
SOUTH_PORTS = ["pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata",
               "pready", "pslverr", "irq", "scan_en", "scan_in", "scan_out"]
IMAGE_PORTS = ["img_valid", "img_last", "img_ready", "img_data"]
ORIENTS = {"N": "R0", "FN": "MY"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.items.append(text)


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------

def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}").strip()
    return values


def read_outline(path):
    values = {}
    for line in open(path):
        name, value = line.split()
        values[name] = float(value)
    return values


def read_lef_masters():
    masters = {}
    files = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    files += [os.path.join(PLATFORM, "lef", name + ".lef") for name in MACROS]
    for path in files:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = pin = None
    return masters


def sections(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    text = open(path).read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    design["die"] = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count * step, y))

    design["components"] = {}
    for item in sections(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, status, int(x), int(y), orient)
        else:
            name, master = item.split()[1:3]
            design["components"][name] = (master, "UNPLACED", 0, 0, "N")

    design["pins"] = {}
    design["pin_shapes"] = {}
    shape_pattern = r"\+ LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for item in sections(text, "PINS"):
        name = item.split()[1]
        shapes = []
        for port in re.split(r"\+ PORT", item)[1:] or [item]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not place:
                continue
            cx, cy = (int(value) for value in place.groups())
            for layer, x0, y0, x1, y1 in re.findall(shape_pattern, port):
                shapes.append((layer, (cx + int(x0), cy + int(y0), cx + int(x1), cy + int(y1))))
        design["pin_shapes"][name] = shapes
        design["pins"][name] = shapes[0] if shapes else None

    design["nets"] = {}
    for item in sections(text, "NETS"):
        name = item.split()[1]
        body = item.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)

    design["placement_blockages"] = []
    design["routing_blockages"] = []
    for item in sections(text, "BLOCKAGES"):
        box = [int(value) for value in re.findall(r"RECT \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", item)[0]]
        if "PLACEMENT" in item:
            design["placement_blockages"].append(tuple(box))
        else:
            design["routing_blockages"].append((item.split()[2], tuple(box)))

    design["special_points"] = []
    for item in sections(text, "SPECIALNETS"):
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+\s+\+ SHAPE \S+\s+\(\s*(-?\d+)\s+(-?\d+)", item):
            design["special_points"].append((match.group(1), int(match.group(2)), int(match.group(3))))
    return design


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(box, area):
    return box[0] >= area[0] and box[1] >= area[1] and box[2] <= area[2] and box[3] <= area[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def component_box(design, masters, name):
    master, _, x, y, orient = design["components"][name]
    width, height = masters[master]["size"]
    dbu = design["dbu"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check_outline(design, outline, settings, failures):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    failures.check(x0 == 0 and y0 == 0 and abs(height - 2 * width) < 0.002,
                   "die is a 1:2 box, %.3f x %.3f um" % (width, height))
    failures.check(abs(outline["box_width_um"] - width) < 0.002, "die matches the outline record")
    target = 100 * float(settings["utilization"])
    utilization = outline["utilization_pct"]
    by_area = outline["width_by_area_um"] >= outline["width_by_macro_um"]
    fixed = settings.get("box_width", "") not in ("", '""')
    if fixed:
        ceiling = 100 * float(settings["utilization_max"])
        failures.check(abs(float(settings["box_width"]) - width) < 0.002,
                       "die width %.3f um is the fixed outline's" % width)
        failures.check(utilization <= ceiling,
                       "utilization over the L %.1f%%, at most %.0f%% in the fixed outline"
                       % (utilization, ceiling))
    elif by_area:
        failures.check(abs(utilization - target) <= 1.0,
                       "utilization over the L %.1f%%, target %.0f%%" % (utilization, target))
    else:
        failures.check(utilization <= target + 0.1,
                       "utilization over the L %.1f%%, under %.0f%% because the macros set the box"
                       % (utilization, target))


def check_notch(design, masters, failures, legal):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    notch = ((x0 + x1) // 2, (y1 - y0) // 2, x1, y1)
    inner = grow(notch, -1)
    if legal:
        placed = [name for name in design["components"]
                  if design["components"][name][1] != "UNPLACED" and overlap(component_box(design, masters, name), inner)]
        failures.check(not placed, "no cell in the notch%s" % (" (%s)" % placed[0] if placed else ""))
    rows = [row for row in design["rows"] if row[0] < notch[2] and row[2] > notch[0] + 1 and notch[1] <= row[1] < notch[3]]
    failures.check(not rows, "no row in the notch")
    covered = any(inside(grow(notch, -1), grow(box, 1)) for box in design["placement_blockages"])
    failures.check(covered, "a placement blockage covers the notch")
    for layer in ["M%d" % index for index in range(1, 8)]:
        blocked = any(name == layer and inside(grow(notch, -round(0.2 * dbu)), box)
                      for name, box in design["routing_blockages"])
        failures.check(blocked, "a wiring blockage on %s covers the notch" % layer)
    wires = [point for point in design["special_points"]
             if notch[0] < point[1] < notch[2] and notch[1] < point[2] < notch[3]]
    failures.check(not wires, "no supply wire in the notch")
    pins = [name for name, shapes in design["pin_shapes"].items() if any(overlap(box, inner) for _, box in shapes)]
    failures.check(not pins, "no pin inside the notch%s" % (" (%s)" % pins[0] if pins else ""))


def check_macros(design, masters, settings, failures, legal):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    notch = ((x0 + x1) // 2, (y1 - y0) // 2, x1, y1)
    halo = round(float(settings["macro_halo"]) * dbu)
    channel = round((float(settings["channel"]) - 0.1) * dbu)
    least = round((float(settings["min_row_gap"]) - 0.1) * dbu)
    macros = {name: component_box(design, masters, name)
              for name, item in design["components"].items() if item[0] in MACROS}
    counts = {kind: 0 for kind in MACROS.values()}
    for name in macros:
        counts[MACROS[design["components"][name][0]]] += 1
    failures.check(counts == {"image": 4, "sample": 16, "grid": 4}, "24 macros: %s" % counts)

    half = (x0 + x1) // 2
    regions = {"image": (x0, notch[1], half, y1), "sample": (half, y0, x1, notch[1]), "grid": (x0, y0, half, notch[1])}
    for name, box in sorted(macros.items()):
        master, status, _, _, orient = design["components"][name]
        kind = MACROS[master]
        problems = []
        if status not in ("FIXED", "FIRM", "PLACED"):
            problems.append("unplaced")
        if orient not in ORIENTS:
            problems.append("orientation %s" % orient)
        if not inside(box, design["die"]) or overlap(box, notch):
            problems.append("outside the L")
        if not inside(box, regions[kind]):
            problems.append("outside its quarter")
        if any(other != name and overlap(box, macros[other]) for other in macros):
            problems.append("overlaps a macro")
        # The pins lie on the west edge at R0 and on the east edge at MY.
        probe = (box[0] - channel, box[1], box[0], box[3]) if orient == "N" else (box[2], box[1], box[2] + channel, box[3])
        if any(overlap(probe, macros[other]) for other in macros if other != name):
            problems.append("pins face a macro closer than a channel")
        failures.check(not problems, "macro %s (%s, %s)%s" % (name, kind, ORIENTS.get(orient, orient),
                                                             ": " + ", ".join(problems) if problems else ""))

    # Halo: no standard cell within it. Global placement is not legal yet,
    # so the cells are judged only once they are.
    cells = [name for name, item in design["components"].items() if item[0] not in MACROS and item[1] != "UNPLACED"]
    boxes = {name: component_box(design, masters, name) for name in cells}
    intruders = [name for name in cells if legal for macro in macros.values() if overlap(boxes[name], grow(macro, halo - 1))]
    if legal:
        failures.check(not intruders, "no cell within the %.1f um halo%s" % (halo / dbu, " (%s)" % intruders[0] if intruders else ""))

    # Gaps under the least width beside a macro are blocked, and empty.
    core_edges = [(x0, y0, x0, y1), (x1, y0, x1, y1), (x0, y0, x1, y0), (x0, y1, x1, y1), notch]
    obstacles = list(macros.values()) + core_edges
    unblocked = []
    for name, box in macros.items():
        for side in ("east", "west", "north", "south"):
            gap = least
            for other in obstacles:
                if other == box:
                    continue
                if side == "east" and other[1] < box[3] and other[3] > box[1] and other[0] >= box[2]:
                    gap = min(gap, other[0] - box[2])
                if side == "west" and other[1] < box[3] and other[3] > box[1] and other[2] <= box[0]:
                    gap = min(gap, box[0] - other[2])
                if side == "north" and other[0] < box[2] and other[2] > box[0] and other[1] >= box[3]:
                    gap = min(gap, other[1] - box[3])
                if side == "south" and other[0] < box[2] and other[2] > box[0] and other[3] <= box[1]:
                    gap = min(gap, box[1] - other[3])
            if gap <= 2 * halo or gap >= least:
                continue
            region = {"east": (box[2], box[1], box[2] + gap, box[3]), "west": (box[0] - gap, box[1], box[0], box[3]),
                      "north": (box[0], box[3], box[2], box[3] + gap), "south": (box[0], box[1] - gap, box[2], box[1])}[side]
            region = grow(region, -halo)
            if not any(inside(region, grow(blockage, 1)) for blockage in design["placement_blockages"]):
                unblocked.append("%s %s" % (name, side))
    failures.check(not unblocked, "gaps under %s um are blocked%s" % (settings["min_row_gap"],
                                                                     " (%s)" % unblocked[0] if unblocked else ""))
    blocked_cells = [name for name in cells if legal and not design["components"][name][0].startswith("TAPCELL")
                     and any(overlap(boxes[name], grow(box, -1)) for box in design["placement_blockages"])]
    if legal:
        failures.check(not blocked_cells, "no cell on a placement blockage%s"
                       % (" (%s)" % blocked_cells[0] if blocked_cells else ""))


def check_pins(design, settings, failures):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    notch_x, notch_y = (x0 + x1) // 2, (y1 - y0) // 2
    vertical = settings["pin_layer_vertical_edge"].split()
    horizontal = settings["pin_layer_horizontal_edge"].split()
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        base = port_base(name)
        if base in ("VDD", "VSS"):
            continue
        if pin is None:
            wrong.append(name + " unplaced")
            continue
        layer, box = pin
        if base == "in_data":
            column = bit(name) // 128
            span = (x1 - notch_x) / 4
            ok = (box[3] == notch_y and layer in horizontal
                  and notch_x + column * span - dbu <= box[0] and box[2] <= notch_x + (column + 1) * span + dbu)
        elif base in NOTCH_PORTS:
            ok = box[2] == notch_x and notch_y <= box[1] and box[3] <= notch_y + 10 * dbu and layer in vertical
        elif base in IMAGE_PORTS:
            ok = box[0] == x0 and box[1] >= notch_y and layer in vertical
        elif base in SOUTH_PORTS:
            ok = box[1] == y0 and layer in horizontal
        else:
            ok = False
        if not ok:
            wrong.append("%s on %s at (%.3f, %.3f)" % (name, layer, box[0] / dbu, box[1] / dbu))
    failures.check(not wrong, "every pin on its edge and layer%s" % (": " + "; ".join(wrong[:5]) if wrong else ""))

    bits = sorted((design["pins"][name][1][0], bit(name)) for name in design["pins"]
                  if port_base(name) == "in_data" and design["pins"][name])
    failures.check([index for _, index in bits] == list(range(512)), "in_data in bit order from west to east")


def check_layers(design, settings, failures):
    failures.check(settings.get("max_layer") == "M7", "top routing layer is M7")
    high = [point for point in design["special_points"] if point[0] in ("M8", "M9")]
    high += [name for name, pin in design["pins"].items() if pin and pin[0] in ("M8", "M9")]
    failures.check(not high, "nothing on M8 or M9")


def trace_chains(design, masters, failures, settings, spare_map=None, pclk_chain=None):
    components = design["components"]
    pin_net = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            pin_net[(owner, pin)] = net

    def output_pin(owner):
        pins = masters[components[owner][0]]["pins"]
        return [pin for pin, direction in pins.items() if direction == "OUTPUT"]

    def loads(net):
        return [(owner, pin) for owner, pin in design["nets"].get(net, []) if owner != "PIN"
                and masters[components[owner][0]]["pins"].get(pin) == "INPUT"]

    def clock_port(net):
        for _ in range(40):
            for owner, pin in design["nets"].get(net, []):
                if owner == "PIN":
                    return pin
            drivers = [owner for owner, pin in design["nets"].get(net, [])
                       if owner != "PIN" and masters[components[owner][0]]["pins"].get(pin) == "OUTPUT"]
            if not drivers:
                return None
            master = components[drivers[0]][0]
            source = "CLK" if master.startswith("ICG") else "A"
            net = pin_net.get((drivers[0], source))
        return None

    # The next scan flop, or the scan output, behind a net and the buffers
    # and inverters that repair put in.
    def next_in_chain(net, scan_out):
        queue = [net]
        while queue:
            current = queue.pop(0)
            for owner, pin in design["nets"].get(current, []):
                if owner == "PIN" and pin == scan_out:
                    return scan_out
            for owner, pin in loads(current):
                if pin == "SI":
                    return owner
                if re.match(r"(BUF|HB|INV|CKINV)", components[owner][0]):
                    queue.append(pin_net.get((owner, output_pin(owner)[0])))
        return None

    port_net = {pin: net for net, pins in design["nets"].items() for owner, pin in pins if owner == "PIN"}
    flops = {name for name, item in components.items() if item[0].startswith("SDFH")}

    # Spare flops are tied off and stay out of every chain until a change
    # takes one and stitches it in. With a spare-to-function map only the
    # flops that it lists as unused are excused; without one, every flop
    # named spare_*.
    if spare_map:
        unused = {line.split("\t")[0] for line in open(spare_map)
                  if not line.startswith("#") and line.count("\t") >= 2 and line.split("\t")[2] == "unused"}
        spares = flops & unused
        print("skip  %d spare flops that the map lists as unused need no chain: their inputs are tied"
              % len(spares))
    else:
        spares = {name for name in flops if name.startswith("spare_")}
        if spares:
            print("skip  %d spare flops (spare_*) need no chain: their inputs are tied and a change that takes one"
                  " stitches it in" % len(spares))

    chains = []
    seen = set()
    for index in range(16):
        net = port_net.get("scan_in[%d]" % index)
        members = []
        scan_out = "scan_out[%d]" % index
        while net and len(members) <= len(flops):
            found = next_in_chain(net, scan_out)
            if found is None or found == scan_out:
                net = found
                break
            members.append(found)
            net = pin_net.get((found, "QN"))
        ends = net == scan_out
        clocks = {clock_port(pin_net.get((member, "CLK"))) for member in members}
        chains.append((members, ends, clocks))
        seen.update(members)

    failures.check(len(chains) == 16 and all(ends for _, ends, _ in chains), "16 chains from scan_in to scan_out")
    required = flops - spares
    failures.check(required <= seen <= flops, "every scan flop in one chain (%d of %d)"
                   % (len(seen & required), len(required)))
    lengths = [len(members) for members, _, _ in chains[:15]]
    spread = (max(lengths) - min(lengths)) / max(1, min(lengths))
    failures.check(spread <= float(settings["scan_balance"]),
                   "chains 0 to 14 balanced, %d to %d flops" % (min(lengths), max(lengths)))
    failures.check(all(clocks == {"clk"} for _, _, clocks in chains[:15]), "chains 0 to 14 on clk alone")
    failures.check(chains[15][2] == {"pclk"}, "chain 15 on pclk alone")
    if pclk_chain is not None:
        failures.check(len(chains[15][0]) == pclk_chain, "chain 15 of %d flops, %d expected"
                       % (len(chains[15][0]), pclk_chain))
    bad_ends = [index for index, (members, _, _) in enumerate(chains) if members and "stage1" in members[-1]]
    failures.check(not bad_ends, "no chain ends on a first synchronizer stage")

    # Clock gates open on scan_en, through its tree of buffers and an even
    # number of inverters.
    def from_scan_enable(net):
        inverted = False
        for _ in range(60):
            pins = design["nets"].get(net, [])
            if ("PIN", "scan_en") in pins:
                return not inverted
            drivers = [owner for owner, pin in pins if owner != "PIN"
                       and masters[components[owner][0]]["pins"].get(pin) == "OUTPUT"
                       and re.match(r"(BUF|HB|INV|CKINV)", components[owner][0])]
            if not drivers:
                return False
            inverted ^= "INV" in components[drivers[0]][0]
            net = pin_net.get((drivers[0], "A"))
        return False

    gates = [name for name, item in components.items() if item[0].startswith("ICG")]
    closed = [name for name in gates if not from_scan_enable(pin_net.get((name, "SE")))]
    failures.check(gates and not closed, "%d clock gates open on scan_en%s" % (len(gates), " (%s)" % closed[0] if closed else ""))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="shared settings, then the product's")
    parser.add_argument("--legal", action="store_true", help="placement is legal: judge the cells too")
    parser.add_argument("--chains", action="store_true", help="the chains are stitched: trace them")
    parser.add_argument("--spare-map", help="spare-to-function map: excuse only the spares it lists as unused")
    parser.add_argument("--pclk-chain", type=int, help="flops expected in the pclk chain")
    options = parser.parse_args()

    settings = {}
    for path in options.settings:
        settings.update(read_settings(path))
    outline = read_outline(options.outline)
    masters = read_lef_masters()
    design = read_def(options.def_file)

    failures = Failures()
    check_outline(design, outline, settings, failures)
    check_notch(design, masters, failures, options.legal)
    check_macros(design, masters, settings, failures, options.legal)
    check_pins(design, settings, failures)
    check_layers(design, settings, failures)
    if options.chains:
        trace_chains(design, masters, failures, settings, options.spare_map, options.pclk_chain)

    if failures.items:
        print("%d check(s) failed" % len(failures.items))
        sys.exit(1)
    print("floorplan check passed")


if __name__ == "__main__":
    main()
