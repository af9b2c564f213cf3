# ----------------------------------------------------------------------
# hold_nets.py
# Untouched nets as special wiring, for a local route
# ----------------------------------------------------------------------
# openroad -python eco/r2/hold_nets.py, with the inputs in the
# environment.

import os
import sys

import odb
from openroad import Design, Tech

environment = os.environ
tech = Tech()
for lef in environment["HOLD_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(environment["HOLD_DEF"])
block = design.getBlock()

routed = set()
for path in (environment["HOLD_ROUTE_NETS"], environment["HOLD_TIE_NETS"]):
    with open(path) as names:
        routed.update(name.strip() for name in names if name.strip())

held = 0
cleared = 0
shapes = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if net.getName() in routed:
        if wire is not None:
            odb.dbWire_destroy(wire)
            cleared += 1
        continue
    if wire is None:
        continue

    # Each routed shape becomes a special box, and each via a special via,
    # so that the router sees the net as fixed metal.
    boxes = []
    decoder = odb.dbWirePathItr()
    decoder.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while decoder.getNextPath(path):
        while decoder.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia()
                point = shape.point
                boxes.append(("via", via if via is not None else item.getVia(), point.getX(), point.getY()))
            else:
                boxes.append(("box", item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    odb.dbWire_destroy(wire)
    net.setSpecial()
    special = odb.dbSWire_create(net, "ROUTED")
    for entry in boxes:
        if entry[0] == "via":
            odb.dbSBox_create(special, entry[1], entry[2], entry[3], "NONE")
        else:
            odb.dbSBox_create(special, entry[1], entry[2], entry[3], entry[4], entry[5], "NONE")
        shapes += 1
    held += 1

odb.write_def(block, environment["HOLD_OUT"])
print("held %d nets as %d special shapes, cleared %d nets to route" % (held, shapes, cleared))
