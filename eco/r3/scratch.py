# ----------------------------------------------------------------------
# scratch.py
# Held wiring and connection nets for the local route of revision 3
# ----------------------------------------------------------------------
# openroad -python eco/r3/scratch.py, with the inputs in the environment.
#
# Every net that has wiring is held as special wiring, touched nets
# included, so that the router sees all of it as fixed metal. Each new
# pin of a wired net gets a connection net of its own to the nearest
# wired pin of that net, whose nearby shapes are lifted from the held
# wiring here alone so that the router can reach the pin. Nets without wiring route
# as they are.

import collections
import os
import sys

import odb
from openroad import Design, Tech

environment = os.environ
tech = Tech()
for lef in environment["SCRATCH_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(environment["SCRATCH_DEF"])
block = design.getBlock()

pins = collections.defaultdict(list)
for line in open(environment["SCRATCH_PINS"]):
    net, inst, pin, layer, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
    pins[(inst, pin)].append((layer, int(x0), int(y0), int(x1), int(y1)))

new_pins = collections.defaultdict(list)
for line in open(environment["SCRATCH_MOVES"]):
    inst, pin, old, new, kind = line.rstrip("\n").split("\t")
    new_pins[new].append((inst, pin))


# Connections whose target is set: the OVERRUN register's clock and scan
# enable join them at irq_status[3], its chain neighbour.
fixed_targets = {}
for line in open(environment["SCRATCH_TARGETS"]):
    if line.strip() and not line.startswith("#"):
        net, inst, pin = line.split()
        fixed_targets[net] = (inst, pin)


# Parts of a net that the pruning split, to be joined again
rejoins = collections.defaultdict(list)
for line in open(environment["SCRATCH_REJOINS"]):
    net, sources, targets = line.rstrip("\n").split("\t")
    split_pin = lambda text: [tuple(word.rsplit("/", 1)) for word in text.split()]
    rejoins[net].append((split_pin(sources), split_pin(targets)))


def centre(key):
    boxes = pins[key]
    return (sum(b[1] + b[3] for b in boxes) / (2 * len(boxes)), sum(b[2] + b[4] for b in boxes) / (2 * len(boxes)))


def iterm_of(inst_name, pin):
    inst = block.findInst(inst_name)
    if inst is None:
        sys.exit("no instance %s" % inst_name)
    return inst.findITerm(pin)


def shapes(wire):
    items = []
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia()
                items.append(("via", via if via is not None else item.getVia(), shape.point.getX(), shape.point.getY()))
            else:
                items.append(("box", item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    return items


# Held shapes of the net itself near its target pin are lifted: vias up
# to V2 and shapes on M1 and M2 within this margin of the pin, in
# database units.
LIFT_MARGIN = int(environment.get("SCRATCH_LIFT_MARGIN", "100"))
LIFT_LAYERS = {"M1", "M2"}


def over(item, targets):
    """A shape of the net near a target pin."""
    for layer, x0, y0, x1, y1 in targets:
        x0, y0, x1, y1 = x0 - LIFT_MARGIN, y0 - LIFT_MARGIN, x1 + LIFT_MARGIN, y1 + LIFT_MARGIN
        if item[0] == "via":
            bottom = item[1].getBottomLayer().getName()
            if bottom in LIFT_LAYERS and x0 <= item[2] <= x1 and y0 <= item[3] <= y1:
                return True
        elif item[1].getName() in LIFT_LAYERS and item[2] < x1 and x0 < item[4] and item[3] < y1 and y0 < item[5]:
            return True
    return False


connections = []
held = shapes_held = 0
for net in list(block.getNets()):
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    name = net.getName()
    items = shapes(wire)
    lifted = []
    wired = [(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()]
    wired = [key for key in wired if key not in new_pins[name] and key in pins]
    distance = lambda a, b: abs(centre(a)[0] - centre(b)[0]) + abs(centre(a)[1] - centre(b)[1])
    joins = []
    for source in new_pins.get(name, []):
        # nearest pin of the net that the wiring already reaches
        if not wired:
            sys.exit("net %s has wiring but no wired pin" % name)
        target = fixed_targets.get(name) or min(wired, key=lambda key: distance(source, key))
        if target not in wired:
            sys.exit("the set target %s/%s is no wired pin of %s" % (target + (name,)))
        joins.append((source, target))
    for sources, targets in rejoins.get(name, []):
        joins.append(min(((a, b) for a in sources for b in targets), key=lambda pair: distance(*pair)))
    for number, (source, target) in enumerate(joins):
        connection = odb.dbNet_create(block, "eco_%s_%d" % (name, number))
        for key in (source, target):
            iterm = iterm_of(*key)
            iterm.disconnect()
            iterm.connect(connection)
        lifted += pins[target]
        if source not in new_pins.get(name, []):
            lifted += pins[source]
        connections.append((connection.getName(), name, "%s/%s" % source, "%s/%s" % target))
    odb.dbWire_destroy(wire)
    net.setSpecial()
    special = odb.dbSWire_create(net, "ROUTED")
    for item in items:
        if lifted and over(item, lifted):
            continue
        if item[0] == "via":
            odb.dbSBox_create(special, item[1], item[2], item[3], "NONE")
        else:
            odb.dbSBox_create(special, item[1], item[2], item[3], item[4], item[5], "NONE")
        shapes_held += 1
    held += 1

with open(environment["SCRATCH_CONNECTIONS"], "w") as out:
    for connection in connections:
        out.write("\t".join(connection) + "\n")
odb.write_def(block, environment["SCRATCH_OUT"])
routed = [net.getName() for net in block.getNets()
          if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND") and net.getITermCount() + net.getBTermCount() > 1]
with open(environment["SCRATCH_ROUTED"], "w") as out:
    out.write("\n".join(sorted(routed)) + "\n")
print("held %d nets as %d special shapes; %d connection nets; %d nets to route" % (held, shapes_held, len(connections), len(routed)))
