#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_pin_order.py
# Edge and order of every port pin held to release 1.0's pin order
# ----------------------------------------------------------------------
"""Usage: check_pin_order.py (--def DEF | --pins PINS) [--reference FILE]

Holds the edge, layer and order along its edge of every port pin to the
order lines of release 1.0's outline reference. Positions follow each
product's own outline, so only the order that they give is compared."""

import argparse
import re
import sys

DEFAULT_REFERENCE = "tests/outline/release_1.0.txt"
SUPPLY_NAMES = {"VDD", "VSS"}
SUPPLY_USES = {"POWER", "GROUND"}
IGNORED_KEYS = {"units", "size", "overlap", "pin"}
PIN_COLUMNS = ["port", "edge", "layer", "x_um", "y_um"]
NUMBER = re.compile(r"-?\d+(\.\d+)?")

# Along-edge coordinate of the edges of the L outline: 0 is x, 1 is y.
KNOWN_AXES = {"west": 1, "east": 1, "notch_vertical": 1,
              "south": 0, "north": 0, "notch_horizontal": 0}
AXIS_NAMES = ("x", "y")
OFF_EDGE = ("no edge", "not placed")   # edges given to DEF pins on none
SHOWN = 5            # ports named in a failing line


class ParseError(Exception):
    pass


def um(value):
    return f"{value:.3f}"


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def names(items, limit=SHOWN):
    items = list(items)
    return " ".join(items[:limit]) + (f" and {len(items) - limit} more" if len(items) > limit else "")


# ----------------------------------------------------------------------
# Reference: the order lines of the release record
# ----------------------------------------------------------------------

def read_reference(path):
    """name -> (edge, layer, x, y) from the order lines; any other line fails."""
    ports, header = {}, None
    with open(path) as file:
        lines = file.read().splitlines()
    for line_number, line in enumerate(lines, 1):
        where, words = f"{path} line {line_number}", line.split()
        if line_number == 1 and line.startswith("#"):
            header = line[1:].strip()
        elif words and words[0] in IGNORED_KEYS:
            pass
        elif words and words[0] == "order":
            if len(words) != 6 or not NUMBER.fullmatch(words[4]) or not NUMBER.fullmatch(words[5]):
                raise ParseError(f"{where}: unparsed order line: {line}")
            name, edge, layer = words[1:4]
            if name in ports:
                raise ParseError(f"{where}: port {name} given twice")
            ports[name] = (edge, layer, float(words[4]), float(words[5]))
        else:
            raise ParseError(f"{where}: unparsed: {line}")
    if not ports:
        raise ParseError(f"{path}: no order lines")
    return ports, header


def reference_axes(reference):
    """Along-edge coordinate of each reference edge, from its own coordinates.

    The coordinate that is the same for every port of an edge is across the
    edge; the other one runs along it.  A known edge name must agree."""
    axes = {}
    for edge in sorted({edge for edge, *_ in reference.values()}):
        points = [(x, y) for e, _, x, y in reference.values() if e == edge]
        spread = [max(p[axis] for p in points) - min(p[axis] for p in points) for axis in (0, 1)]
        if spread[0] > 1e-6 and spread[1] > 1e-6:
            raise ParseError(f"reference edge {edge}: its ports vary in both x and y, not one edge")
        axis = KNOWN_AXES.get(edge, 0 if spread[0] > 1e-6 else 1)
        if spread[1 - axis] > 1e-6:
            raise ParseError(f"reference edge {edge}: its ports vary in {AXIS_NAMES[1 - axis]}, "
                             f"which must be the same along a {'vertical' if axis else 'horizontal'} edge")
        axes[edge] = axis
    return axes


# ----------------------------------------------------------------------
# Design: a pin file
# ----------------------------------------------------------------------

def read_pin_file(path):
    """name -> (edge, layer, x, y); supply pins are returned apart."""
    with open(path) as file:
        rows = file.read().splitlines()
    if len(rows) < 3 or not rows[0].startswith("#") or rows[1].split() != PIN_COLUMNS:
        raise ParseError(f"{path}: not a '#' header, a column header '{' '.join(PIN_COLUMNS)}' and rows")
    ports, supply = {}, []
    for line_number, row in enumerate(rows[2:], 3):
        words = row.split()
        if len(words) != 5 or not NUMBER.fullmatch(words[3]) or not NUMBER.fullmatch(words[4]):
            raise ParseError(f"{path} line {line_number}: unparsed: {row}")
        name, edge, layer = words[:3]
        if name in SUPPLY_NAMES:
            supply.append(name)
            continue
        if name in ports:
            raise ParseError(f"{path} line {line_number}: port {name} given twice")
        ports[name] = (edge, layer, float(words[3]), float(words[4]))
    return ports, supply, f"pin file, {len(ports) + len(supply)} rows"


# ----------------------------------------------------------------------
# Design: a DEF, from pin placement on
# ----------------------------------------------------------------------

# DEF orientations as maps of an offset from the placed point.
ORIENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
          "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
          "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
          "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def points(tokens, where):
    """The ( x y ) points among tokens; a '*' (same as before) is not allowed here."""
    found, index = [], 0
    while index < len(tokens):
        if tokens[index] == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")" or \
                    not all(re.fullmatch(r"-?\d+", t) for t in tokens[index + 1:index + 3]):
                raise ParseError(f"{where}: unparsed point in: {' '.join(tokens)}")
            found.append((int(tokens[index + 1]), int(tokens[index + 2])))
            index += 4
        else:
            index += 1
    return found


def read_def(path):
    units = die = pin_count = None
    busbit, header_statement, pin_lines, state = "[]", None, [], "head"
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            if state == "head":
                words = line.split()
                if header_statement is not None:
                    header_statement += " " + line
                elif words and words[0] in ("UNITS", "DIEAREA", "BUSBITCHARS"):
                    header_statement = line
                elif words[:1] == ["PINS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise ParseError(f"{path} line {line_number}: unparsed: {line.strip()}")
                    pin_count, state = int(words[1]), "pins"
                    continue
                if header_statement is not None and ";" in header_statement:
                    statement = header_statement.replace("(", " ( ").replace(")", " ) ").split()
                    header_statement = None
                    if statement[0] == "UNITS":
                        if len(statement) != 5 or statement[1:3] != ["DISTANCE", "MICRONS"] or \
                                not statement[3].isdigit() or statement[4] != ";":
                            raise ParseError(f"{path} line {line_number}: unparsed UNITS: {' '.join(statement)}")
                        units = int(statement[3])
                    elif statement[0] == "DIEAREA":
                        corners = points(statement[1:], f"{path} line {line_number}")
                        if len(corners) < 2:
                            raise ParseError(f"{path} line {line_number}: DIEAREA without two corners")
                        die = (min(p[0] for p in corners), min(p[1] for p in corners),
                               max(p[0] for p in corners), max(p[1] for p in corners), len(corners))
                    elif statement[0] == "BUSBITCHARS" and len(statement) >= 2:
                        busbit = statement[1].strip('"')
            elif state == "pins":
                if line.split() == ["END", "PINS"]:
                    state = "done"
                    break
                pin_lines.append(line)
    if units is None or die is None:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS or no DIEAREA before the PINS section")
    if state != "done":
        raise ParseError(f"{path}: no PINS section, or no END PINS")

    text = " ".join(pin_lines).replace("(", " ( ").replace(")", " ) ")
    statements = [s.split() for s in text.split(";")]
    if statements and not statements[-1]:
        statements.pop()
    if len(statements) != pin_count:
        raise ParseError(f"{path}: PINS {pin_count} but {len(statements)} pins in the section")

    x0, y0 = die[0], die[1]
    ports, supply, extra_ports = {}, [], []
    for statement in statements:
        if len(statement) < 2 or statement[0] != "-":
            raise ParseError(f"{path}: unparsed pin: {' '.join(statement)[:200]}")
        raw_name = statement[1]
        name = re.sub(r"\\(.)", r"\1", raw_name)
        if len(busbit) == 2 and busbit != "[]":
            name = name.replace(busbit[0], "[").replace(busbit[1], "]")
        groups, current = [], []
        for token in statement[2:]:
            if token == "+":
                groups.append(current)
                current = []
            else:
                current.append(token)
        groups.append(current)
        use, port_list, port = None, [], None
        for group in groups:
            if not group:
                continue
            key, where = group[0], f"{path}: pin {name}"
            if key == "USE" and len(group) > 1:
                use = group[1]
            elif key == "PORT":
                port = {"shapes": [], "layers": [], "place": None}
                port_list.append(port)
            elif key in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER", "UNPLACED"):
                if port is None:
                    port = {"shapes": [], "layers": [], "place": None}
                    port_list.append(port)
                if key in ("LAYER", "POLYGON"):
                    corners = points(group[2:], where)
                    if len(group) < 2 or len(corners) < 2:
                        raise ParseError(f"{where}: unparsed shape: {' '.join(group)}")
                    port["layers"].append(group[1])
                    port["shapes"].append(corners)
                elif key == "UNPLACED":
                    port["place"] = "unplaced"
                else:
                    place = points(group[1:], where)
                    orient = group[-1]
                    if len(place) != 1 or orient not in ORIENT:
                        raise ParseError(f"{where}: unparsed placement: {' '.join(group)}")
                    port["place"] = (place[0], orient)
        if name in SUPPLY_NAMES or use in SUPPLY_USES:
            supply.append(name)
            continue
        if name in ports:
            raise ParseError(f"{path}: pin {name} given twice")
        if not port_list:
            ports[name] = ("not placed", "none", None, None)
            continue
        if len(port_list) > 1:
            extra_ports.append(name)
        port = port_list[0]
        layer = "+".join(sorted(set(port["layers"]))) or "none"
        if not isinstance(port["place"], tuple) or not port["shapes"]:
            ports[name] = ("not placed", layer, None, None)
            continue
        (px, py), orient = port["place"]
        moved = [ORIENT[orient](x, y) for shape in port["shapes"] for x, y in shape]
        cx = px + (min(p[0] for p in moved) + max(p[0] for p in moved)) / 2 - x0
        cy = py + (min(p[1] for p in moved) + max(p[1] for p in moved)) / 2 - y0
        ports[name] = (None, layer, cx / units, cy / units)
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    shape = "box" if die[4] == 2 else f"polygon of {die[4]} points, read as its box"
    return ports, supply, extra_ports, (width, height, die[2] - die[0], die[3] - die[1]), \
        f"DEF, die {um(width)} x {um(height)} um ({shape}), {pin_count} pins"


def edges_of(x, y, width, height, tolerance):
    """Edges of the L outline that a centre (x, y), relative to the die's corner, lies on."""
    near = lambda value, target: abs(value - target) <= tolerance
    within = lambda value, low, high: low - tolerance <= value <= high + tolerance
    half = width / 2
    found = [("west", near(x, 0) and within(y, 0, height)),
             ("south", near(y, 0) and within(x, 0, width)),
             ("east", near(x, width) and within(y, 0, width)),
             ("north", near(y, height) and within(x, 0, half)),
             ("notch_horizontal", near(y, width) and within(x, half, width)),
             ("notch_vertical", near(x, half) and within(y, width, height))]
    return [edge for edge, on in found if on]


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def verdict(faults, passed):
    for fault in faults:
        print(f"FAIL  {fault}")
    if not faults:
        print(f"pass  {passed}")
    return 1 if faults else 0


def check(reference, design, supply, axes, outline, extra_ports, tolerance):
    failed = 0

    if outline is not None:
        width, height, width_dbu, height_dbu = outline
        failed += verdict([] if height_dbu == 2 * width_dbu else
                          [f"outline: die {um(width)} x {um(height)} um is not W x 2W; "
                           f"north edge read at y = {um(height)}"],
                          f"outline: die {um(width)} x {um(height)} um is W x 2W, notched at "
                          f"x > {um(width / 2)}, y > {um(width)}")

    in_reference = sorted(SUPPLY_NAMES & set(reference))
    failed += verdict([f"supply pins in the reference's order lines: {' '.join(in_reference)}"] if in_reference else [],
                      f"supply pins: none in the reference's order lines; {len(supply)} skipped in the design"
                      + (f" ({' '.join(sorted(supply))})" if supply else ""))

    missing = sorted(set(reference) - set(design))
    extra = sorted(set(design) - set(reference))
    failed += verdict(([f"port set: {len(missing)} missing: {names(missing, 20)}"] if missing else []) +
                      ([f"port set: {len(extra)} not in the reference: {names(extra, 20)}"] if extra else []),
                      f"port set: {len(design)} ports, the same as the reference's")

    if outline is not None:
        width, height = outline[:2]
        off, twice = [], []
        for name, (_, layer, x, y) in design.items():
            if x is None:
                off.append(f"{name} (not placed)")
                continue
            found = edges_of(x, y, width, height, tolerance)
            if len(found) == 1:
                design[name] = (found[0], layer, x, y)
            else:
                design[name] = ("no edge", layer, x, y)
                (twice if found else off).append(f"{name} at ({um(x)}, {um(y)})" +
                                                 (f" on {' and '.join(found)}" if found else ""))
        failed += verdict(([f"on no edge (tolerance {tolerance} um), {plural(len(off), 'pin')}: {names(off)}"] if off else []) +
                          ([f"on two edges at a corner, {plural(len(twice), 'pin')}: {names(twice)}"] if twice else []) +
                          ([f"more than one PORT, {plural(len(extra_ports), 'pin')}, only the first read: "
                            f"{names(extra_ports)}"] if extra_ports else []),
                          f"every pin on one edge of the L outline (tolerance {tolerance} um)")

    common = [name for name in reference if name in design]
    moved = [f"{name} {design[name][0]}, reference {reference[name][0]}"
             for name in sorted(common) if design[name][0] != reference[name][0]]
    failed += verdict([f"edges: {len(moved)} port{'s' if len(moved) > 1 else ''} moved: "
                       + "; ".join(moved[:SHOWN]) + (f"; and {len(moved) - SHOWN} more" if len(moved) > SHOWN else "")]
                      if moved else [],
                      f"edges: {len(common)} ports on the reference's edges")

    layered = [f"{name} {design[name][1]}, reference {reference[name][1]}"
               for name in sorted(common) if design[name][1] != reference[name][1]]
    failed += verdict([f"layers: {len(layered)} port{'s' if len(layered) > 1 else ''} on another layer: "
                       + "; ".join(layered[:SHOWN]) + (f"; and {len(layered) - SHOWN} more" if len(layered) > SHOWN else "")]
                      if layered else [],
                      f"layers: {len(common)} ports on the reference's layers")

    edges = sorted({e for e, *_ in reference.values()} | {e for e, *_ in design.values() if e not in OFF_EDGE},
                   key=lambda e: (e not in axes, e))
    for edge in edges:
        axis = axes.get(edge, KNOWN_AXES.get(edge))
        if axis is None:        # an edge only the pin file names: along its spread
            spots = [values[2:] for values in design.values() if values[0] == edge]
            axis = 0 if max(p[0] for p in spots) - min(p[0] for p in spots) > 1e-6 else 1
        theirs = [(values[2 + axis], name) for name, values in reference.items() if values[0] == edge]
        ours = [(values[2 + axis], name) for name, values in design.items() if values[0] == edge]
        theirs.sort()
        ours.sort()
        layers = sorted({design[name][1] for _, name in ours})
        span = f", {AXIS_NAMES[axis]} {um(ours[0][0])} to {um(ours[-1][0])}" if ours else ""
        label = f"edge {edge}: {plural(len(ours), 'port')}{span}, layer {'+'.join(layers) or 'none'}"
        faults = []
        if edge not in axes:
            faults.append(f"{label}; not an edge of the reference")
        else:
            sequence, reference_sequence = [n for _, n in ours], [n for _, n in theirs]
            if sequence != reference_sequence:
                index = next((i for i, (a, b) in enumerate(zip(sequence, reference_sequence)) if a != b),
                             min(len(sequence), len(reference_sequence)))
                at = lambda rows: f"{rows[index][1]} at {AXIS_NAMES[axis]} {um(rows[index][0])}" \
                    if index < len(rows) else "none"
                faults.append(f"{label} (reference {len(theirs)}); by {AXIS_NAMES[axis]} ascending, "
                              f"position {index + 1} is {at(ours)}, reference {at(theirs)}")
            ties = sorted({f"{a[1]}={b[1]}" for a, b in zip(ours, ours[1:]) if abs(a[0] - b[0]) < 1e-6})
            if ties:
                faults.append(f"{label}; ports at the same {AXIS_NAMES[axis]}: {names(ties)}")
        failed += verdict(faults, f"{label}, in the reference's order by {AXIS_NAMES[axis]} ascending")
    return failed


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"FAIL  {self.prog}: {message}")
        print("pin order check failed")
        sys.exit(1)


def main():
    parser = Parser(description="Edge and order of every port pin against release 1.0's pin order")
    given = parser.add_mutually_exclusive_group(required=True)
    given.add_argument("--def", dest="def_path", metavar="FILE", help="a DEF from pin placement on")
    given.add_argument("--pins", metavar="FILE", help="a pin file as views/needlefish_bf.pins.txt")
    parser.add_argument("--reference", default=DEFAULT_REFERENCE, help=f"release record (default {DEFAULT_REFERENCE})")
    parser.add_argument("--tolerance", type=float, default=0.5, help="um from an edge a pin centre may be (default 0.5)")
    arguments = parser.parse_args()
    try:
        reference, header = read_reference(arguments.reference)
        axes = reference_axes(reference)
        counts = ", ".join(f"{edge} {sum(1 for e, *_ in reference.values() if e == edge)}" for edge in axes)
        print(f"reference {arguments.reference}: {len(reference)} ports ({counts})"
              + (f"; {header}" if header else ""))
        if arguments.def_path:
            design, supply, extra_ports, outline, summary = read_def(arguments.def_path)
            print(f"design {arguments.def_path}: {summary}")
        else:
            design, supply, summary = read_pin_file(arguments.pins)
            extra_ports, outline = [], None
            print(f"design {arguments.pins}: {summary}; edges as the file gives them")
        failed = check(reference, design, supply, axes, outline, extra_ports, arguments.tolerance)
    except (ParseError, OSError, ValueError, UnicodeDecodeError) as error:
        print(f"FAIL  {error}")
        print("pin order check failed")
        return 1
    print("pin order check failed" if failed else "pin order check passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
