#!/usr/bin/env python3
# ----------------------------------------------------------------------
# place_cells.py
# Legal sites for new cells, clear of signal wiring
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# Layers whose signal wiring a new cell may not lie under, since its pins
# are reached from them. VIA12 and VIA23 carry M2 enclosures.
BLOCKING_LAYERS = {"M1", "M2"}
BLOCKING_VIAS = ("VIA12", "VIA23")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(path):
    current = None
    body = defaultdict(list)
    head = []
    for line in open(path):
        words = line.split()
        if words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS") \
                and len(words) > 1 and words[-1] == ";":
            current = words[0]
            continue
        if words[:2] == ["END", current]:
            current = None
            continue
        if current:
            body[current].append(line)
        else:
            head.append(line)
    return head, body


def statements(lines):
    text = "".join(lines)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="names of the cells to place, one a line")
    parser.add_argument("--margin", type=float, default=0.03, help="um kept from wiring")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    sizes = lef_sizes(options.lef)
    head, body = sections(options.def_file)
    unit = 1000
    rows = []
    for line in head:
        words = line.split()
        if words[:1] == ["UNITS"]:
            unit = int(words[3])
        if words[:1] == ["ROW"]:
            rows.append({"y": int(words[4]), "x": int(words[3]), "orient": words[5],
                         "count": int(words[7]), "step": int(words[11])})
    # Rows split around the macros share a level, and a level is indexed
    # by its height above the lowest.
    levels = sorted({row["y"] for row in rows})
    row_height = levels[1] - levels[0]
    segments = defaultdict(list)
    for row in rows:
        segments[(row["y"] - levels[0]) // row_height].append(row)
    rows = [{"y": y} for y in levels]
    margin = int(options.margin * unit)

    wanted = [line.strip().replace("\\", "") for line in open(options.cells) if line.strip()]
    wanted_set = set(wanted)

    # Placed components and the rows that they fill
    masters = {}
    places = {}
    blocked = defaultdict(list)
    for statement in statements(body["COMPONENTS"]):
        words = statement.split()
        name = words[1].replace("\\", "")
        masters[name] = words[2]
        match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            continue
        x, y = int(match.group(2)), int(match.group(3))
        width, height = (int(round(value * unit)) for value in sizes[words[2]])
        places[name] = (x + width // 2, y + height // 2)
        if name in wanted_set:
            continue
        add_box(blocked, rows, row_height, x, y, x + width, y + height)
    for statement in statements(body["BLOCKAGES"]):
        if "PLACEMENT" not in statement:
            continue
        for match in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            x0, y0, x1, y1 = map(int, match.groups())
            add_box(blocked, rows, row_height, x0, y0, x1, y1)

    pin_places = {}
    for statement in statements(body["PINS"]):
        words = statement.split()
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            pin_places[words[1].replace("\\", "")] = tuple(map(int, match.groups()))

    # Signal wiring on the blocking layers, and the cells on each net
    wiring = defaultdict(list)
    net_cells = defaultdict(list)
    cell_nets = defaultdict(list)
    for statement in statements(body["NETS"]):
        name = statement.split()[1].replace("\\", "")
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        for inst, pin in connections:
            inst = inst.replace("\\", "")
            if inst == "PIN":
                net_cells[name].append(("PIN", pin.replace("\\", "")))
            else:
                net_cells[name].append(("INST", inst))
                cell_nets[inst].append(name)
        if "ROUTED" not in statement:
            continue
        routing = statement[statement.index("ROUTED") + 6:]
        for segment in routing.split("NEW"):
            words = segment.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            points = []
            index = 1
            via = None
            rect = None
            while index < len(words):
                if words[index] == "(":
                    end = words.index(")", index)
                    points.append(words[index + 1:end])
                    index = end + 1
                elif words[index] == "RECT":
                    end = words.index(")", index + 1)
                    rect = list(map(int, words[index + 2:end]))
                    index = end + 1
                elif words[index] in ("MASK", "TAPER", "STYLE"):
                    index += 2 if words[index] != "TAPER" else 1
                else:
                    via = words[index]
                    index += 1
            coords = []
            last = [0, 0]
            for point in points:
                x = last[0] if point[0] == "*" else int(point[0])
                y = last[1] if point[1] == "*" else int(point[1])
                coords.append((x, y))
                last = [x, y]
            if rect and coords:
                x, y = coords[0]
                if layer in BLOCKING_LAYERS:
                    add_box(wiring, rows, row_height, x + rect[0] - margin, y + rect[1] - margin,
                            x + rect[2] + margin, y + rect[3] + margin)
                continue
            if via and coords:
                x, y = coords[-1]
                if via.startswith(BLOCKING_VIAS):
                    add_box(wiring, rows, row_height, x - 2 * margin, y - 2 * margin,
                            x + 2 * margin, y + 2 * margin)
            if layer in BLOCKING_LAYERS and len(coords) >= 2:
                (x0, y0), (x1, y1) = coords[0], coords[1]
                add_box(wiring, rows, row_height, min(x0, x1) - margin, min(y0, y1) - margin,
                        max(x0, x1) + margin, max(y0, y1) + margin)

    print("wiring intervals", sum(len(v) for v in wiring.values()), "blocked", sum(len(v) for v in blocked.values()), file=sys.stderr)
    for table in (blocked, wiring):
        for index in table:
            table[index].sort()

    # Targets: the mean of the placed cells and pins on a cell's nets,
    # taken again once the first cells are placed
    placed = {}

    def target(name):
        xs, ys = [], []
        for net in cell_nets[name]:
            for kind, other in net_cells[net]:
                if other == name:
                    continue
                if kind == "PIN" and other in pin_places:
                    xs.append(pin_places[other][0])
                    ys.append(pin_places[other][1])
                elif kind == "INST" and other in placed:
                    xs.append(placed[other][0])
                    ys.append(placed[other][1])
                elif kind == "INST" and other in places and other not in wanted_set:
                    xs.append(places[other][0])
                    ys.append(places[other][1])
        if not xs:
            return None
        return sum(xs) // len(xs), sum(ys) // len(ys)

    order = list(wanted)
    targets = {}
    for _ in range(4):
        for name in order:
            spot = target(name)
            if spot:
                targets[name] = spot
                placed[name] = spot
    missing = [name for name in order if name not in targets]
    if missing:
        sys.exit("no target for %s" % " ".join(missing))

    # Nearest free and unwired run of sites, cell by cell, the cells with
    # the most connections first
    order.sort(key=lambda name: (-len(cell_nets[name]), name))
    taken = defaultdict(list)
    lines = ["# generated by eco/r2/place_cells.py from %s" % options.def_file]
    distances = []
    for name in order:
        width = int(round(sizes[masters[name]][0] * unit))
        tx, ty = targets[name]
        best = None
        center_row = min(range(len(rows)), key=lambda index: abs(rows[index]["y"] + row_height // 2 - ty))
        for reach in range(0, len(rows)):
            if best and reach * row_height > best[0]:
                break
            for index in sorted({center_row - reach, center_row + reach}):
                if index < 0 or index >= len(rows):
                    continue
                for row in segments[index]:
                    spot = nearest_run(row, blocked[index] + wiring[index] + taken[index], width, tx - width // 2)
                    if spot is None:
                        continue
                    distance = abs(spot + width // 2 - tx) + abs(row["y"] + row_height // 2 - ty)
                    if best is None or distance < best[0]:
                        best = (distance, index, spot, row)
        if best is None:
            sys.exit("no room for %s" % name)
        distance, index, x, row = best
        taken[index].append((x, x + width))
        placed[name] = (x + width // 2, row["y"] + row_height // 2)
        orient = "R0" if row["orient"] == "N" else "MX"
        escaped = re.sub(r"([\[\]])", r"\\\1", name)
        lines.append("place_new_cell {%s} %d %d %s" % (escaped, x, row["y"], orient))
        distances.append((distance, name))

    open(options.tcl, "w").write("\n".join(lines) + "\n")
    with open(options.report, "w") as report:
        distances.sort(reverse=True)
        report.write("cells placed   %d\n" % len(distances))
        report.write("mean distance  %.2f um\n" % (sum(d for d, _ in distances) / len(distances) / unit))
        for distance, name in distances[:10]:
            report.write("far  %8.2f um  %s\n" % (distance / unit, name))


def add_box(table, rows, row_height, x0, y0, x1, y1):
    low = max(0, (y0 - rows[0]["y"]) // row_height)
    high = min(len(rows) - 1, (y1 - rows[0]["y"]) // row_height)
    for index in range(int(low), int(high) + 1):
        row_y = rows[index]["y"]
        if y1 > row_y and y0 < row_y + row_height:
            table[index].append((x0, x1))


def nearest_run(row, intervals, width, want):
    # free runs between the merged intervals, on the row's site grid
    step = row["step"]
    start = row["x"]
    end = row["x"] + row["count"] * step
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    best = None
    cursor = start
    for low, high in merged + [[end, end]]:
        run_low = start + -(-(max(cursor, start) - start) // step) * step
        run_high = min(low, end)
        if run_high - run_low >= width:
            x = min(max(want, run_low), run_high - width)
            x = start + ((x - start) // step) * step
            if x < run_low:
                x += step
            if x + width <= run_high:
                if best is None or abs(x - want) < abs(best - want):
                    best = x
        cursor = max(cursor, high)
    return best


if __name__ == "__main__":
    main()
