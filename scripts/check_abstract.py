#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_abstract.py
# LEF abstract held to the L and the notch
# ----------------------------------------------------------------------

import argparse
import re
import sys

EDGES = {"west", "south", "east", "north", "notch_vertical", "notch_horizontal"}


class ParseError(Exception):
    pass


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.items.append(text)


# ----------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------

class Abstract:
    def __init__(self):
        self.header = ""
        self.dbu = None
        self.name = None
        self.block = False
        self.size = None
        self.pins = {}
        self.obstructions = []


def lef_lines(path):
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            text = raw.strip()
            if text and not text.startswith("#"):
                yield number, text.split()


def statement(words, number, *shape):
    """Match a statement against keywords and placeholders ('*' one word, '...' the rest)."""
    if words[-1] != ";":
        raise ParseError(f"line {number}: statement without ';': {' '.join(words)}")
    body = words[:-1]
    if "..." in shape:
        return body[len(shape) - 1:] if len(body) >= len(shape) - 1 and \
            all(s in ("*", w) for s, w in zip(shape[:-1], body)) else None
    if len(body) != len(shape) or not all(s in ("*", w) for s, w in zip(shape, body)):
        return None
    return [w for s, w in zip(shape, body) if s == "*"]


def read_lef(path):
    lef = Abstract()
    with open(path) as file:
        lef.header = file.readline().rstrip("\n")
    lines = lef_lines(path)

    def number_of(text, number):
        if not re.fullmatch(r"-?\d+(\.\d+)?", text):
            raise ParseError(f"line {number}: not a number: {text}")
        if lef.dbu is None:
            raise ParseError(f"line {number}: coordinates before UNITS")
        value = round(float(text) * lef.dbu)
        if abs(value - float(text) * lef.dbu) > 1e-6:
            raise ParseError(f"line {number}: {text} is off the database grid")
        return value

    def shapes(words, number, layer, into):
        if layer is None:
            raise ParseError(f"line {number}: shape before LAYER")
        if words[0] == "RECT":
            values = statement(words, number, "RECT", "*", "*", "*", "*")
            if values is None:
                raise ParseError(f"line {number}: unparsed RECT: {' '.join(words)}")
            x0, y0, x1, y1 = (number_of(v, number) for v in values)
            into.append((layer, [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))], False))
        elif words[0] == "POLYGON":
            values = statement(words, number, "POLYGON", "...")
            if values is None or len(values) < 8 or len(values) % 2:
                raise ParseError(f"line {number}: unparsed POLYGON: {' '.join(words)}")
            points = [(number_of(values[i], number), number_of(values[i + 1], number))
                      for i in range(0, len(values), 2)]
            into.append((layer, polygon_rects(points, number), True))
        else:
            raise ParseError(f"line {number}: unknown statement in a shape list: {' '.join(words)}")

    def layer_of(words, number):
        values = statement(words, number, "LAYER", "*")
        if values is None:
            raise ParseError(f"line {number}: unparsed LAYER: {' '.join(words)}")
        return values[0]

    def read_port(pin):
        layer = None
        for number, words in lines:
            if words == ["END"]:
                return
            if words[0] == "LAYER":
                layer = layer_of(words, number)
            else:
                shapes(words, number, layer, pin["shapes"])
        raise ParseError("end of file inside a PORT")

    def read_pin(name):
        pin = {"direction": None, "use": None, "shapes": []}
        for number, words in lines:
            if words == ["END", name]:
                return pin
            if words == ["PORT"]:
                read_port(pin)
                continue
            for key in ("DIRECTION", "USE", "SHAPE"):
                values = statement(words, number, key, "*") if words[0] == key else None
                if values is not None:
                    pin[key.lower()] = values[0]
                    break
            else:
                raise ParseError(f"line {number}: unknown statement in PIN {name}: {' '.join(words)}")
        raise ParseError(f"end of file inside PIN {name}")

    def read_obs():
        layer = None
        for number, words in lines:
            if words == ["END"]:
                return
            if words[0] == "LAYER":
                layer = layer_of(words, number)
            else:
                shapes(words, number, layer, lef.obstructions)
        raise ParseError("end of file inside OBS")

    def read_macro():
        for number, words in lines:
            if words == ["END", lef.name]:
                return
            if len(words) == 2 and words[0] == "PIN":
                if words[1] in lef.pins:
                    raise ParseError(f"line {number}: PIN {words[1]} given twice")
                lef.pins[words[1]] = read_pin(words[1])
            elif words == ["OBS"]:
                read_obs()
            elif words[0] == "CLASS":
                values = statement(words, number, "CLASS", "...")
                if values is None:
                    raise ParseError(f"line {number}: unparsed CLASS")
                lef.block = values == ["BLOCK"]
            elif words[0] == "SIZE":
                values = statement(words, number, "SIZE", "*", "BY", "*")
                if values is None:
                    raise ParseError(f"line {number}: unparsed SIZE")
                lef.size = tuple(number_of(v, number) for v in values)
            elif words[0] == "FOREIGN" and statement(words, number, "FOREIGN", lef.name, "*", "*") is not None:
                pass
            elif words[0] == "ORIGIN" and statement(words, number, "ORIGIN", "0", "0") is not None:
                pass
            elif words[0] == "SYMMETRY" and statement(words, number, "SYMMETRY", "...") is not None:
                pass
            else:
                raise ParseError(f"line {number}: unknown statement in MACRO {lef.name}: {' '.join(words)}")
        raise ParseError(f"end of file inside MACRO {lef.name}")

    for number, words in lines:
        if words == ["END", "LIBRARY"]:
            for number, words in lines:
                raise ParseError(f"line {number}: text after END LIBRARY")
            break
        if words == ["UNITS"]:
            for number, words in lines:
                if words == ["END", "UNITS"]:
                    break
                values = statement(words, number, "DATABASE", "MICRONS", "*")
                if values is None or not values[0].isdigit():
                    raise ParseError(f"line {number}: unknown statement in UNITS: {' '.join(words)}")
                lef.dbu = int(values[0])
        elif len(words) == 2 and words[0] == "MACRO":
            if lef.name is not None:
                raise ParseError(f"line {number}: a second MACRO")
            lef.name = words[1]
            read_macro()
        elif (statement(words, number, "VERSION", "*") is not None
              or statement(words, number, "BUSBITCHARS", '"[]"') is not None
              or statement(words, number, "DIVIDERCHAR", '"/"') is not None):
            pass
        else:
            raise ParseError(f"line {number}: unknown statement: {' '.join(words)}")
    else:
        raise ParseError("no END LIBRARY")
    if lef.name is None:
        raise ParseError("no MACRO")
    return lef


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

def polygon_rects(points, number):
    """Cells of a rectilinear polygon on the grid of its own coordinates."""
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa != xb and ya != yb:
            raise ParseError(f"line {number}: POLYGON with a slanted edge")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    cells = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if inside_polygon(points, (x0 + x1) / 2, (y0 + y1) / 2):
                cells.append((x0, y0, x1, y1))
    if not cells:
        raise ParseError(f"line {number}: POLYGON without area")
    return cells


def inside_polygon(points, x, y):
    inside = False
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa == xb and (ya > y) != (yb > y) and x < xa:
            inside = not inside
    return inside


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def same_region(rects, reference):
    """True if two sets of rectangles cover exactly the same area."""
    xs = sorted({v for r in rects + reference for v in (r[0], r[2])})
    ys = sorted({v for r in rects + reference for v in (r[1], r[3])})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cell = (x0, y0, x1, y1)
            if any(overlaps(cell, r) for r in rects) != any(overlaps(cell, r) for r in reference):
                return False
    return True


# ----------------------------------------------------------------------
# Pin order file
# ----------------------------------------------------------------------

def read_pins(path, dbu):
    rows = []
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or not lines[0].startswith("# Generated by "):
        raise ParseError(f"{path}: first line is not the generated header")
    if lines[1:2] != ["port             edge             layer       x_um       y_um"]:
        raise ParseError(f"{path}: no column header on line 2")
    for number, line in enumerate(lines[2:], 3):
        words = line.split()
        if len(words) != 5 or words[1] not in EDGES or \
                not all(re.fullmatch(r"-?\d+\.\d{3}", w) for w in words[3:]):
            raise ParseError(f"{path} line {number}: unparsed: {line}")
        rows.append((words[0], words[1], words[2], round(float(words[3]) * dbu), round(float(words[4]) * dbu)))
    return rows


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check(arguments):
    failures = Failures()
    lef = read_lef(arguments.lef)
    rules = {}
    for rule in arguments.rule:
        layer, *values = rule.split(":")
        width, spacing, wide = (round(float(v) * lef.dbu) for v in values)
        rules[layer] = (width, spacing, wide)

    failures.check(lef.header.startswith("# Generated by "), f"first line says the abstract is generated: {lef.header}")
    failures.check(lef.block, "CLASS BLOCK")
    failures.check(lef.size is not None, "SIZE given")
    if lef.size is None:
        return failures
    width, height = lef.size
    notch = (width // 2, height // 2, width, height)
    um = lambda value: f"{value / lef.dbu:g}"
    print(f"box {um(width)} x {um(height)} um, notch x > {um(notch[0])}, y > {um(notch[1])}")

    uses = {pin["use"] for pin in lef.pins.values() if pin["shapes"]}
    failures.check({"POWER", "GROUND"} <= uses, "supply pins with shapes")

    # Shape of the macro
    outline = [(0, 0, width, notch[1]), (0, notch[1], notch[0], height)]
    shapes = [rects for layer, rects, _ in lef.obstructions if layer == "OVERLAP"]
    overlap = [r for rects in shapes for r in rects]
    failures.check(bool(overlap) and same_region(overlap, outline),
                   f"the OVERLAP shapes ({len(shapes)}) cover exactly the L")

    # Obstructions
    counts = {}
    in_notch, on_free, outside = [], [], []
    for layer, rects, _ in lef.obstructions:
        if layer == "OVERLAP":
            continue
        counts[layer] = counts.get(layer, 0) + len(rects)
        for rect in rects:
            if overlaps(rect, notch):
                in_notch.append((layer, rect))
            if layer in arguments.free_layers:
                on_free.append((layer, rect))
            if rect[0] < 0 or rect[1] < 0 or rect[2] > width or rect[3] > height:
                outside.append((layer, rect))
    print("obstructions: " + ", ".join(f"{layer} {count}" for layer, count in counts.items()))
    text = lambda found: "; ".join(f"{layer} {' '.join(um(v) for v in rect)}" for layer, rect in found[:4]) + \
        (f" and {len(found) - 4} more" if len(found) > 4 else "")
    failures.check(not in_notch, "no obstruction inside the notch" + (f": {len(in_notch)} found, {text(in_notch)}" if in_notch else ""))
    failures.check(not on_free, f"no obstruction on {', '.join(arguments.free_layers)}" +
                   (f": {len(on_free)} found, {text(on_free)}" if on_free else ""))
    failures.check(not outside, "no obstruction outside the box" + (f": {text(outside)}" if outside else ""))

    # Notch pins
    pattern = re.compile(arguments.notch_pins)
    notch_pins = sorted(name for name in lef.pins if pattern.fullmatch(name))
    failures.check(bool(notch_pins), f"{len(notch_pins)} pins match {arguments.notch_pins}")
    off_edge, blocked, no_rule = [], [], set()
    for name in notch_pins:
        pin = lef.pins[name]
        if not pin["shapes"] or any(polygon for _, _, polygon in pin["shapes"]):
            off_edge.append(f"{name} (no rectangle)")
            continue
        for layer, [(x0, y0, x1, y1)], _ in pin["shapes"]:
            vertical = x1 == notch[0] and y0 >= notch[1] and y1 <= height
            horizontal = y1 == notch[1] and x0 >= notch[0] and x1 <= width
            if not (vertical or horizontal):
                off_edge.append(name)
                continue
            if layer not in rules:
                no_rule.add(layer)
                continue
            min_width, spacing, wide = rules[layer]
            for obs_layer, rects, polygon in lef.obstructions:
                if obs_layer != layer:
                    continue
                for rect in rects:
                    narrow = not polygon and min(rect[2] - rect[0], rect[3] - rect[1]) <= min_width
                    gap = spacing if narrow else wide
                    # The pin and its approach from the notch, with the
                    # spacing that a wire landing on the pin needs.
                    if vertical:
                        zone = (x0 - gap, y0 - gap, notch[0], y1 + gap)
                    else:
                        zone = (x0 - gap, y0 - gap, x1 + gap, notch[1])
                    if overlaps(rect, zone):
                        blocked.append((name, layer, rect))
    failures.check(not off_edge, "every notch pin lies on a notch inner edge" +
                   (f": not {', '.join(off_edge[:6])}" if off_edge else ""))
    failures.check(not no_rule, "a spacing rule for every notch pin layer" +
                   (f": none for {', '.join(sorted(no_rule))}" if no_rule else ""))
    blocked_pins = sorted({name for name, _, _ in blocked})
    failures.check(not blocked, "no obstruction covers a notch pin or its approach from the notch" +
                   (f": {len(blocked_pins)} pins blocked, " +
                    "; ".join(f"{name} by {layer} {' '.join(um(v) for v in rect)}" for name, layer, rect in blocked[:4])
                    if blocked else ""))

    # Pin order file against the abstract
    try:
        rows = read_pins(arguments.pins, lef.dbu)
    except ParseError as error:
        failures.check(False, str(error))
        return failures
    centres = {}
    for name, pin in lef.pins.items():
        for layer, rects, _ in pin["shapes"]:
            for x0, y0, x1, y1 in rects:
                centres.setdefault(name, []).append((layer, (x0 + x1) / 2, (y0 + y1) / 2))
    mismatched = [row[0] for row in rows
                  if not any(layer == row[2] and abs(x - row[3]) <= 1 and abs(y - row[4]) <= 1
                             for layer, x, y in centres.get(row[0], []))]
    failures.check(not mismatched, f"{len(rows)} rows of the pin order match the abstract's pins" +
                   (f": not {', '.join(mismatched[:6])}" if mismatched else ""))
    listed = {row[0] for row in rows}
    signal = {name for name, pin in lef.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    failures.check(listed == signal, "the pin order lists every signal pin of the abstract" +
                   (f": differs in {', '.join(sorted(listed ^ signal)[:6])}" if listed != signal else ""))
    on_notch = {row[0] for row in rows if row[1].startswith("notch_")}
    failures.check(on_notch == set(notch_pins), "the pin order puts exactly the notch pins on notch edges" +
                   (f": differs in {', '.join(sorted(on_notch ^ set(notch_pins))[:6])}" if on_notch != set(notch_pins) else ""))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--notch-pins", default=r"in_.*|clk|rst_n")
    parser.add_argument("--free-layers", default="M8,M9,V7,V8,V9", type=lambda text: text.split(","))
    parser.add_argument("--rule", action="append", default=[],
                        help="LAYER:WIDTH:SPACING:WIDE_SPACING in um, for each notch pin layer")
    arguments = parser.parse_args()
    try:
        failures = check(arguments)
    except (ParseError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        print("abstract check: FAIL (unreadable input)")
        return 1
    if failures.items:
        print(f"abstract check: FAIL ({len(failures.items)} of the checks above)")
        return 1
    print("abstract check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
