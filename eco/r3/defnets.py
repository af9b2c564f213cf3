# ----------------------------------------------------------------------
# defnets.py
# NETS statements of a DEF as pieces of wiring
# ----------------------------------------------------------------------

import re
import sys

PIECE = re.compile(
    r"^(?P<layer>\w+)(?P<taper> TAPER)? \( (?P<x>-?\d+) (?P<y>-?\d+) \)"
    r"(?: \( (?P<x2>-?\d+|\*) (?P<y2>-?\d+|\*) \)| (?P<via>VIA\w+)| RECT \( (?P<rect>-?\d+ -?\d+ -?\d+ -?\d+) \))$")


def read(path):
    """Lines before NETS, statements by name in order, lines after."""
    before, after, statements, order = [], [], {}, []
    state, current = "before", []
    for line in open(path):
        if state == "before":
            before.append(line)
            if re.match(r"^NETS \d+ ;", line):
                state = "nets"
        elif state == "nets":
            if line.startswith("END NETS"):
                after.append(line)
                state = "after"
                continue
            current.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(current)
                statements[text.split()[1]] = text
                order.append(text.split()[1])
                current = []
        else:
            after.append(line)
    if state != "after":
        sys.exit("%s has no complete NETS section" % path)
    return before, statements, order, after


def split(text):
    """Head of a statement (name, pins, options) and its routing pieces."""
    body = " ".join(text.split()).rstrip(";").rstrip()
    if "+ ROUTED" not in body:
        return body, []
    head, routing = body.split("+ ROUTED", 1)
    if "+" in routing:
        sys.exit("unexpected option after the routing of %s" % head.split()[1])
    return head.rstrip(), [piece.strip() for piece in routing.split(" NEW ")]


def join(head, pieces):
    """A statement from its head and pieces, one piece a line."""
    if not pieces:
        return "    %s ;\n" % head
    lines = ["    %s" % head, "      + ROUTED %s" % pieces[0]]
    lines += ["      NEW %s" % piece for piece in pieces[1:]]
    return "\n".join(lines) + " ;\n"


def parse(piece):
    match = PIECE.match(piece)
    if match is None:
        sys.exit("unread piece of wiring: %s" % piece)
    return match


def via_layers(name):
    """Lower and upper metal of a via named VIA12 to VIA89."""
    digits = re.match(r"VIA(\d)(\d)", name)
    if digits is None:
        sys.exit("unknown via %s" % name)
    return "M" + digits.group(1), "M" + digits.group(2)


def write(path, before, statements, order, after):
    with open(path, "w") as out:
        out.writelines(before)
        for name in order:
            out.write(statements[name])
        out.writelines(after)


def read_tech(path):
    """Default wire widths and via pads of a technology LEF, in microns."""
    widths, vias = {}, {}
    layer = via = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "VIA" and len(words) >= 2:
            via, layer = words[1], None
            vias[via] = []
        elif words[0] == "LAYER" and via is not None:
            layer = words[1]
        elif words[0] == "RECT" and via is not None:
            vias[via].append((layer, *[float(w) for w in words[1:5]]))
        elif words[0] == "END" and len(words) > 1 and words[1] == via:
            via = layer = None
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    return widths, vias


def shapes(match, widths, vias, units):
    """Rectangles (layer, x0, y0, x1, y1) of a parsed piece, in database units."""
    layer, x, y = match["layer"], int(match["x"]), int(match["y"])
    if match["x2"]:
        x2 = x if match["x2"] == "*" else int(match["x2"])
        y2 = y if match["y2"] == "*" else int(match["y2"])
        half = round(widths[layer] * units / 2)
        return [(layer, min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half)]
    if match["via"]:
        return [(l, x + round(a * units), y + round(b * units), x + round(c * units), y + round(d * units))
                for l, a, b, c, d in vias[match["via"]]]
    a, b, c, d = (int(v) for v in match["rect"].split())
    return [(layer, x + a, y + b, x + c, y + d)]
